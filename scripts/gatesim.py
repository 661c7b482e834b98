#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import json
import os
import re
import sys
from collections import defaultdict

KIT_MODELS = "asap7sc7p5t_*_RVT_TT_*.v"
KIT_EMPTY = "empty.v"
FLAVOURS = ["L", "SL"]
MARGIN = 256                    # shift cycles beyond the longest chain
PASS_THROUGH = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$|assign$")
ASSIGN = "assign"
INVERTING = re.compile(r"(INV|CKINV)")
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
STITCHED = re.compile(r"chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops")
CHAIN_ENDS = re.compile(r"(\d+) flops end the (\d+) partition chains")

# RESET SIMULATION
# Shortest legal resets, in clk cycles (axi_aresetn for 8 AXI clock cycles),
# and the cycles checked after the later release.
CORE_RESET = 8
AXI_RESET = 16
CHECK_CYCLES = 64
CORE_PERIOD = 709               # ps
RESETS = ("rst_n", "axi_aresetn")

# Every output of a level must match a rule, and the first match counts.
# Control outputs are checked. The rest are payloads that a valid qualifies.
OUTPUT_RULES = [
    ("*valid", "valid", None),
    ("*ready", "ready", None),
    ("axi_bresp", "response", None),
    ("axi_rresp", "response", None),
    ("parked", "status without a valid", None),
    ("ldret_out", "load-return bus without a valid, ldret_in held at 0", None),
    ("*rsp_*", None, "hit response payload, qualified by rsp_valid"),
    ("*fill_*", None, "fill response payload, qualified by fill_valid"),
    ("lk_*", None, "bank slot fields, qualified by lk_valid"),
    ("res_*", None, "lookup result, qualified by res_valid"),
    ("l2_req_*", None, "L2 request payload, qualified by l2_req_valid"),
    ("axi_rdata", None, "read data, qualified by axi_rvalid"),
    ("scan_out", None, "last flop of each chain, read only while scan_en shifts"),
]


class CheckError(Exception):
    pass


# VERILOG READING
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def tokens_of(path):
    with open(path) as text:
        source = text.read()
    return [token for token in TOKEN.findall(source) if not token.startswith(("//", "/*"))]


def read_netlist(path):
    if not os.path.exists(path):
        raise CheckError("%s is missing; the level must be routed first" % path)
    tokens = tokens_of(path)
    modules = {}
    position = 0

    def expect(word):
        nonlocal position
        if tokens[position] != word:
            raise CheckError("%s: expected '%s', found '%s' near token %d" % (path, word, tokens[position], position))
        position += 1

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    while position < len(tokens):
        expect("module")
        module = Module(tokens[position])
        modules[module.name] = module
        position += 1
        header = statement()
        module.ports = [word for word in header if word not in ("(", ")", ",")]
        while tokens[position] != "endmodule":
            words = statement()
            if words[0] in ("input", "output", "inout", "wire"):
                names = words[1:]
                if names[0] == "[":
                    module_range = (int(names[1]), int(names[3]))
                    names = names[5:]
                else:
                    module_range = None
                for name in names:
                    if name == ",":
                        continue
                    if words[0] != "wire":
                        module.direction[name] = words[0]
                    if module_range:
                        module.ranges[name] = module_range
            elif words[0] == "assign":
                module.instances += read_assign(path, module, words)
            else:
                module.instances.append(read_instance(path, module, words))
        position += 1
    return modules


