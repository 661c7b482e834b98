#!/usr/bin/env python3
"""Copy a netlist for the equivalence check."""
import argparse
import os
import re
import sys


def drop_outputs(text, top, names):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"no module {top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in names:
        if name not in ports:
            sys.exit(f"{top} has no port {name}")
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"{name} is not declared as an output of {top}")
        ports.remove(name)
    start, end = header.span(1)
    return text[:start] + ",\n    ".join(ports) + text[end:]


def cut_pin(text, cell, pin):
    instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+\S+\s*\(.*?\);", re.S | re.M)
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\([^()]*\)")
    pieces = []
    end = 0
    count = 0
    for match in instance.finditer(text):
        body, cuts = connection.subn("." + pin + "()", match.group(0))
        if cuts != 1:
            sys.exit(f"{cell} instance without pin {pin}")
        pieces += [text[end:match.start()], body]
        end = match.end()
        count += 1
    if not count:
        sys.exit(f"no instance of {cell}")
    return "".join(pieces) + text[end:]


def change_cell(text, old, new):
    instance = re.compile(r"^(\s*)" + re.escape(old) + r"(\s+(\S+)\s*\()", re.M)
    match = instance.search(text)
    if not match:
        sys.exit(f"no instance of {old}")
    print(f"{match.group(3)}: {old} changed to {new}")
    return text[:match.start()] + match.group(1) + new + match.group(2) + text[match.end():]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--top", help="module whose outputs are dropped")
parser.add_argument("--drop-output", action="append", default=[], metavar="PORT",
                    help="output of the top that becomes an inner wire")
parser.add_argument("--cut-pin", action="append", default=[], metavar="CELL.PIN",
                    help="pin left unconnected in every instance of CELL")
parser.add_argument("--change-cell", nargs=2, metavar=("OLD", "NEW"),
                    help="the first instance of cell OLD becomes cell NEW")
args = parser.parse_args()
if args.drop_output and not args.top:
    parser.error("--drop-output needs --top")

with open(args.source) as source:
    text = source.read()
if args.drop_output:
    text = drop_outputs(text, args.top, args.drop_output)
for item in args.cut_pin:
    text = cut_pin(text, *item.split(".", 1))
if args.change_cell:
    text = change_cell(text, *args.change_cell)
with open(args.copy + ".tmp", "w") as copy:
    copy.write(text)
os.replace(args.copy + ".tmp", args.copy)
