#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths traced through a netlist
# ============================================================================

import argparse
import re
import sys

PASS_CELLS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERT_CELLS = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOPS = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        parts = [part.strip() for part in text[1:-1].split(",")]
        return [net_name(part) for part in parts]
    return [net_name(text)]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.loads = {}
        self.spans = {}
        self.assigns = {}
        self.ports = {}

    def add_load(self, net, instance, pin, bit):
        self.loads.setdefault(net, []).append((instance, pin, bit))


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for match in re.finditer(r"[^;]*;", text):
        statement = match.group(0)
        body = statement.strip()
        head = re.match(r"(module|endmodule)\s*([\w\\$]*)", body)
        if head and head.group(1) == "module":
            module = Module(head.group(2))
            modules[module.name] = module
            body = body[body.index(")") + 1:].strip()
            if not body:
                continue
        if body.startswith("endmodule"):
            module = None
            body = body[len("endmodule"):].strip()
            head = re.match(r"module\s+([\w\\$]+)", body)
            if head:
                module = Module(head.group(1))
                modules[module.name] = module
            continue
        if module is None:
            continue
        declared = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body)
        if declared:
            module.ports[declared.group(5).strip()] = declared.group(1)
            continue
        assigned = re.match(r"assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.S)
        if assigned:
            target = net_name(assigned.group(1))
            source = net_name(assigned.group(2))
            module.assigns.setdefault(source, []).append(target)
            continue
        cell = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*;", body, re.S)
        if not cell or cell.group(1) in ("wire", "reg", "supply0", "supply1"):
            continue
        master = cell.group(1)
        instance = net_name(cell.group(2))
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\{[^}]*\})|(?:\\\S+\s*)|(?:[^()]*))\)", cell.group(3)):
            pins[pin.group(1)] = split_connection(pin.group(2))
        module.instances[instance] = (master, pins)
        module.spans[instance] = (match.start(), match.end())
        for pin, nets in pins.items():
            width = len(nets)
            for index, net in enumerate(nets):
                module.add_load(net, instance, pin, width - 1 - index)
    return modules, text


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
def scan_ends(module, net, blocks):
    ends = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.match(r"^scan_out\[\d+\]$", current):
            ends.append(("port", current, inverted))
        for target in module.assigns.get(current, []):
            pending.append((target, inverted))
        for instance, pin, bit in module.loads.get(current, []):
            master, pins = module.instances[instance]
            if SCAN_FLOPS.match(master) and pin == "SI":
                ends.append(("flop", instance, inverted))
            elif master in blocks and pin == "scan_in":
                ends.append(("block", (instance, bit), inverted))
            elif PASS_CELLS.match(master) and pin == "A":
                pending.append((pins["Y"][0], inverted))
            elif INVERT_CELLS.match(master) and pin == "A":
                pending.append((pins["Y"][0], inverted ^ 1))
    return ends


def pin_net(pins, pin, bit):
    nets = pins[pin]
    return nets[len(nets) - 1 - bit]


def trace_chain(module, head, blocks):
    length = 0
    own = 0
    inverted = 0
    members = []
    net = head
    while True:
        ends = scan_ends(module, net, blocks)
        if len(ends) != 1:
            names = ", ".join(str(end[1]) for end in ends) or "nothing"
            raise SystemExit(f"scan_chains: {module.name} net {net} after {length} flops reaches {names}")
        kind, where, flip = ends[0]
        inverted ^= flip
        if kind == "port":
            return {"out": where, "length": length, "own": own, "invert": inverted, "members": members}
        if kind == "flop":
            if where in members:
                raise SystemExit(f"scan_chains: {module.name} loops at {where}")
            members.append(where)
            length += 1
            own += 1
            inverted ^= 1
            net = module.instances[where][1]["QN"][0]
            continue
        instance, bit = where
        master, pins = module.instances[instance]
        inner = blocks[master][bit]
        length += inner["length"]
        inverted ^= inner["invert"]
        members.append(f"{instance}/scan_in[{bit}]")
        net = pin_net(pins, "scan_out", bit)


def trace_module(module, blocks):
    chains = {}
    heads = sorted({net for net in module.loads if re.match(r"^scan_in\[\d+\]$", net)} |
                   {net for net in module.assigns if re.match(r"^scan_in\[\d+\]$", net)},
                   key=lambda name: int(name[8:-1]))
    for head in heads:
        chain = trace_chain(module, head, blocks)
        index = int(head[8:-1])
        if chain["out"] != f"scan_out[{index}]":
            raise SystemExit(f"scan_chains: {module.name} {head} ends at {chain['out']}")
        chains[index] = chain
    return chains


# ----------------------------------------------------------------------------
# Flow report
# ----------------------------------------------------------------------------
def read_report(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[0] == "chain":
                tail = re.match(r"scan_out\[(\d+)\]", words[2])
                counts[int(tail.group(1))] = int(words[4])
    return counts


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def command_trace(arguments):
    blocks = {}
    for block_path in arguments.block:
        modules, _ = read_netlist(block_path)
        for name, module in modules.items():
            blocks[name] = trace_module(module, {})
            print(f"block {name}: {len(blocks[name])} chains from {block_path}")
    modules, _ = read_netlist(arguments.netlist)
    module = modules[arguments.top]
    chains = trace_module(module, blocks)
    if not chains:
        raise SystemExit(f"scan_chains: no chain found in {arguments.netlist}")

    status = 0
    report = read_report(arguments.report) if arguments.report else {}
    for index, count in sorted(report.items()):
        if index not in chains:
            print(f"scan_chains: chain {index} of the report is missing in the netlist")
            status = 1
        elif chains[index]["own"] != count:
            print(f"scan_chains: chain {index} has {chains[index]['own']} flops, the report {count}")
            status = 1

    count = max(chains) + 1
    if sorted(chains) != list(range(count)):
        raise SystemExit(f"scan_chains: chains {sorted(chains)} are not numbered 0 to {count - 1}")
    lengths = ", ".join(str(chains[index]["length"]) for index in range(count))
    inverts = ", ".join(str(chains[index]["invert"]) for index in range(count))
    with open(arguments.out, "w") as handle:
        handle.write(f"// {arguments.top} chains traced in {arguments.netlist}\n")
        handle.write(f"localparam int CHAIN_COUNT = {count};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{{{inverts}}};\n")
    for index in range(count):
        chain = chains[index]
        print(f"chain {index:2d}  length {chain['length']:5d}  own flops {chain['own']:5d}  "
              f"inverting {chain['invert']}")
    return status


def command_cut(arguments):
    modules, text = read_netlist(arguments.netlist)
    module = modules[arguments.top]
    chain = trace_chain(module, f"scan_in[{arguments.chain}]", {})
    flops = [member for member in chain["members"] if member in module.instances]
    victim = flops[arguments.position]
    start, end = module.spans[victim]
    statement = text[start:end]
    cut = re.sub(r"\.SI\((\\\S+\s*|[^()]*)\)", ".SI(1'b0)", statement, count=1)
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + cut + text[end:])
    print(f"scan_chains: SI of {victim} (flop {arguments.position} of chain {arguments.chain}) tied low in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("--top", required=True)
    trace.add_argument("--block", action="append", default=[])
    trace.add_argument("--report")
    trace.add_argument("--out", required=True)

    cut = commands.add_parser("cut")
    cut.add_argument("netlist")
    cut.add_argument("--top", required=True)
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--position", type=int, required=True)
    cut.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    return command_cut(arguments)


if __name__ == "__main__":
    sys.exit(main())