def read_instance(path, module, words):
    if len(words) < 4 or words[2] != "(" or words[-1] != ")":
        raise CheckError("%s: unparsed statement in %s: %s" % (path, module.name, " ".join(words[:8])))
    pins = {}
    body = words[3:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise CheckError("%s: unparsed connection of %s: %s" % (path, words[1], " ".join(body[index:index + 6])))
        pin = body[index + 1]
        depth = 0
        end = index + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = net_bits(path, module, body[index + 3:end])
        index = end + 1
    return Instance(words[0], words[1], pins)


def read_assign(path, module, words):
    """An assign becomes one buffer a bit, so that tracing passes through it."""
    if "=" not in words:
        raise CheckError("%s: unparsed statement in %s: %s" % (path, module.name, " ".join(words[:8])))
    split = words.index("=")
    targets = net_bits(path, module, words[1:split])
    sources = net_bits(path, module, words[split + 1:])
    if len(targets) != len(sources):
        raise CheckError("%s: assign of %d bits from %d: %s" % (path, len(targets), len(sources), " ".join(words[:8])))
    return [Instance(ASSIGN, "assign %s" % target, {"A": [source], "Y": [target]})
            for target, source in zip(targets, sources)]


def net_bits(path, module, words):
    if not words:
        return [None]
    if words[0] == "{":
        if words[-1] != "}":
            raise CheckError("%s: unparsed concatenation %s" % (path, " ".join(words[:6])))
        bits = []
        group = []
        for word in words[1:-1] + [","]:
            if word == ",":
                bits += net_bits(path, module, group)
                group = []
            else:
                group.append(word)
        return bits
    if "'" in words[0]:
        return ["const:" + words[0]] if len(words) == 1 else net_error(path, words)
    name = words[0]
    if len(words) == 1:
        return module.bits(name)
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return ["%s[%s]" % (name, words[2])]
    if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    return net_error(path, words)


def net_error(path, words):
    raise CheckError("%s: unparsed net %s" % (path, " ".join(words)))


def read_cell_pins(kit):
    directions = defaultdict(dict)
    files = sorted(glob.glob(os.path.join(kit, KIT_MODELS)))
    if not files:
        raise CheckError("no cell models %s in %s" % (KIT_MODELS, kit))
    for path in files:
        module = None
        for line in open(path):
            found = re.match(r"\s*module\s+(\w+)_ASAP7_75t_R\b", line)
            if found:
                module = found.group(1)
                continue
            found = re.match(r"\s*(input|output)\s+([^;]+);", line)
            if module and found:
                for pin in found.group(2).split(","):
                    directions[module][pin.strip()] = found.group(1)
    return directions


def read_header(path, module_name, parameters):
    """Ports of an RTL module, with widths evaluated from its parameters."""
    with open(path) as text:
        source = re.sub(r"//[^\n]*", "", text.read())
    found = re.search(r"\bmodule\s+%s\b.*?\)\s*;" % module_name, source, re.S)
    if not found:
        raise CheckError("%s has no module %s" % (path, module_name))
    module = Module(module_name)
    for direction, width, name in re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", found.group(0)):
        module.ports.append(name)
        module.direction[name] = direction
        if width:
            msb, lsb = width.strip("[]").split(":")
            values = {"__builtins__": {}}
            module.ranges[name] = (int(eval(msb, values, dict(parameters))), int(eval(lsb, values, dict(parameters))))
    if not module.ports:
        raise CheckError("%s: no ports read from module %s" % (path, module_name))
    return module


# SCAN CHAINS
class Design:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = defaultdict(list)
        self.flops = []
        for instance in module.instances:
            pins = self.pin_directions(instance)
            for pin, bits in instance.pins.items():
                if pins.get(pin) != "input":
                    continue
                for position, bit in enumerate(bits):
                    if bit:
                        self.loads[bit].append((instance, pin, self.bit_index(instance, pin, position)))
            if SCAN_FLOP.match(instance.master):
                self.flops.append(instance)

    def bit_index(self, instance, pin, position):
        if instance.master not in self.blocks:
            return 0
        found = re.search(r"\[(\d+)\]$", self.blocks[instance.master].module.bits(pin)[position])
        return int(found.group(1)) if found else 0

    def bit_net(self, instance, pin, index):
        names = self.blocks[instance.master].module.bits(pin)
        bits = instance.pins.get(pin, [])
        name = "%s[%d]" % (pin, index)
        return bits[names.index(name)] if name in names and len(bits) == len(names) else None

    def pin_directions(self, instance):
        if instance.master == ASSIGN:
            return {"A": "input", "Y": "output"}
        if instance.master in self.blocks:
            return self.blocks[instance.master].module.direction
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", instance.master)
        return self.cells.get(base, {})

    def next_stops(self, net):
        stops = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net) and self.module.direction.get("scan_out") == "output":
                stops.append(("port", net, parity))
            for instance, pin, index in self.loads.get(net, []):
                if SCAN_FLOP.match(instance.master) and pin == "SI":
                    stops.append(("flop", instance, parity))
                elif instance.master in self.blocks and pin == "scan_in":
                    stops.append(("block", (instance, index), parity))
                elif PASS_THROUGH.match(instance.master) and pin == "A":
                    output = instance.pins.get("Y", [None])[0]
                    if output:
                        pending.append((output, parity ^ bool(INVERTING.match(instance.master))))
        return stops

    def trace(self, port):
        """Follows scan_in[port] through flops, buffers and block chains to a scan_out port."""
        chain = {"port": port, "flops": 0, "own_flops": 0, "inverted": 0, "segments": [], "end": None, "error": None}
        net = "scan_in[%d]" % port
        visited = []
        seen = set()
        while True:
            stops = self.next_stops(net)
            if not stops:
                chain["error"] = "net %s after %d flops reaches no scan input and no scan_out" % (net, chain["flops"])
                break
            if len(stops) > 1:
                chain["error"] = "net %s after %d flops forks to %d scan stops" % (net, chain["flops"], len(stops))
                break
            kind, where, parity = stops[0]
            chain["inverted"] ^= parity
            if kind == "port":
                chain["end"] = int(re.search(r"\[(\d+)\]", where).group(1))
                break
            if kind == "flop":
                if where in seen:
                    chain["error"] = "chain loops back to %s" % where.name
                    break
                seen.add(where)
                visited.append(where.name)
                chain["flops"] += 1
                chain["own_flops"] += 1
                chain["inverted"] ^= 1
                net = where.pins.get("QN", [None])[0]
                if net is None:
                    chain["error"] = "scan flop %s has no QN net" % where.name
                    break
            else:
                instance, index = where
                if where in seen:
                    chain["error"] = "chain loops back to %s chain %d" % (instance.name, index)
                    break
                seen.add(where)
                inner = self.blocks[instance.master].chains[index]
                if inner["error"]:
                    chain["error"] = "%s chain %d: %s" % (instance.name, index, inner["error"])
                    break
                chain["segments"].append({"instance": instance.name, "chain": index, "flops": inner["flops"]})
                visited += ["%s/%s" % (instance.name, name) for name in inner["visited"]]
                chain["flops"] += inner["flops"]
                chain["inverted"] ^= inner["inverted"]
                net = self.bit_net(instance, "scan_out", inner["end"])
                if net is None:
                    chain["error"] = "%s scan_out[%d] is not connected" % (instance.name, inner["end"])
                    break
        chain["visited"] = visited
        return chain

    def all_flop_names(self):
        names = [flop.name for flop in self.flops]
        for instance in self.module.instances:
            if instance.master in self.blocks:
                names += ["%s/%s" % (instance.name, name) for name in self.blocks[instance.master].flop_names]
        return names

    def trace_all(self):
        ports = [int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in self.module.bits("scan_in")]
        self.chains = {port: self.trace(port) for port in sorted(ports)}
        self.flop_names = self.all_flop_names()
        return self.chains


