#!/usr/bin/env python3
"""Writes the flat slack of each coalescer port beside its budget, as an RST table."""

import argparse
import csv
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

# SDC commands that set no port budget
OTHER_COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_case_analysis", "set_timing_derate",
    "set_driving_cell", "set_load", "source",
}


class TableError(Exception):
    pass


def port_patterns(text, variables, where):
    """Port patterns of a get_ports call or of a variable that holds one."""
    match = re.fullmatch(r"\$(\w+)", text)
    if match:
        if match.group(1) not in variables:
            raise TableError(f"{where}: ${match.group(1)} is not set to a port list")
        return variables[match.group(1)]
    match = re.fullmatch(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]", text)
    if not match:
        raise TableError(f"{where}: cannot read the port list {text}")
    return (match.group(1) or match.group(2)).split()


def read_budgets(sdc):
    """Maps each port pattern list to its delays: [(kind, side, ps, patterns)]."""
    variables = {}
    budgets = []
    clocks = []
    for number, raw in enumerate(Path(sdc).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{sdc} line {number}"
        command = line.split()[0]
        if command == "set":
            match = re.fullmatch(r"set\s+(\w+)\s+(\[get_ports\s.*\])", line)
            if match:
                variables[match.group(1)] = port_patterns(match.group(2), variables, where)
            elif not re.fullmatch(r"set\s+\w+\s+\[at_mean_arrival\s+\w+\]", line):
                raise TableError(f"{where}: unparsed line: {raw}")
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(
                r"(set_input_delay|set_output_delay)\s+(?:\{\*\}\$\w+|-clock\s+\w+)\s+-(max|min)\s+(-?[\d.]+)\s+(.+)",
                line)
            if not match:
                raise TableError(f"{where}: unparsed line: {raw}")
            kind = "input" if match.group(1) == "set_input_delay" else "output"
            budgets.append((kind, match.group(2), float(match.group(3)),
                            port_patterns(match.group(4).strip(), variables, where)))
        elif command == "create_clock":
            match = re.search(r"(\[get_ports\s[^\]]*\])", line)
            if not match:
                raise TableError(f"{where}: unparsed line: {raw}")
            clocks += port_patterns(match.group(1), variables, where)
        elif command not in OTHER_COMMANDS:
            raise TableError(f"{where}: unparsed line: {raw}")
    return budgets, clocks


def matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


def read_result(folder):
    summary = {}
    for line in (folder / "summary.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        if not value:
            raise TableError(f"{folder / 'summary.txt'}: unparsed line: {line}")
        summary[key] = value
    for key in ("corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns",
                "setup_start", "setup_end", "hold_start", "hold_end"):
        if key not in summary:
            raise TableError(f"{folder / 'summary.txt'} has no {key}")
    ports = {}
    with open(folder / "ports.tsv", newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if None in row.values() or None in row:
                raise TableError(f"{folder / 'ports.tsv'}: unparsed row {row}")
            slacks = []
            for key in ("setup_ps", "hold_ps"):
                value = row[key]
                if value != "none" and not re.fullmatch(r"-?\d+(\.\d+)?", value):
                    raise TableError(f"{folder / 'ports.tsv'}: unparsed slack {value}")
                slacks.append(None if value == "none" else float(value))
            ports[(row["instance"], row["port"])] = (row["direction"], *slacks)
    if not ports:
        raise TableError(f"{folder / 'ports.tsv'} lists no port")
    return summary, ports


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def group_ports(names, directions, budgets, clocks):
    """Groups the bits of each bus that share direction and budget."""
    groups = {}
    clock_ports = []
    for name in names:
        direction = directions[name]
        if matches(name, clocks):
            clock_ports.append(name)
            continue
        delays = {}
        for kind, side, value, patterns in budgets:
            if matches(name, patterns):
                if kind != direction:
                    raise TableError(f"{name} is an {direction} but has an {kind} delay")
                delays[side] = value
        if set(delays) != {"max", "min"}:
            raise TableError(f"{name} has no {' and no '.join(sorted({'max', 'min'} - set(delays)))} budget")
        key = (name.split("[")[0], direction, delays["max"], delays["min"])
        groups.setdefault(key, []).append(name)
    return groups, clock_ports


def label(base, bits):
    indices = [bit_index(bit) for bit in bits]
    if indices == [None]:
        return base
    return f"{base}[{max(indices)}:{min(indices)}]" if len(bits) > 1 else bits[0]


def worst(values):
    numbers = [value for value in values if value is not None]
    return min(numbers) if numbers else None


def cell(value):
    return "none" if value is None else f"{value:.1f}"


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the partition's SDC with the port budgets")
    parser.add_argument("--result", action="append", required=True, metavar="CORNER=FOLDER",
                        help="folder of one corner's flat timing run")
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("--remark", help="paragraph on how the runs differ from make flat-timing")
    args = parser.parse_args()

    # INPUTS
    budgets, clocks = read_budgets(args.sdc)
    results = {}
    for item in args.result:
        corner, _, folder = item.partition("=")
        summary, ports = read_result(Path(folder))
        if summary["corner"] != corner:
            raise TableError(f"{folder} holds corner {summary['corner']}, not {corner}")
        results[corner] = (summary, ports)
    corners = list(results)
    first_ports = results[corners[0]][1]
    instances = sorted({instance for instance, _ in first_ports})
    names = [port for instance, port in first_ports if instance == instances[0]]
    directions = {port: first_ports[(instances[0], port)][0] for port in names}
    for corner, (_, ports) in results.items():
        expected = {(instance, name) for instance in instances for name in names}
        if set(ports) != expected:
            raise TableError(f"the ports at {corner} differ from those of {instances[0]} at {corners[0]}")

    # GROUPS
    groups, clock_ports = group_ports(names, directions, budgets, clocks)
    ordered = sorted(groups.items(), key=lambda item: (item[0][1], item[0][0], -item[0][2]))

    def slack(corner, instance, bits, check):
        column = 1 if check == "setup" else 2
        return worst(results[corner][1][(instance, bit)][column] for bit in bits)

    # DOCUMENT
    lines = [
        f".. Generated by scripts/flat_table.py (make flat-timing) from the flat timing runs at "
        f"{' and '.join(corners)} and {args.sdc}. Do not edit.",
        "",
        "Flat timing",
        "===========",
        "",
        "The top was timed flat, with the routed netlists of the top and of both partitions, the",
        "extracted parasitics of each level and the top's func constraints with propagated clocks,",
        "one corner in each session. The fake memories are timed by their Liberty, with the",
        "derates that their level's constraints set on them. Coupling capacitance is counted",
        "as grounded, so crosstalk is not timed. Slack is in ps.",
        "",
    ]
    if args.remark:
        lines += [textwrap.fill(args.remark, 90), ""]
    lines += simple_table(
        ["corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "worst setup path", "worst hold path"],
        [[corner, summary["setup_wns"], summary["setup_tns"], summary["hold_wns"], summary["hold_tns"],
          f"``{summary['setup_start']}`` to ``{summary['setup_end']}``",
          f"``{summary['hold_start']}`` to ``{summary['hold_end']}``"]
         for corner, (summary, _) in results.items()])
    lines += [
        "",
        "Each port below stands with its input or output delay from the coalescer's func",
        "constraints and the slack of the worst flat path through that pin of each instance.",
        "The bits of a bus share one row when they share a budget, and the row gives the worst",
        "bit. A port that no timed path crosses reads none.",
    ]
    for check, side in (("setup", "max"), ("hold", "min")):
        rows = []
        for (base, direction, high, low), bits in ordered:
            budget = high if side == "max" else low
            for corner in corners:
                rows.append([f"``{label(base, bits)}``", direction, f"{budget:g}", corner]
                            + [cell(slack(corner, instance, bits, check)) for instance in instances])
        title = f"{check.capitalize()} slack"
        lines += ["", title, "-" * len(title), ""]
        lines += simple_table(["port", "direction", f"budget ({side})", "corner"] + instances, rows)
    if clock_ports:
        names_text = ", ".join(clock_ports)
        if len(clock_ports) == 1:
            lines += ["", f"The clock port ({names_text}) has no budget and is left out.", ""]
        else:
            lines += ["", f"The clock ports ({names_text}) have no budget and are left out.", ""]
    Path(args.out).write_text("\n".join(lines).rstrip("\n") + "\n")

    # WORST PORTS
    for check in ("setup", "hold"):
        ranked = []
        for (base, direction, high, low), bits in ordered:
            for corner in corners:
                for instance in instances:
                    for bit in bits:
                        value = slack(corner, instance, [bit], check)
                        if value is not None:
                            ranked.append((value, corner, f"{instance}/{bit}", label(base, bits)))
        ranked.sort()
        print(f"worst {check} ports:")
        seen = set()
        for value, corner, pin, group in ranked:
            if (group, corner) in seen:
                continue
            seen.add((group, corner))
            print(f"  {value:8.1f} ps  {corner}  {pin}")
            if len(seen) == 6:
                break
    for corner, (summary, _) in results.items():
        print(f"{corner}: setup WNS {summary['setup_wns']} TNS {summary['setup_tns']}, "
              f"hold WNS {summary['hold_wns']} TNS {summary['hold_tns']}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (TableError, OSError) as error:
        print(f"flat_table.py: {error}", file=sys.stderr)
        sys.exit(1)
