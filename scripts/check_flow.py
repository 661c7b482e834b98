#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import check_floorplan

# A port lies on the block pin that it feeds when their centres are this close, um.
ABUTMENT = 0.5


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    prefix = f"{level}:{check}"
    return any(key == prefix or key.startswith(prefix + ":") for key in keys)


def read_timing(path):
    # corner  setup_wns  setup_tns  hold_wns  hold_tns  latency
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].split()[:3] == ["corner", "setup_wns", "setup_tns"]:
        raise ValueError(f"{path}: unexpected header")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6:
            raise ValueError(f"{path}: unparsed line: {line}")
        rows[fields[0]] = {
            "setup": float(fields[1]),
            "hold": float(fields[3]),
        }
    if set(rows) != {"slow", "fast"}:
        raise ValueError(f"{path}: corners {sorted(rows)}, expected slow and fast")
    return rows


def count_violations(path):
    text = Path(path).read_text()
    return len(re.findall(r"^\s*violation type", text, re.MULTILINE))


def unrouted_nets(def_path):
    # A net with two or more connections and no ROUTED wiring is unrouted.
    unrouted = []
    in_nets = False
    name = None
    pins = 0
    routed = False
    with open(def_path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                pins = 0
                routed = False
            pins += stripped.count("( ")
            if "ROUTED" in stripped:
                routed = True
            if stripped.endswith(";") and name is not None:
                if pins >= 2 and not routed:
                    unrouted.append(name)
                name = None
    if not in_nets:
        raise ValueError(f"{def_path}: no NETS section")
    return unrouted


def abutted(def_path, names, build):
    # Nets of a port that lies on a partition pin at the die edge join by
    # overlapping metal and have no wire of their own.
    if "COMPONENTS" not in Path(def_path).read_text():
        return set()
    design = check_floorplan.read_def(def_path)
    masters = {component[0] for component in design["components"].values()}
    lefs = [Path(build) / master / "views" / f"{master}.lef" for master in masters]
    macros = check_floorplan.read_lef_macros([str(path) for path in lefs if path.exists()])
    joined = set()
    for name in names:
        ends = design["nets"].get(name, [])
        ports = [pin for inst, pin in ends if inst == "PIN"]
        blocks = [(inst, pin) for inst, pin in ends if inst != "PIN" and design["components"][inst][0] in macros]
        if len(ends) != 2 or len(ports) != 1 or len(blocks) != 1:
            continue
        location, _ = design["pins"].get(ports[0], (None, None))
        inst, pin = blocks[0]
        if location is None or pin not in macros[design["components"][inst][0]]["pins"]:
            continue
        x, y = check_floorplan.pin_at(macros, design["components"][inst], pin, design["units"])
        port_x, port_y = location[0] / design["units"], location[1] / design["units"]
        if abs(x - port_x) <= ABUTMENT and abs(y - port_y) <= ABUTMENT:
            joined.add(name)
    return joined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", choices=["cts", "route", "eco"], required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    folder = Path(args.build) / args.level / args.stage
    failures = []

    timing = read_timing(folder / "timing.txt")
    for corner, figures in timing.items():
        for kind in ("setup", "hold"):
            slack = figures[kind]
            if slack < 0:
                if listed(keys, args.level, "slack"):
                    print(f"pending {args.level} {kind} {corner}: {slack:.1f} ps")
                else:
                    failures.append(f"{kind} slack at {corner} is {slack:.1f} ps")

    if args.stage in ("route", "eco"):
        violations = count_violations(folder / "drc.rpt")
        if violations and not listed(keys, args.level, "routing"):
            failures.append(f"{violations} router violations")
        unrouted = unrouted_nets(folder / "final.def")
        if unrouted:
            joined = abutted(folder / "final.def", unrouted, args.build)
            if joined:
                print(f"{len(joined)} port nets join their partition pins by abutment")
            unrouted = [name for name in unrouted if name not in joined]
        if unrouted and not listed(keys, args.level, "routing"):
            failures.append(f"{len(unrouted)} unrouted nets, first {unrouted[0]}")
    elif not listed(keys, args.level, "routing"):
        failures.append("the level stops before routing and signoff/pending has no routing row")

    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    if failures:
        return 1
    print(f"PASS {args.level} at {args.stage}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