def load_design(netlist, blocks, cells):
    designs = {}
    for name, path in blocks:
        modules = read_netlist(path)
        if name not in modules:
            raise CheckError("%s holds no module %s" % (path, name))
        designs[name] = Design(modules[name], cells, {})
        designs[name].trace_all()
    modules = read_netlist(netlist)
    tops = [name for name in modules if name not in designs]
    if len(tops) != 1:
        raise CheckError("%s: expected one module beside the blocks, found %s" % (netlist, tops))
    design = Design(modules[tops[0]], cells, designs)
    design.trace_all()
    return design, designs


def read_stitching(path):
    if not os.path.exists(path):
        raise CheckError("stitching record %s is missing" % path)
    stitched = {}
    ends = 0
    for line in open(path):
        found = STITCHED.search(line)
        if found:
            stitched[int(found.group(2))] = int(found.group(4))
        found = CHAIN_ENDS.search(line)
        if found:
            flops, chains = int(found.group(1)), int(found.group(2))
            if flops % chains:
                raise CheckError("%s: %d flops do not split evenly over %d partition chains" % (path, flops, chains))
            ends = flops // chains
    if not stitched:
        raise CheckError("%s lists no stitched chain" % path)
    return stitched, ends


def read_period(sdc):
    for line in open(sdc):
        found = re.search(r"create_clock\s.*-period\s+([\d.]+)\s.*get_ports\s+clk\b", line)
        if found:
            return int(round(float(found.group(1))))
    raise CheckError("%s has no clock on port clk" % sdc)


