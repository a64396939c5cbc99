#!/usr/bin/env python3
# Scan shift simulation helper

import argparse
import json
import random
import re
import sys
from pathlib import Path

MARGIN = 256
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
PORT = re.compile(r"^(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
TILE_MODULE = "ymir_tile"
TILE_INSTANCE = re.compile(r"tiles\[(\d+)\]")


def fail(message):
    print(f"scan-shift: FAIL, {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"scan-shift: {message}", flush=True)


class Netlist:
    """Flat gate-level module as written by OpenROAD."""

    def __init__(self, path, directions):
        self.path = Path(path)
        self.ports = {}
        self.instances = {}
        self.parent = {}
        self.drivers = {}
        text = self.path.read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, expected one flat module")
        self.name = modules[0]
        for statement in text.split(";"):
            self.statement(statement.strip())
        self.connect(directions)

    def statement(self, statement):
        if not statement or statement.startswith(("module", "endmodule", "wire", "reg")):
            return
        port = PORT.match(statement)
        if port:
            direction, _, msb, lsb, names = port.groups()
            for name in names.split(","):
                self.ports[name.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            return
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            self.union(self.net(tokens(left)), self.net(tokens(right)))
            return
        words = tokens(statement)
        if len(words) < 3 or words[2] != "(":
            fail(f"cannot read statement in {self.path}: {statement[:120]}")
        master, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(words) and words[position] == ".":
            pin = words[position + 1]
            if words[position + 2] != "(":
                fail(f"cannot read pin {pin} of {name}")
            depth = 1
            end = position + 3
            while depth:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                end += 1
            pins[pin] = self.bits(words[position + 3:end - 1])
            position = end
            if words[position] == ",":
                position += 1
        self.instances[name] = (master, pins)

    def net(self, words):
        bits = self.bits(words)
        if len(bits) != 1:
            fail(f"expected one bit in {' '.join(words)}")
        return bits[0]

    def bits(self, words):
        """Bits of a connection, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            result = []
            group = []
            for word in words[1:-1]:
                if word == ",":
                    result += self.bits(group)
                    group = []
                else:
                    group.append(word)
            return result + self.bits(group)
        name = words[0]
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 1 and name in self.ports and self.ports[name][1] is not None:
            _, msb, lsb = self.ports[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if len(words) != 1:
            fail(f"cannot read net {' '.join(words)}")
        return [name]

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second

    def connect(self, directions):
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                fail(f"no model for cell {master} ({name})")
            for pin, bits in pins.items():
                width = len(bits)
                for offset, bit in enumerate(bits):
                    if bit[0].isdigit():
                        continue
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    net = self.root(bit)
                    if directions[master].get(pin) == "output":
                        if net in self.drivers:
                            fail(f"net {bit} has two drivers, {self.drivers[net][0]} and {name}")
                        self.drivers[net] = (name, pin_bit)

    def pin_net(self, instance, pin_bit):
        master, pins = self.instances[instance]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit)
        if pin_bit in pins:
            return self.root(pins[pin_bit][0])
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return self.root(bits[len(bits) - 1 - int(match.group(2))])
        return None

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    return TOKEN.findall(text)


def read_directions(path):
    directions = {}
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    for module, body in re.findall(r"^\s*module\s+(\w+)\s*\(.*?\)\s*;(.*?)endmodule", text, flags=re.M | re.S):
        pins = directions.setdefault(module, {})
        for direction, names in re.findall(r"^\s*(input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]+);", body, flags=re.M):
            for name in names.split(","):
                pins[name.strip()] = direction
    return directions


def trace(netlist, chain, tile_chains):
    """Follow scan_out[chain] back to its scan input, one driver at a time."""
    scan_inputs = {netlist.root(bit): bit for bit in netlist.port_bits("scan_in")}
    net = netlist.root(f"scan_out[{chain}]")
    flops = []
    tiles = []
    inversions = 0
    seen = set()
    while net not in scan_inputs:
        if net in seen:
            return {"error": f"loop at net {net}"}
        seen.add(net)
        if net not in netlist.drivers:
            return {"error": f"net {net} has no driver"}
        instance, pin = netlist.drivers[net]
        master = netlist.instances[instance][0]
        if BUFFER.match(master) and pin == "Y":
            net = netlist.pin_net(instance, "A")
        elif INVERTER.match(master) and pin == "Y":
            inversions += 1
            net = netlist.pin_net(instance, "A")
        elif SCAN_FLOP.match(master) and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = netlist.pin_net(instance, "SI")
        elif master == TILE_MODULE and tile_chains and re.fullmatch(r"scan_out\[\d\]", pin):
            inner = tile_chains[int(pin[9:-1])]
            tiles.append([instance, int(pin[9:-1])])
            flops += [f"{instance}/{flop}" for flop in inner["flops"]]
            inversions += inner["inversions"]
            net = netlist.pin_net(instance, "scan_in" + pin[8:])
        else:
            return {"error": f"net {net} is driven by {master} {instance} pin {pin}, not by a scan path cell"}
        if net is None:
            return {"error": f"{instance} has an open scan input"}
    return {"source": scan_inputs[net], "flops": flops[::-1], "inversions": inversions, "tiles": tiles[::-1]}


def scan_flop_count(netlist, tile_total):
    count = 0
    for master, _ in netlist.instances.values():
        if SCAN_FLOP.match(master):
            count += 1
        elif master == TILE_MODULE:
            count += tile_total
    return count


def prepare(args):
    directions = read_directions(args.models)
    for path in args.clock_gates:
        directions |= read_directions(path)

    # Trace the tile first, for the top's tile chains
    tile_chains = None
    tile_total = 0
    if args.tile_netlist:
        say(f"reading the tile netlist {args.tile_netlist}")
        tile = Netlist(args.tile_netlist, directions)
        tile_chains = []
        for chain in range(len(tile.port_bits("scan_out"))):
            result = trace(tile, chain, None)
            if "error" in result:
                fail(f"tile chain {chain} is broken in the netlist: {result['error']}")
            tile_chains.append(result)
        tile_total = scan_flop_count(tile, 0)
        directions[TILE_MODULE] = {name: port[0] for name, port in tile.ports.items()}
        say(f"tile chains {', '.join(str(len(c['flops'])) for c in tile_chains)} flops, {tile_total} scan flops in the tile")

    say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist, directions)
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            fail(f"{netlist.name} has no {port} port")
    chains = []
    width = len(netlist.port_bits("scan_out"))
    for chain in range(width):
        result = trace(netlist, chain, tile_chains)
        result["chain"] = chain
        if "error" in result:
            say(f"chain {chain}: broken in the netlist, {result['error']}")
        else:
            hops = "".join(f" through {name.lstrip(chr(92))} chain {inner}" for name, inner in result["tiles"])
            say(f"chain {chain}: {len(result['flops'])} flops from {result['source']}{hops}")
        chains.append(result)

    # Size the run by the longest chain, or by all scan flops if a trace broke
    total = scan_flop_count(netlist, tile_total)
    traced = [len(chain["flops"]) for chain in chains if "error" not in chain]
    longest = total if len(traced) < width else max(traced)
    cycles = longest + MARGIN + 16

    out = Path(args.out)
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    with open(out / "pattern.hex", "w") as handle:
        for cycle in range(cycles):
            value = sum(patterns[chain][cycle] << chain for chain in range(width))
            handle.write(f"{value:0{(width + 3) // 4}x}\n")

    tile_count = sum(1 for master, _ in netlist.instances.values() if master == TILE_MODULE)
    summary = {
        "level": netlist.name, "width": width, "cycles": cycles, "scan_flops": total, "tiles": tile_count,
        "tile_chains": [len(c["flops"]) for c in tile_chains] if tile_chains else None,
        "chains": [{key: value for key, value in chain.items() if key != "flops"} | {"length": len(chain.get("flops", []))}
                   for chain in chains],
    }
    (out / "chains.json").write_text(json.dumps(summary, indent=1))
    with open(out / "chain_flops.txt", "w") as handle:
        for chain in chains:
            for flop in chain.get("flops", []):
                handle.write(f"{chain['chain']} {flop}\n")
    write_bench(netlist, out / "scan_shift_tb.sv", width, cycles)
    say(f"{width} chains, {total} scan flops, {cycles} shift cycles")


def write_bench(netlist, path, width, cycles):
    held = {"scan_en": "shift_enable", "scan_mode": "shift_enable", "core_rst_n": "reset_n", "presetn": "reset_n"}
    clocks = {"core_clk", "pclk"}
    lines = [
        "// Scan shift bench",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"    localparam int CYCLES = {cycles};",
        "",
        "    logic shift_clk = 1'b0;",
        "    logic shift_enable;",
        "    logic reset_n;",
        f"    logic [{width - 1}:0] pattern [0:CYCLES-1];",
        f"    logic [{width - 1}:0] shift_in;",
        f"    wire  [{width - 1}:0] shift_out;",
    ]
    connections = []
    randomized = []
    for name, (direction, msb, lsb) in netlist.ports.items():
        size = 1 if msb is None else abs(msb - lsb) + 1
        if name == "scan_in":
            connections.append(".scan_in(shift_in)")
        elif name == "scan_out":
            connections.append(".scan_out(shift_out)")
        elif name in clocks:
            connections.append(f".{name}(shift_clk)")
        elif name in held:
            connections.append(f".{name}({held[name]})")
        elif direction == "input":
            lines.append(f"    logic [{size - 1}:0] in_{name};")
            connections.append(f".{name}(in_{name})")
            randomized.append((name, size))
        else:
            connections.append(f".{name}()")
    lines += ["", f"    {netlist.name} dut (", ",\n".join(f"        {c}" for c in connections), "    );", ""]
    lines += [
        "    integer observed;",
        "    integer cycle;",
        "",
        "    initial begin",
        "        // Hold the shift mode and keep the resets released",
        "        shift_enable = 1'b1;",
        "        reset_n = 1'b1;",
        "        $readmemh(\"pattern.hex\", pattern);",
        "        observed = $fopen(\"observed.hex\", \"w\");",
        "        if (observed == 0) $fatal(1, \"cannot open observed.hex\");",
        "        for (cycle = 0; cycle < CYCLES; cycle++) begin",
        "            // Drive the next bit of every chain and new functional inputs",
        "            shift_in = pattern[cycle];",
    ]
    for name, size in randomized:
        words = ", ".join(["$urandom"] * ((size + 31) // 32))
        lines.append(f"            in_{name} = {size}'({{{words}}});")
    lines += [
        "",
        "            // Sample the chain ends before the edge",
        "            #2;",
        "            $fwrite(observed, \"%b\\n\", shift_out);",
        "            shift_clk = 1'b1;",
        "            #5;",
        "            shift_clk = 1'b0;",
        "            #3;",
        "            if (cycle % 1000 == 999) $display(\"scan-shift: %0d of %0d cycles\", cycle + 1, CYCLES);",
        "        end",
        "        $fclose(observed);",
        "        $display(\"SHIFT DONE %0d cycles\", CYCLES);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def read_pattern(path, width, cycles):
    rows = [line.strip() for line in Path(path).read_text().split("\n") if line.strip()]
    if len(rows) != cycles:
        fail(f"{path} holds {len(rows)} cycles, expected {cycles}")
    values = [int(row, 16) for row in rows]
    return ["".join(str((value >> chain) & 1) for value in values) for chain in range(width)]


def read_observed(path, width, cycles):
    """Bits seen at each scan_out, with x for an unknown or floating value."""
    rows = [line.strip().lower() for line in Path(path).read_text().split("\n") if line.strip()]
    if len(rows) != cycles:
        fail(f"{path} holds {len(rows)} cycles, expected {cycles}")
    if any(len(row) != width or re.search(r"[^01xz]", row) for row in rows):
        fail(f"{path} is not {width} bits a line")
    rows = [row.replace("z", "x") for row in rows]
    return ["".join(row[width - 1 - chain] for row in rows) for chain in range(width)]


def find_delay(sent, seen):
    """Delays at which seen repeats sent, with the polarity, over at least MARGIN bits."""
    matches = []
    for polarity, expected in ((0, sent), (1, sent.translate(str.maketrans("01", "10")))):
        head = expected[:64]
        start = seen.find(head)
        while start != -1 and len(seen) - start >= MARGIN:
            if seen[start:] == expected[:len(seen) - start]:
                matches.append((start, polarity))
            start = seen.find(head, start + 1)
    return matches


def check(args):
    out = Path(args.out)
    summary = json.loads((out / "chains.json").read_text())
    width, cycles = summary["width"], summary["cycles"]
    sent = read_pattern(out / "pattern.hex", width, cycles)
    seen = read_observed(out / "observed.hex", width, cycles)
    passed = failed = 0
    lengths = 0
    for chain in summary["chains"]:
        index = chain["chain"]
        matches = find_delay(sent[index], seen[index])
        problems = []
        if len(matches) != 1:
            problems.append("scan_out never repeats the pattern" if not matches else f"{len(matches)} delays match")
        unknown = seen[index][-MARGIN:].count("x")
        if unknown:
            problems.append(f"scan_out unknown in {unknown} of the last {MARGIN} cycles")
        if "error" in chain:
            problems.append(f"broken in the netlist ({chain['error']})")
        elif matches:
            delay, polarity = matches[0]
            if delay != chain["length"]:
                problems.append(f"shifts through {delay} stages, but the netlist has {chain['length']} flops")
            if polarity != chain["inversions"] % 2:
                problems.append(f"polarity {'inverted' if polarity else 'true'} against {chain['inversions']} inversions")
            if chain["source"] != f"scan_in[{index}]":
                problems.append(f"starts at {chain['source']}")
        if summary["tile_chains"] and index < summary["tiles"] * len(summary["tile_chains"]):
            per_tile = len(summary["tile_chains"])
            hops = [(TILE_INSTANCE.search(name), inner) for name, inner in chain.get("tiles", [])]
            found = [(int(match.group(1)) if match else None, inner) for match, inner in hops]
            if found != [(index // per_tile, index % per_tile)]:
                problems.append(f"passes tile and chain {found or 'none'}, expected {index // per_tile} and {index % per_tile}")
        if matches:
            lengths += matches[0][0]
            found = f"length {matches[0][0]}, {'inverted' if matches[0][1] else 'true'}"
        else:
            found = "no length"
        if problems:
            failed += 1
            print(f"scan-shift: chain {index}: {found}: FAIL, {'; '.join(problems)}", flush=True)
        else:
            passed += 1
            print(f"scan-shift: chain {index}: {found}: PASS", flush=True)

    # Require every scan flop on a chain
    if lengths != summary["scan_flops"]:
        failed += 1
        print(f"scan-shift: chain lengths add up to {lengths}, but {summary['level']} holds "
              f"{summary['scan_flops']} scan flops: FAIL", flush=True)
    else:
        passed += 1
        print(f"scan-shift: chain lengths add up to the {lengths} scan flops: PASS", flush=True)
    print(f"scan-shift: {summary['level']}: {passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


def models(args):
    directions = read_directions(args.models)
    used = set()
    for path in args.netlists:
        text = Path(path).read_text()
        used |= set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", text, flags=re.M))
    used -= {"module", "input", "output", "wire", "assign", TILE_MODULE}
    lines = ["// Clock gate models", ""]
    for master in sorted(used - set(directions)):
        if not CLOCK_GATE.match(master):
            fail(f"no model for {master}, used in the netlist")
        # Latch ENA or SE while CLK is low, as the kit's precontrol gate does
        lines += [
            f"module {master} (input CLK, input ENA, input SE, output GCLK);",
            "    reg enabled;",
            "    always @(CLK or ENA or SE)",
            "        if (!CLK) enabled = ENA | SE;",
            "    assign GCLK = CLK & enabled;",
            "endmodule",
            "",
        ]
    Path(args.out).write_text("\n".join(lines))
    say(f"{len(used)} cell types used, {len(used - set(directions))} clock gate models written")


def breaking(args):
    text = Path(args.netlist).read_text()
    flops = [line.split(" ", 1)[1] for line in (Path(args.good) / "chain_flops.txt").read_text().split("\n")
             if line.startswith(f"{args.chain} ")]
    if len(flops) < 8:
        fail(f"chain {args.chain} of {args.good} is too short to break")
    victim = flops[len(flops) // 2]
    block = re.search(r"\n\s*SDFH\w*\s+" + re.escape(victim) + r"\s*\((.*?)\);", text, flags=re.S)
    if block is None:
        fail(f"cannot find {victim} in {args.netlist}")
    pins = block.group(1)
    if args.mode == "cut":
        # Feed SI from the flop's own D net, so the chain takes functional data
        source = re.search(r"\.D\(([^()]*)\)", pins).group(1)
    elif args.mode == "tie":
        # Tie SI low, so nothing from ahead of the flop reaches scan_out,
        # whatever drives its D net (in release 1.0 the cut case's D net
        # came from a flop earlier on the same chain, which still shifted)
        source = "1'b0"
    else:
        # Feed SI from two stages back, so one flop drops out of the chain
        previous = flops[len(flops) // 2 - 2]
        before = re.search(r"\n\s*SDFH\w*\s+" + re.escape(previous) + r"\s*\((.*?)\);", text, flags=re.S)
        source = re.search(r"\.QN\(([^()]*)\)", before.group(1)).group(1)
    changed = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({source})", pins, count=1)
    text = text[:block.start(1)] + changed + text[block.end(1):]
    Path(args.out).write_text(text)
    say(f"{args.mode}: SI of {victim} (stage {len(flops) // 2 + 1} of chain {args.chain}) now from {source.strip()}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("models")
    step.add_argument("--models", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("netlists", nargs="+")
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--tile-netlist")
    step.add_argument("--models", required=True)
    step.add_argument("--clock-gates", nargs="*", default=[])
    step.add_argument("--out", required=True)
    step.add_argument("--seed", type=int, default=1)
    step = commands.add_parser("check")
    step.add_argument("--out", required=True)
    step = commands.add_parser("break")
    step.add_argument("--netlist", required=True)
    step.add_argument("--good", required=True)
    step.add_argument("--chain", type=int, default=0)
    step.add_argument("--mode", choices=("cut", "tie", "skip"), required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    {"models": models, "prepare": prepare, "check": check, "break": breaking}[args.command](args)


if __name__ == "__main__":
    main()
