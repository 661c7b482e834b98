#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

LEVELS = ["coalescer", "tlb_banks", "cheviot_tlb"]
PARTITIONS = ["coalescer", "tlb_banks"]
TOP = "cheviot_tlb"
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_128x64.lef", "fakeregfile_32x46.lef"]

SLVT_LIMIT = 32.0                                       # percent of a level's cells
UTILIZATION_TARGETS = {"coalescer": 60.0, "tlb_banks": 62.0}
UTILIZATION_ROUNDING = 0.5                              # points, from whole rows and sites
CHANNEL_LIMIT = 12.0                                    # um
# Port budgets at every level count from the mean clock arrival at that
# level's registers. Sign-off allows a level's port registers 5% of the
# period (35 ps) or 30 ps from that mean on ASAP7, and the tighter 30 ps also
# bounds a partition's mean against the top's, so that a port path across a
# partition edge sees no more offset than one inside a level.
SKEW_LIMIT = 30.0                                       # ps
CORNERS = {"slow": "SS", "fast": "FF"}
VIEWS = {"slow": "{}.lib", "fast": "{}_fast.lib"}

# A miss passes while signoff/pending has a row whose key has no colon and
# holds this word.
PENDING_WORDS = {"slvt": "slvt", "utilization": "utilization", "channels": "channel", "clock": "skew"}

PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
SITE = "asap7sc7p5t"
SITE_SIZE = (0.054, 0.27)                               # um
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class InputError(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise InputError(f"{path}: missing")
    return Path(path)


# READERS
def read_pending(path):
    keys = []
    for line in need(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.append(words[0])
    return keys


def pending_row(keys, check):
    word = PENDING_WORDS[check]
    return next((key for key in keys if ":" not in key and word in key.lower()), None)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in need(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif macro and words[0] == "SIZE" and macro not in sizes:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}: unparsed line: {line.strip()}")
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    return sizes


def def_statements(path, section):
    # Statements of one DEF section, each as its words.
    found = False
    statement = []
    with open(need(path)) as handle:
        for line in handle:
            if not found:
                if line.startswith(section + " "):
                    found = True
                continue
            if line.startswith("END " + section):
                return
            statement += line.split()
            if statement and statement[-1] == ";":
                yield statement
                statement = []
    if not found:
        raise InputError(f"{path}: no {section} section")
    raise InputError(f"{path}: {section} section does not end")


def def_header(path):
    header = {"rows": []}
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                break
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                header["units"] = int(words[3])
            elif line.startswith("DIEAREA"):
                corners = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(corners) != 4:
                    raise InputError(f"{path}: unparsed line: {line.strip()}")
                header["die"] = corners
            elif line.startswith("ROW "):
                found = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                if not found:
                    raise InputError(f"{path}: unparsed line: {line.strip()}")
                site, x, y, count_x, count_y, step_x, step_y = found.groups()
                header["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    if "units" not in header or "die" not in header:
        raise InputError(f"{path}: no UNITS or DIEAREA line")
    return header


def def_components(path):
    components = {}
    for words in def_statements(path, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unparsed component: {' '.join(words)}")
        placed = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                try:
                    placed = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                except (IndexError, ValueError):
                    raise InputError(f"{path}: unparsed component: {' '.join(words)}")
        components[words[1].replace("\\", "")] = (words[2], placed)
    return components


def verilog_masters(path):
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(need(path)) as handle:
        for line in handle:
            found = instance.match(line)
            if found and found.group(1) not in VERILOG_WORDS:
                masters.append(found.group(1))
    return masters


def braced(text, start, path):
    # The body of the group whose opening brace is at start.
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if not depth:
                return text[start + 1:index]
    raise InputError(f"{path}: a group does not close")


def numbers(text, path):
    try:
        return [float(value) for value in text.replace("\\", "").replace('"', "").split(",")]
    except ValueError:
        raise InputError(f"{path}: unparsed values: {text.strip()}")


def read_clock_tree_paths(path):
    # {min_clock_tree_path: (slews, delays), max_clock_tree_path: ...} of the
    # clock pin, rising edge.
    text = re.sub(r"/\*.*?\*/", "", need(path).read_text(), flags=re.S)
    unit = re.search(r'time_unit\s*:\s*"1ps"', text)
    if not unit:
        raise InputError(f"{path}: time unit is not 1ps")
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        transition = re.search(r"variable_1\s*:\s*(input_net_transition|related_pin_transition)", body)
        if index and transition and "variable_2" not in body:
            templates[name] = numbers(index.group(1), path)
    pin = re.search(r'\bpin\s*\(\s*"?clk"?\s*\)\s*\{', text)
    if not pin:
        raise InputError(f"{path}: no clk pin")
    body = braced(text, pin.end() - 1, path)
    tables = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        group = braced(body, timing.end() - 1, path)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        table = re.search(r'cell_rise\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}', group, re.S)
        if not table:
            raise InputError(f"{path}: {kind.group(1)} has no cell_rise table")
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', table.group(2))
        values = re.search(r'values\s*\(\s*"([^"]*)"', table.group(2))
        slews = numbers(index.group(1), path) if index else templates.get(table.group(1))
        if not values or not slews:
            raise InputError(f"{path}: unparsed {kind.group(1)} table")
        delays = numbers(values.group(1), path)
        if len(delays) != len(slews):
            raise InputError(f"{path}: {kind.group(1)} has {len(delays)} values for {len(slews)} slews")
        tables[kind.group(1)] = (slews, delays)
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in tables:
            raise InputError(f"{path}: no {kind} on clk")
    return tables


def lookup(table, slew):
    # Linear in slew, and straight on past either end, as the timer does.
    slews, delays = table
    if len(slews) == 1:
        return delays[0]
    index = 1
    while index < len(slews) - 1 and slew > slews[index]:
        index += 1
    low, high = slews[index - 1], slews[index]
    return delays[index - 1] + (delays[index] - delays[index - 1]) * (slew - low) / (high - low)


def read_clock_pins(path, corner):
    # Written by scripts/clock_pins.tcl in one corner's session.
    report = {"pins": []}
    for line in need(path).read_text().splitlines():
        words = line.split()
        try:
            if not words:
                continue
            elif words[0] == "corner" and len(words) == 2:
                report["corner"] = words[1]
            elif words[0] == "wires" and len(words) == 2 and words[1] in ("extracted", "estimated"):
                report["wires"] = words[1]
            elif words[0] == "registers" and len(words) == 2:
                report["registers"] = float(words[1])
            elif words[0] == "pin" and len(words) == 7:
                report["pins"].append((words[1], words[2], *(float(word) for word in words[3:])))
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{path}: unparsed line: {line}")
    if report.get("corner") != corner:
        raise InputError(f"{path}: not a report of the {corner} corner")
    if "registers" not in report or "wires" not in report:
        raise InputError(f"{path}: no registers or wires line")
    masters = {pin[1] for pin in report["pins"]}
    if masters != set(PARTITIONS):
        raise InputError(f"{path}: partition pins of {sorted(masters)}, expected {PARTITIONS}")
    return report


def last_stage(build, level, candidates):
    for stage in candidates:
        path = Path(build) / level / stage
        if path.is_file():
            return path
    raise InputError(f"{level}: none of {', '.join(candidates)} under {build}/{level}")


# CHECKS
def check_slvt(build, levels):
    results = []
    for level in levels:
        path = last_stage(build, level, ["eco/final.v", "route/final.v", "cts/cts.def", "place/placed.def", "synth/netlist.v"])
        if path.suffix == ".v":
            masters = verilog_masters(path)
        else:
            masters = [master for master, _ in def_components(path).values()]
        counts = {flavour: 0 for flavour in FLAVOURS.values()}
        for master in masters:
            found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if found and not master.startswith(PHYSICAL_ONLY):
                counts[FLAVOURS[found.group(1)]] += 1
        cells = sum(counts.values())
        if not cells:
            raise InputError(f"{path}: no standard cells found")
        share = 100.0 * counts["SLVT"] / cells
        print(f"  {level:12} {share:5.1f}%  {counts['SLVT']:,} SLVT of {cells:,} cells "
              f"({counts['LVT']:,} LVT, {counts['RVT']:,} RVT), from {path}")
        if share > SLVT_LIMIT:
            results.append(f"{level}: SLVT holds {share:.1f}% of the cells, over {SLVT_LIMIT:.0f}%")
    return results


def utilization_of(path, sizes):
    header = def_header(path)
    if not header["rows"]:
        raise InputError(f"{path}: no rows")
    rows = row_boxes(header, path)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for master, _ in def_components(path).values():
        if master.startswith("FILLER"):
            continue
        if master not in sizes:
            raise InputError(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("fake"):
            macro_area += width * height
        else:
            cell_area += width * height
    return 100.0 * (cell_area + macro_area) / core_area, cell_area, macro_area, core_area


# The targets hold at placement, where the outline was sized. The tree and
# the repairs after it add cells, so the routed figure is given beside it.
def check_utilization(build, levels, sizes):
    results = []
    for level in levels:
        if level not in UTILIZATION_TARGETS:
            continue
        path = need(Path(build) / level / "place" / "placed.def")
        utilization, cell_area, macro_area, core_area = utilization_of(path, sizes)
        target = UTILIZATION_TARGETS[level]
        print(f"  {level:12} {utilization:5.1f}%  target {target:.0f}%, standard cells {cell_area:,.1f} um2 "
              f"and memories {macro_area:,.1f} um2 over a core of {core_area:,.1f} um2, from {path}")
        routed = Path(build) / level / "eco" / "final.def"
        if routed.exists():
            print(f"  {'':12} {utilization_of(routed, sizes)[0]:5.1f}%  after routing, from {routed}")
        if utilization > target + UTILIZATION_ROUNDING:
            results.append(f"{level}: placed utilization {utilization:.1f}% over the target {target:.0f}%")
    return results


def row_boxes(header, path):
    units = header["units"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in header["rows"]:
        if site != SITE:
            raise InputError(f"{path}: a row of the site {site}")
        boxes.append((x / units, y / units, x / units + (count_x - 1) * step_x / units + SITE_SIZE[0],
                      y / units + (count_y - 1) * step_y / units + SITE_SIZE[1]))
    return boxes


def placed_box(size, placed, units):
    x, y, orientation = placed
    width, height = size
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def check_channels(build, sizes):
    path = last_stage(build, TOP, ["eco/final.def", "route/final.def", "cts/cts.def", "place/placed.def"])
    header = def_header(path)
    units = header["units"]
    rows = row_boxes(header, path)
    boxes = {}
    for name, (master, placed) in def_components(path).items():
        if master in PARTITIONS:
            if placed is None:
                raise InputError(f"{path}: {name} is not placed")
            if master not in sizes:
                raise InputError(f"no LEF size for {master}")
            boxes[name] = placed_box(sizes[master], placed, units)
    if len(boxes) < 2:
        raise InputError(f"{path}: {len(boxes)} partitions placed")

    # A channel is the gap between two partitions that face each other with
    # no other partition and no row of top-level cells between them. Wider
    # gaps with rows are the top's own regions.
    results = []
    channels = 0
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x < 0 and gap_y < 0:
                results.append(f"{first} overlaps {second}")
                continue
            if gap_x >= 0 and gap_y < 0:
                gap = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                width = gap_x
            elif gap_y >= 0 and gap_x < 0:
                gap = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
                width = gap_y
            else:
                continue
            between = [name for name, box in boxes.items() if name not in (first, second) and overlaps(box, gap)]
            if between or any(overlaps(row, gap) for row in rows):
                continue
            channels += 1
            print(f"  {first}-{second}: {width:.2f} um")
            if width > CHANNEL_LIMIT:
                results.append(f"channel of {width:.2f} um between {first} and {second}, over {CHANNEL_LIMIT:.0f} um")
    if not channels:
        raise InputError(f"{path}: no channel between partitions found")
    print(f"  from {path}")
    return results


def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def check_clock(build, clocks):
    results = []
    for corner, name in CORNERS.items():
        report = read_clock_pins(Path(clocks) / f"{corner}.txt", corner)
        views = {partition: read_clock_tree_paths(Path(build) / partition / "views" / VIEWS[corner].format(partition))
                 for partition in PARTITIONS}
        top = report["registers"]
        print(f"  {name}: top registers {top:.1f} ps ({report['wires']} wires at the top)")
        for instance, master, early, late, early_slew, late_slew in report["pins"]:
            arrival = (early + late) / 2
            inside = (lookup(views[master]["min_clock_tree_path"], early_slew)
                      + lookup(views[master]["max_clock_tree_path"], late_slew)) / 2
            skew = arrival + inside - top
            print(f"    {instance:8} pin {arrival:6.1f} + own tree {inside:6.1f} = {arrival + inside:6.1f} ps, "
                  f"skew {skew:+6.1f} ps")
            if abs(skew) > SKEW_LIMIT:
                results.append(f"{instance} registers {skew:+.1f} ps from the top's at {name}, "
                               f"over {SKEW_LIMIT:.0f} ps")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--clocks", default="build/figure_checks/clocks", help="clock pin reports, one a corner")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--check", choices=list(PENDING_WORDS), action="append")
    parser.add_argument("--level", choices=LEVELS, action="append")
    args = parser.parse_args()
    checks = args.check or list(PENDING_WORDS)
    levels = args.level or LEVELS

    try:
        keys = read_pending(args.pending)
    except InputError as error:
        print(f"FAIL {error}")
        return 1
    lefs = [KIT_LEF / name for name in KIT_LEFS]
    failures = []
    for check in checks:
        print(check.upper())
        try:
            if check == "slvt":
                misses = check_slvt(args.build, levels)
            elif check == "utilization":
                misses = check_utilization(args.build, levels, read_lef_sizes(lefs))
            elif check == "channels":
                views = [Path(args.build) / name / "views" / f"{name}.lef" for name in PARTITIONS]
                misses = check_channels(args.build, read_lef_sizes(views))
            else:
                misses = check_clock(args.build, args.clocks)
        except (InputError, OSError) as error:
            failures.append(f"{check}: {error}")
            continue
        row = pending_row(keys, check)
        for miss in misses:
            if row:
                print(f"  pending under {row}: {miss}")
            else:
                failures.append(f"{check}: {miss}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("targets met or pending: " + ", ".join(checks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