# DUT INSTANCE FOR THE HARNESS
def write_instance(path, module, connect, outputs):
    lines = []
    for name in outputs:
        msb, lsb = module.ranges.get(name, (0, 0))
        lines.append("  wire [%d:%d] out_%s;" % (msb, lsb, name))
    connections = []
    for port in module.ports:
        if module.direction[port] == "input":
            connections.append("    .%s(%s)" % (port, connect.get(port, "'0")))
        elif port in outputs:
            connections.append("    .%s(out_%s)" % (port, port))
        else:
            connections.append("    .%s(%s)" % (port, connect.get(port, "")))
    lines.append("  %s dut (\n%s\n  );" % (module.name, ",\n".join(connections)))
    with open(path, "w") as text:
        text.write("// Generated by scripts/gatesim.py from the netlist's ports.\n")
        text.write("\n".join(lines) + "\n")


# COMMANDS
def command_cells(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    files = sorted(glob.glob(os.path.join(arguments.kit, KIT_MODELS))) + [os.path.join(arguments.kit, KIT_EMPTY)]
    missing = [path for path in files if not os.path.exists(path)]
    if missing or len(files) < 2:
        raise CheckError("cell models missing in %s" % arguments.kit)
    # The kit models RVT cells only, so the LVT and SLVT cells take the RVT
    # functions under their own names. These runs have no timing.
    for flavour in FLAVOURS:
        with open(os.path.join(arguments.out, "cells_%s.v" % flavour), "w") as out:
            for path in files:
                out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, open(path).read()))
    with open(os.path.join(arguments.out, "files.txt"), "w") as out:
        out.write("\n".join(files + [os.path.join(arguments.out, "cells_%s.v" % flavour) for flavour in FLAVOURS]) + "\n")


def require(paths):
    for path in paths:
        if not os.path.exists(path):
            raise CheckError("%s is missing; the level must be routed first" % path)


