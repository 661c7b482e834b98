#!/usr/bin/env python3
"""Holds each level's placed DEF to the floorplan and scan targets of its flow settings."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["coalescer", "tlb_banks", "cheviot_tlb"]
PARTITIONS = {"coalescer", "tlb_banks"}
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_128x64.lef", "fakeregfile_32x46.lef"]
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
UTILIZATION_TOLERANCE = 4.0     # percentage points
CHAIN_TOLERANCE = 1.05          # "about" 2,000 flops
SLVT_LIMIT = 32.0               # percent of the logic cells of a level
SUPPLY_TOP_LAYER = {"M6": "M6", "M7": "M8"}


def read_settings(level):
    settings = {}
    path = os.path.join(ROOT, "flow", "settings", level + ".tcl")
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if found:
                value = found.group(2).strip("{}")
                words = value.split()
                settings[found.group(1)] = words if found.group(2).startswith("{") else value
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        name = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "RECT" and pin not in macros[name]["pins"]:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    macros[name]["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "rows": [], "special_layers": set()}
    with open(path) as text:
        content = text.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
    design["die"] = tuple(int(value) for value in area.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           content, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + count_y * max(step_y, 0)))

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), content, re.M | re.S)
        return found.group(1).split(";") if found else []

    for entry in section("COMPONENTS"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                         entry, re.S)
        if found:
            name, master, x, y, orientation = found.groups()
            design["components"][name.replace("\\", "")] = (master, int(x), int(y), orientation)
    for entry in section("PINS"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and not re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            design["pins"][name.group(1).replace("\\", "")] = (
                (int(placed.group(1)), int(placed.group(2))) if placed else None, layer.group(1) if layer else None)
    for entry in section("NETS"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name:
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
                design["nets"][name.group(1)].append((inst.replace("\\", ""), pin.replace("\\", "")))
    for entry in section("SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", entry))
    return design


def side_of(design, location):
    x, y = location
    x1, y1, x2, y2 = design["die"]
    gaps = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    return min(gaps, key=gaps.get)


def placed_box(macros, component, units):
    master, x, y, orientation = component
    x, y = x * 1000.0 / units, y * 1000.0 / units
    width, height = macros[master]["size"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / 1000.0, y / 1000.0, x / 1000.0 + width, y / 1000.0 + height)


def pin_at(macros, component, pin, units):
    master, x, y, orientation = component
    x, y = x * 1000.0 / units, y * 1000.0 / units
    width, height = macros[master]["size"]
    px, py = macros[master]["pins"][pin]
    px = width - px if orientation in ("FN", "S") else px
    py = height - py if orientation in ("FS", "S") else py
    return (x / 1000.0 + px, y / 1000.0 + py)


def check_level(level, def_path, faults):
    def fail(text):
        faults.append("%s: %s" % (level, text))

    if not os.path.exists(def_path):
        fail("no placed DEF at %s" % def_path)
        return
    settings = read_settings(level)
    design = read_def(def_path)
    units = design["units"]
    lefs = [os.path.join(KIT, name) for name in KIT_LEFS]
    lefs += [os.path.join(ROOT, "build", block, "views", block + ".lef") for block in PARTITIONS]
    macros = read_lef_macros(lefs)

    # UTILIZATION
    if not design["rows"]:
        fail("no rows")
        return
    row_height = int(round(0.27 * units))
    design["rows"] = [(x1, y1, x2, max(y2, y1 + row_height)) for x1, y1, x2, y2 in design["rows"]]
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    used = 0.0
    for name, component in design["components"].items():
        master = component[0]
        if master not in macros:
            fail("no LEF for %s" % master)
            continue
        if master in PARTITIONS:
            continue
        width, height = macros[master]["size"]
        used += width * height
    logic = [component[0] for component in design["components"].values() if component[0].endswith(("_R", "_L", "_SL"))]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    if logic and 100.0 * slvt / len(logic) > SLVT_LIMIT:
        fail("SLVT holds %.1f%% of the cells" % (100.0 * slvt / len(logic)))
    if "utilization" in settings:
        utilization = 100.0 * used / core_area
        target = float(settings["utilization"])
        if abs(utilization - target) > UTILIZATION_TOLERANCE:
            fail("utilization %.1f%% against the target %.0f%%" % (utilization, target))

    # PIN SIDES AND LAYERS
    top_layer = settings["top_layer"]
    for pin, (location, layer) in design["pins"].items():
        if location is None:
            fail("port %s is not placed" % pin)
            continue
        if layer and LAYERS.index(layer) > LAYERS.index(top_layer):
            fail("port %s on %s, above %s" % (pin, layer, top_layer))
        side = side_of(design, location)
        expected = None
        if level == "coalescer":
            if re.match(r"(req|rsp|fill)_", pin):
                expected = settings["quadrant_side"]
                if layer not in settings["quadrant_layers"]:
                    fail("quadrant port %s on %s" % (pin, layer))
            elif re.match(r"(lk|res|pf)_|parked", pin):
                expected = settings["band_side"]
                if (location[1] - design["die"][1]) / units > float(settings["band_window"]):
                    fail("band-side port %s lies %.1f um from the corner" % (pin, location[1] / units))
        elif level == "tlb_banks":
            expected = settings["port_side"]
        else:
            quadrant = re.match(r"(q[0-3])_", pin)
            sides = dict(zip(settings["quadrant_sides"][::2], settings["quadrant_sides"][1::2]))
            expected = sides[quadrant.group(1)] if quadrant else ("south" if pin.startswith("ldret_out") else "north")
        if expected and side != expected:
            fail("port %s on the %s edge, not the %s" % (pin, side, expected))
    for layer in design["special_layers"]:
        if LAYERS.index(layer) > LAYERS.index(SUPPLY_TOP_LAYER[top_layer]):
            fail("supply wires on %s" % layer)

    # MACRO ORIENTATIONS
    if level == "tlb_banks":
        for name, component in design["components"].items():
            if component[0] == "fakeram7_128x64":
                bank = int(re.search(r"\[(\d+)\]", name).group(1))
                if ORIENTATIONS[component[3]] != settings["bank_orientations"][bank]:
                    fail("%s is %s" % (name, ORIENTATIONS[component[3]]))
    if level == "cheviot_tlb":
        wanted = dict(zip(settings["partition_orientations"][::2], settings["partition_orientations"][1::2]))
        for name, orientation in wanted.items():
            if name not in design["components"]:
                fail("no partition %s" % name)
            elif ORIENTATIONS[design["components"][name][3]] != orientation:
                fail("%s is %s, not %s" % (name, ORIENTATIONS[design["components"][name][3]], orientation))
        regfiles = sorted(name for name, component in design["components"].items()
                          if component[0] == "fakeregfile_32x46")
        for name, orientation in zip(regfiles, settings["regfile_orientations"]):
            if ORIENTATIONS[design["components"][name][3]] != orientation:
                fail("%s is %s, not %s" % (name, ORIENTATIONS[design["components"][name][3]], orientation))

        # CHANNELS
        boxes = {name: placed_box(macros, component, units) for name, component in design["components"].items()
                 if component[0] in PARTITIONS}
        limit = float(settings["channel_limit"])
        names = sorted(boxes)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                a, b = boxes[first], boxes[second]
                gap_x = max(b[0] - a[2], a[0] - b[2])
                gap_y = max(b[1] - a[3], a[1] - b[3])
                if gap_x < 0 and gap_y < 0:
                    fail("%s overlaps %s" % (first, second))
                elif gap_x < 0 < gap_y and gap_y > limit + 0.3 and gap_y < 40:
                    fail("channel of %.2f um between %s and %s" % (gap_y, first, second))
                elif gap_y < 0 < gap_x and gap_x > limit + 0.3 and gap_x < 40:
                    fail("channel of %.2f um between %s and %s" % (gap_x, first, second))

        # BAND-SIDE PINS FACE TOP-LEVEL ROWS
        band = [pin for pin in macros.get("coalescer", {"pins": {}})["pins"]
                if re.match(r"(lk|res|pf)_|parked", pin)]
        if not band:
            fail("no band-side pins in the coalescer view")
        step = float(settings["channel"]) + 1.0
        for name, component in design["components"].items():
            if component[0] != "coalescer":
                continue
            for pin in band:
                x, y = pin_at(macros, component, pin, units)
                box = boxes[name]
                x += step if abs(x - box[2]) < abs(x - box[0]) else -step
                other = [first for first, b in boxes.items() if b[0] <= x <= b[2] and b[1] <= y <= b[3]]
                covered = any(r[0] <= x * units <= r[2] and r[1] <= y * units <= r[3] for r in design["rows"])
                if other or not covered:
                    fail("band-side pin %s of %s faces %s" % (pin, name, other[0] if other else "no rows"))
                    break

    # SCAN CHAINS
    readers = defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            readers[net].append((inst, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    masters = {name: component[0] for name, component in design["components"].items()}
    sync = settings.get("sync_first_stages", [])
    first = int(settings["scan_first_port"])
    limit = int(settings["scan_chain_limit"]) * CHAIN_TOLERANCE
    for chain in range(int(settings["scan_chains"])):
        port = first + chain
        net = net_of.get(("PIN", "scan_in[%d]" % port))
        flops = []
        seen = set()
        while net and net not in seen:
            # Repair may have put buffers and inverters on a chain's nets, clock
            # inverters among them.
            reached = [net]
            for item in reached:
                for inst, pin in readers[item]:
                    if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", masters.get(inst, "")):
                        output = net_of.get((inst, "Y"))
                        if output and output not in reached:
                            reached.append(output)
            seen.update(reached)
            terms = [term for item in reached for term in readers[item]]
            if ("PIN", "scan_out[%d]" % port) in terms:
                break
            following = None
            for inst, pin in terms:
                if pin == "SI":
                    flops.append(inst)
                    following = net_of.get((inst, "QN"))
                    break
            net = following
        else:
            fail("chain %d does not reach scan_out[%d]" % (chain, port))
            continue
        if not flops:
            fail("chain %d holds no flop" % chain)
        elif len(flops) > limit:
            fail("chain %d holds %d flops, over %s" % (chain, len(flops), settings["scan_chain_limit"]))
        elif any(fnmatch.fnmatch(flops[-1], pattern) for pattern in sync):
            fail("chain %d ends on the synchronizer stage %s" % (chain, flops[-1]))
    extra = first + int(settings["scan_chains"])
    if ("PIN", "scan_in[%d]" % extra) in net_of and level != "cheviot_tlb":
        fail("more scan ports than the %s chains" % settings["scan_chains"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS, help="check one level")
    parser.add_argument("--def", dest="def_path", help="placed DEF of that level")
    arguments = parser.parse_args()
    levels = [arguments.level] if arguments.level else LEVELS
    faults = []
    for level in levels:
        path = arguments.def_path or os.path.join(ROOT, "build", level, "place", "placed.def")
        check_level(level, path, faults)
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        return 1
    print("floorplan and scan targets met: " + ", ".join(levels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
