#!/usr/bin/env python3
# ============================================================================
# check_scan_in_loads.py
# The premise of the scan inputs' functional false path, on final netlists
# ============================================================================
"""Show that every load of the top's scan inputs is a scan data pin.

The top's functional and MBIST constraints declare the setup paths from
scan_in[0] to scan_in[18] false, on the premise that those ports reach only
the scan data pins (SCD) of scan flops whose scan enable (SCE) is driven
from the port scan_en, which both modes hold at 0. This script checks that
premise on the final netlists of both levels: from each port it follows the
nets through buffers and inverters; a load on a partition instance's scan
input is followed into the partition's netlist from its own port. Every
load must be an SCD pin whose flop's SCE net is driven, through buffers and
inverters only, by the level's scan_en port (for a partition, its scan_en
pin must in turn be driven so from the top's port). Antenna diodes are no
load. Anything else fails the check.

Usage: check_scan_in_loads.py --top TOP.v --part PART.v [--chains 0-18]
"""

import argparse
import re
import sys

PASS_MASTERS = re.compile(r"^(assign|sg13g2_(buf|inv|dlygate4sd\d|dlygate)_?\d*)$")
DIODE_MASTERS = re.compile(r"^sg13g2_antenna")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PART_MASTER = "pol_part"


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
    return pattern.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> direction
        self.widths = {}      # name -> (msb, lsb)
        self.instances = []   # (master, name, {pin bit: net bit})


def bit_names(name, widths):
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse_expression(tokens, i, widths):
    """Parse one connection expression; return (list of bit nets, next index)."""
    if tokens[i] == "{":
        bits = []
        i += 1
        while tokens[i] != "}":
            if tokens[i] == ",":
                i += 1
                continue
            part, i = parse_expression(tokens, i, widths)
            bits.extend(part)
        return bits, i + 1
    name = tokens[i]
    if name.startswith("\\"):
        name = name[1:]
    i += 1
    if i < len(tokens) and tokens[i] == "[":
        index = tokens[i + 1]
        if tokens[i + 2] == ":":
            msb, lsb = int(index), int(tokens[i + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{k}]" for k in range(msb, lsb + step, step)], i + 5
        return [f"{name}[{index}]"], i + 3
    if re.match(r"\d+'", name):
        width = int(name.split("'")[0])
        return [f"const:{name}"] * width, i
    return bit_names(name, widths), i


def parse_netlist(path):
    tokens = tokens_of(open(path).read())
    modules = {}
    i = 0
    while i < len(tokens):
        if tokens[i] != "module":
            i += 1
            continue
        module = Module(tokens[i + 1])
        modules[module.name] = module
        while tokens[i] != ";":
            i += 1
        i += 1
        while tokens[i] != "endmodule":
            word = tokens[i]
            if word in ("input", "output", "inout", "wire"):
                i += 1
                rng = None
                if tokens[i] == "[":
                    rng = (int(tokens[i + 1]), int(tokens[i + 3]))
                    i += 5
                while tokens[i] != ";":
                    if tokens[i] != ",":
                        name = tokens[i][1:] if tokens[i].startswith("\\") else tokens[i]
                        if rng:
                            module.widths[name] = rng
                        if word != "wire":
                            module.ports[name] = word
                    i += 1
                i += 1
                continue
            if word == "assign":
                # A continuous assignment joins two nets, as a buffer would
                lhs, i = parse_expression(tokens, i + 1, module.widths)
                if tokens[i] != "=":
                    raise SystemExit(f"error: {path}: an assignment to {lhs[0]} is not read")
                rhs, i = parse_expression(tokens, i + 1, module.widths)
                if tokens[i] != ";" or len(lhs) != len(rhs):
                    raise SystemExit(f"error: {path}: an assignment to {lhs[0]} is not read")
                for k, (left, right) in enumerate(zip(lhs, rhs)):
                    module.instances.append(("assign", f"assign:{left}", {"A": right, "X": left}))
                i += 1
                continue
            # An instance: master name ( .pin(expr), ... );
            master = word
            name = tokens[i + 1]
            name = name[1:] if name.startswith("\\") else name
            i += 2
            if tokens[i] != "(":
                raise SystemExit(f"error: {path}: cannot parse the statement at '{master} {name}'")
            i += 1
            pins = {}
            while tokens[i] != ")":
                if tokens[i] == ",":
                    i += 1
                    continue
                if tokens[i] != ".":
                    raise SystemExit(f"error: {path}: instance {name}: positional connections are not read")
                pin = tokens[i + 1]
                i += 3  # . pin (
                if tokens[i] == ")":
                    i += 1
                    continue
                bits, i = parse_expression(tokens, i, module.widths)
                if tokens[i] != ")":
                    raise SystemExit(f"error: {path}: instance {name}, pin {pin}: unread connection")
                i += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for k, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - k}]"] = bit
            i += 1
            if tokens[i] != ";":
                raise SystemExit(f"error: {path}: instance {name}: no ';' after its connections")
            i += 1
            module.instances.append((master, name, pins))
        i += 1
    return modules


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}