def command_scan_setup(arguments):
    require([arguments.netlist] + [block.split("=", 1)[1] for block in arguments.block])
    os.makedirs(arguments.out, exist_ok=True)
    cells = read_cell_pins(arguments.kit)
    blocks = [block.split("=", 1) for block in arguments.block]
    design, designs = load_design(arguments.netlist, blocks, cells)
    stitching = {}
    for record in arguments.stitching:
        level, path = record.split("=", 1)
        stitching[level] = read_stitching(path)
    level = design.module.name
    if level not in stitching:
        raise CheckError("no stitching record for %s" % level)

    # A partition chain may take some of the top's own flops at its ends,
    # which the record gives as one total over all partition chains.
    chains = []
    masters = {instance.name: instance.master for instance in design.module.instances}
    own, ends = stitching[level]
    for port, chain in design.chains.items():
        stitched = own.get(port, 0)
        for segment in chain["segments"]:
            master = masters[segment["instance"]]
            if master not in stitching:
                raise CheckError("no stitching record for %s" % master)
            stitched += stitching[master][0].get(segment["chain"], 0) + ends
        chains.append({key: value for key, value in chain.items() if key != "visited"} | {"stitched": stitched})

    on_chains = [name for chain in design.chains.values() for name in chain["visited"]]
    every_flop = design.flop_names
    duplicates = len(on_chains) - len(set(on_chains))
    off_chains = len(set(every_flop) - set(on_chains))
    longest = max(max(chain["flops"], chain["stitched"]) for chain in chains)
    result = {
        "level": level,
        "netlist": arguments.netlist,
        "chains": chains,
        "scan_flops": len(every_flop),
        "flops_off_chains": off_chains,
        "flops_on_two_chains": duplicates,
        "cycles": longest + MARGIN,
        "period": read_period(arguments.sdc),
    }
    with open(os.path.join(arguments.out, "chains.json"), "w") as out:
        json.dump(result, out, indent=1)
    width = len(design.module.bits("scan_in"))
    write_instance(os.path.join(arguments.out, "dut.svh"), design.module,
                   {"clk": "clk", "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out"}, [])
    with open(os.path.join(arguments.out, "parameters.txt"), "w") as out:
        out.write("CHAINS=%d CYCLES=%d PERIOD=%d SEED=%d\n" % (width, result["cycles"], result["period"], arguments.seed))
    print("%s: %d chains, %d scan flops, shifting %d cycles of %d ps" %
          (level, width, len(every_flop), result["cycles"], result["period"]))


def inverse(bits):
    return bits.translate(str.maketrans("01", "10"))


def command_scan_check(arguments):
    setup = json.load(open(os.path.join(arguments.out, "chains.json")))
    trace_path = os.path.join(arguments.out, "shift.txt")
    if not os.path.exists(trace_path):
        raise CheckError("%s is missing: the simulation did not run" % trace_path)
    rows = [line.split() for line in open(trace_path)]
    if not rows or rows[-1] != ["done"]:
        raise CheckError("%s ends early: the simulation did not finish" % trace_path)
    rows = rows[:-1]
    cycles = setup["cycles"]
    width = len(setup["chains"])
    if len(rows) != cycles or any(len(row) != 3 or len(row[1]) != width or len(row[2]) != width for row in rows):
        raise CheckError("%s: expected %d rows of %d chains" % (trace_path, cycles, width))

    failures = 0
    delivered_chains = 0
    print("%s, %s" % (setup["level"], setup["netlist"]))
    print("%-6s %-8s %-9s %-9s %-22s %s" % ("chain", "flops", "stitched", "inverted", "delivered", "result"))
    for chain in setup["chains"]:
        column = width - 1 - chain["port"]
        shifted_in = "".join(row[1][column] for row in rows)
        shifted_out = "".join(row[2][column] for row in rows).lower()
        found = []
        for delay in range(cycles - MARGIN + 1):
            for inverted, source in ((0, shifted_in), (1, inverse(shifted_in))):
                if shifted_out[delay:] == source[:cycles - delay]:
                    found.append((delay, inverted))
        problems = []
        if chain["error"]:
            problems.append(chain["error"])
        if chain["end"] is not None and chain["end"] != chain["port"]:
            problems.append("ends at scan_out[%d]" % chain["end"])
        if chain["flops"] != chain["stitched"]:
            problems.append("%d flops in the netlist, %d stitched" % (chain["flops"], chain["stitched"]))
        if len(found) != 1:
            delivered = "no" if not found else "%d ways" % len(found)
            problems.append("the pattern is not delivered" if not found else "ambiguous delivery")
        else:
            delay, inverted = found[0]
            delivered = "after %d%s" % (delay, ", inverted" if inverted else "")
            if delay != chain["flops"] or inverted != chain["inverted"]:
                problems.append("expected after %d%s" % (chain["flops"], ", inverted" if chain["inverted"] else ""))
        segments = ", ".join(["%d own" % chain["own_flops"]] + ["%s.%d" % (segment["instance"], segment["chain"])
                                                            for segment in chain["segments"]]) if chain["segments"] else ""
        result = "pass" if not problems else "FAIL: " + "; ".join(problems)
        failures += bool(problems)
        delivered_chains += not problems
        print("%-6d %-8d %-9d %-9s %-22s %s%s" % (chain["port"], chain["flops"], chain["stitched"],
                                                 "yes" if chain["inverted"] else "no", delivered, result,
                                                 "  (via %s)" % segments if segments else ""))
    if setup["flops_off_chains"] or setup["flops_on_two_chains"]:
        failures += 1
        print("FAIL: %d scan flops on no chain, %d on two" % (setup["flops_off_chains"], setup["flops_on_two_chains"]))
    total = sum(chain["flops"] for chain in setup["chains"])
    print("%d of %d chains deliver the pattern; %d scan flops on chains, %d in the netlist" %
          (delivered_chains, width, total, setup["scan_flops"]))
    if failures:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


def classify(name):
    for pattern, kind, reason in OUTPUT_RULES:
        if fnmatch.fnmatchcase(name, pattern):
            return kind, reason
    raise CheckError("output %s matches no rule" % name)


def command_reset_setup(arguments):
    require([arguments.netlist or arguments.rtl] + [block.split("=", 1)[1] for block in arguments.block])
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.rtl:
        module = read_header(arguments.rtl, arguments.level, [("LANES", 8)])
    else:
        modules = read_netlist(arguments.netlist)
        if arguments.level not in modules:
            raise CheckError("%s holds no module %s" % (arguments.netlist, arguments.level))
        module = modules[arguments.level]
    outputs = [port for port in module.ports if module.direction[port] == "output"]
    connect = {name: name for name in ("clk", "aclk_phase") + RESETS if name in module.direction}
    resets = [name for name in RESETS if name in connect]
    if "rst_n" not in connect:
        raise CheckError("%s has no rst_n" % arguments.level)
    write_instance(os.path.join(arguments.out, "dut.svh"), module, connect, outputs)
    table = []
    for name in outputs:
        kind, reason = classify(name)
        table.append({"name": name, "kind": kind, "reason": reason})
    # Row n of the log holds the outputs after n rising edges, and the later
    # reset rises after row AXI_RESET or CORE_RESET.
    release = (AXI_RESET if "axi_aresetn" in connect else CORE_RESET) + 1
    with open(os.path.join(arguments.out, "outputs.json"), "w") as out:
        json.dump({"level": arguments.level, "source": arguments.rtl or arguments.netlist, "outputs": table,
                   "resets": resets, "release": release}, out, indent=1)
    with open(os.path.join(arguments.out, "parameters.txt"), "w") as out:
        out.write("PERIOD=%d CORE_RESET=%d AXI_RESET=%d CHECK=%d\n" % (CORE_PERIOD, CORE_RESET, AXI_RESET, CHECK_CYCLES))
    with open(os.path.join(arguments.out, "log.svh"), "w") as out:
        out.write("// Generated by scripts/gatesim.py from the netlist's ports.\n")
        out.write("  task automatic write_outputs();\n")
        out.write("    $fdisplay(log_file, \"%%0d %s\", cycle, %s);\n" %
                  (" ".join(["%b"] * len(outputs)), ", ".join("out_" + name for name in outputs)))
        out.write("  endtask\n")
    checked = [row["name"] for row in table if row["kind"]]
    print("%s: %d outputs, %d checked, resets %s" % (arguments.level, len(outputs), len(checked), ", ".join(resets)))