class Level:
    def __init__(self, module):
        self.module = module
        self.loads = {}
        self.driver = {}
        for master, name, pins in module.instances:
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if master == PART_MASTER:
                    is_output = base in PART_OUTPUTS
                else:
                    is_output = base in OUTPUT_PINS
                if is_output:
                    self.driver[net] = (master, name, pin, pins)
                else:
                    self.loads.setdefault(net, []).append((master, name, pin, pins))

    def source_of(self, net):
        """Follow a net back through buffers and inverters to a port or a cell."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net.split("[")[0] in self.module.ports and net not in self.driver:
                return ("port", net)
            if net not in self.driver:
                return ("undriven", net)
            master, name, pin, pins = self.driver[net]
            if PASS_MASTERS.match(master):
                net = pins.get("A")
                if net is None:
                    return ("cell", f"{name} ({master}) without an input A")
                continue
            return ("cell", f"{name}/{pin} ({master})")
        return ("loop", net)

    def terminal_loads(self, net):
        """Loads reached from a net through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                master, name, pin, pins = load
                if DIODE_MASTERS.match(master):
                    continue
                if PASS_MASTERS.match(master):
                    out = pins.get("X", pins.get("Y"))
                    if out is None:
                        found.append(("bad", f"{name} ({master}) has no output"))
                    else:
                        pending.append(out)
                    continue
                found.append(load)
            if net.split("[")[0] in self.module.ports and self.module.ports[net.split("[")[0]] == "output":
                found.append(("port", net, None, None))
        return found


PART_OUTPUTS = set()


def check_port(level, port, scan_en, part_level, label, failures, counts):
    for load in level.terminal_loads(port):
        if load[0] == "bad":
            failures.append(f"{label}: {load[1]}")
            continue
        master, name, pin, pins = load
        if master == "port":
            failures.append(f"{label}: reaches the output port {name}")
            continue
        if SCAN_FLOP.match(master) and pin == "SCD":
            kind, where = level.source_of(pins.get("SCE", "unconnected"))
            if kind == "port" and where == scan_en:
                counts["flops"] += 1
            else:
                failures.append(f"{label}: {name}/SCD, whose SCE comes from {kind} {where}")
            continue
        if master == PART_MASTER and pin.startswith("scan_in[") and part_level is not None:
            kind, where = level.source_of(pins.get("scan_en", "unconnected"))
            if kind != "port" or where != scan_en:
                failures.append(f"{label}: {name}/scan_en comes from {kind} {where}")
                continue
            counts["partition pins"] += 1
            check_port(part_level, pin, "scan_en", None, f"{label} > {name}/{pin}", failures, counts)
            continue
        failures.append(f"{label}: {name}/{pin} ({master}) is no scan data pin")


def chains_of(text):
    chains = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            chains.extend(range(int(low), int(high) + 1))
        else:
            chains.append(int(part))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--top-module", default="nith_pol")
    parser.add_argument("--part-module", default="pol_part")
    parser.add_argument("--chains", default="0-18")
    args = parser.parse_args()

    part_modules = parse_netlist(args.part)
    top_modules = parse_netlist(args.top)
    for modules, name, path in ((part_modules, args.part_module, args.part), (top_modules, args.top_module, args.top)):
        if name not in modules:
            print(f"error: {path} has no module {name}", file=sys.stderr)
            return 1
    part = part_modules[args.part_module]
    PART_OUTPUTS.update(name for name, direction in part.ports.items() if direction == "output")
    part_level = Level(part)
    top_level = Level(top_modules[args.top_module])
    if "scan_en" not in top_level.module.ports or "scan_en" not in part.ports:
        print("error: a level has no scan_en port", file=sys.stderr)
        return 1

    failures = []
    total = {"flops": 0, "partition pins": 0}
    for chain in chains_of(args.chains):
        port = f"scan_in[{chain}]"
        if port.split("[")[0] not in top_level.module.ports:
            failures.append(f"{port}: no such port")
            continue
        counts = {"flops": 0, "partition pins": 0}
        check_port(top_level, port, "scan_en", part_level, port, failures, counts)
        if counts["flops"] == 0:
            failures.append(f"{port}: reaches no scan flop")
        print(f"{port}: {counts['flops']} scan data pins, {counts['partition pins']} partition scan inputs")
        for key in total:
            total[key] += counts[key]

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_scan_in_loads: FAIL ({len(failures)} loads outside the premise)")
        return 1
    print(f"check_scan_in_loads: PASS ({total['flops']} scan data pins with SCE from scan_en, "
          f"{total['partition pins']} through partition scan inputs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