def command_reset_check(arguments):
    setup = json.load(open(os.path.join(arguments.out, "outputs.json")))
    trace_path = os.path.join(arguments.out, "outputs.txt")
    if not os.path.exists(trace_path):
        raise CheckError("%s is missing: the simulation did not run" % trace_path)
    rows = [line.split() for line in open(trace_path)]
    if not rows or rows[-1] != ["done"]:
        raise CheckError("%s ends early: the simulation did not finish" % trace_path)
    rows = rows[:-1]
    outputs = setup["outputs"]
    last = AXI_RESET + CHECK_CYCLES
    if [int(row[0]) for row in rows] != list(range(last + 1)) or any(len(row) != len(outputs) + 1 for row in rows):
        raise CheckError("%s: expected cycles 0 to %d with %d outputs each" % (trace_path, last, len(outputs)))
    values = [[value.lower() for value in row[1:]] for row in rows]

    # The run must start from unknown state, or it proves nothing.
    unknown_bits = sum(value.count("x") + value.count("z") for value in values[0])
    all_bits = sum(len(value) for value in values[0])
    release = setup["release"]
    failures = 0
    unknown_outputs = 0
    print("%s, %s" % (setup["level"], setup["source"]))
    print("resets %s, checked in cycles %d to %d; %d of %d output bits unknown before the first edge" %
          (", ".join(setup["resets"]), release, last, unknown_bits, all_bits))
    if unknown_bits == 0:
        failures += 1
        print("FAIL: every output is known before the first edge, so the state did not start unknown")
    print("%-22s %-6s %-10s %-8s %s" % ("output", "bits", "known", "result", "kind"))
    for index, output in enumerate(outputs):
        known = [not re.search(r"[xz]", row[index]) for row in values]
        unknown = [cycle for cycle in range(last + 1) if not known[cycle]]
        since = "from %d" % (unknown[-1] + 1 if unknown else 0) if known[last] else "never"
        width = len(values[0][index])
        if not output["kind"]:
            print("%-22s %-6d %-10s %-8s excluded: %s" % (output["name"], width, since, "-", output["reason"]))
            continue
        bad = [cycle for cycle in unknown if cycle >= release]
        if bad:
            unknown_outputs += 1
            print("%-22s %-6d %-10s %-8s %s, X or Z in %d checked cycles, at %d %s" %
                  (output["name"], width, since, "FAIL", output["kind"], len(bad), bad[-1], values[bad[-1]][index]))
        else:
            print("%-22s %-6d %-10s %-8s %s" % (output["name"], width, since, "pass", output["kind"]))
    checked = sum(1 for output in outputs if output["kind"])
    print("%d of %d control outputs known in every checked cycle" % (checked - unknown_outputs, checked))
    if failures or unknown_outputs:
        print("RESET X FAIL")
        return 1
    print("RESET X PASS")
    return 0


# DAMAGED NETLISTS FOR THE BAD-INPUT TESTS
def rewrite_pin(source, instance, pin, net):
    start = re.search(r"(?m)^\s*\S+\s+%s\s+\(" % re.escape(instance), source)
    if not start:
        raise CheckError("instance %s not found in the netlist text" % instance)
    end = source.index(");", start.end())
    body = source[start.end():end]
    changed, count = re.subn(r"\.%s\([^)]*\)" % pin, ".%s(%s)" % (pin, net), body)
    if count != 1:
        raise CheckError("pin %s of %s found %d times" % (pin, instance, count))
    return source[:start.end()] + changed + source[end:]


def command_damage(arguments):
    case = json.load(open(arguments.case))
    cells = read_cell_pins(arguments.kit)
    modules = read_netlist(arguments.netlist)
    if case["level"] not in modules:
        raise CheckError("%s holds no module %s" % (arguments.netlist, case["level"]))
    design = Design(modules[case["level"]], cells, {})
    source = open(arguments.netlist).read()
    if case["damage"] == "cut chain":
        chain = design.trace(case["chain"])
        if chain["error"]:
            raise CheckError("chain %d is already broken: %s" % (case["chain"], chain["error"]))
        victim = chain["visited"][len(chain["visited"]) // 2]
        source = rewrite_pin(source, victim, "SI", "")
        print("chain %d cut at the scan input of %s, flop %d of %d" %
              (case["chain"], victim, len(chain["visited"]) // 2 + 1, chain["flops"]))
    elif case["damage"] == "no reset":
        drivers = {}
        for instance in design.module.instances:
            for pin, direction in design.pin_directions(instance).items():
                if direction == "output" and instance.pins.get(pin, [None])[0]:
                    drivers[instance.pins[pin][0]] = (instance, pin)
        net = case["output"]
        while net in drivers and PASS_THROUGH.match(drivers[net][0].master):
            net = drivers[net][0].pins["A"][0]
        if net not in drivers or not SCAN_FLOP.match(drivers[net][0].master):
            raise CheckError("output %s is not driven by a flop through buffers" % case["output"])
        flop = drivers[net][0]
        # QN fed back to D holds the complement of the state, so the flop
        # keeps whatever it started with whatever the reset does.
        source = rewrite_pin(source, flop.name, "D", flop.pins["QN"][0])
        print("flop %s, which drives %s, fed from its own QN instead of its reset logic" % (flop.name, case["output"]))
    else:
        raise CheckError("unknown damage %s" % case["damage"])
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write(source)


def command_expect(arguments):
    case = json.load(open(arguments.case))
    if not os.path.exists(arguments.report):
        raise CheckError("%s is missing" % arguments.report)
    lines = open(arguments.report).read().splitlines()
    item = str(case["chain"]) if case["damage"] == "cut chain" else case["output"]
    failed = [line for line in lines if re.match(r"\S+\s+\d+\s.*\bFAIL\b", line)]
    names = [line.split()[0] for line in failed]
    if names != [item]:
        raise CheckError("expected a failure of %s alone, the report fails %s" % (item, names or "nothing"))
    if case["expect"] not in failed[0]:
        raise CheckError("%s fails, but the report does not say '%s'" % (item, case["expect"]))
    print("the check rejects %s %s (%s), as it should" % ("chain" if case["damage"] == "cut chain" else "output", item,
                                                           case["damage"]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells")
    cells.add_argument("--kit", required=True)
    cells.add_argument("--out", required=True)

    scan_setup = commands.add_parser("scan-setup")
    scan_setup.add_argument("--netlist", required=True)
    scan_setup.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a partition")
    scan_setup.add_argument("--stitching", action="append", default=[], help="LEVEL=LOG of the stitching stage")
    scan_setup.add_argument("--sdc", required=True, help="shift mode constraints")
    scan_setup.add_argument("--kit", required=True)
    scan_setup.add_argument("--seed", type=int, default=1)
    scan_setup.add_argument("--out", required=True)

    scan_check = commands.add_parser("scan-check")
    scan_check.add_argument("--out", required=True)

    reset_setup = commands.add_parser("reset-setup")
    reset_setup.add_argument("--level", required=True)
    source = reset_setup.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--rtl")
    reset_setup.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a partition")
    reset_setup.add_argument("--out", required=True)

    reset_check = commands.add_parser("reset-check")
    reset_check.add_argument("--out", required=True)

    damage = commands.add_parser("damage")
    damage.add_argument("--case", required=True)
    damage.add_argument("--netlist", required=True)
    damage.add_argument("--kit", required=True)
    damage.add_argument("--out", required=True)

    expect = commands.add_parser("expect")
    expect.add_argument("--case", required=True)
    expect.add_argument("--report", required=True)

    arguments = parser.parse_args()
    handlers = {"expect": command_expect, "cells": command_cells, "scan-setup": command_scan_setup, "scan-check": command_scan_check,
                "reset-setup": command_reset_setup, "reset-check": command_reset_check, "damage": command_damage}
    try:
        return handlers[arguments.command](arguments) or 0
    except CheckError as error:
        print("%s: %s" % (arguments.command, error), file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
