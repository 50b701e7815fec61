#!/usr/bin/env python3
import argparse
import json
import re
import sys

SHIFT_PERIOD_NS = 40.0
EXTRA_BITS = 64
SCAN_FLOP = re.compile(r"^sg13g2_sdfr")
LOCKUP_LATCH = re.compile(r"^sg13g2_dll")

PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w$]*)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
BIT = re.compile(r"^([A-Za-z_]\w*)(?:\[(\d+)\])?$")


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


# NETLIST READING
def read_netlist(path, modules):
    current = None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                name = re.match(r"module\s+([A-Za-z_][\w$]*)", line.strip()).group(1)
                current = modules.setdefault(name, {"ports": {}, "cells": {}})
                continue
            if words[0] == "endmodule":
                current = None
                continue
            if current is None:
                continue
            port = PORT.match(line)
            if port:
                direction, msb, lsb, name = port.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else None
                current["ports"][name] = (direction, width, int(lsb) if lsb is not None else 0)
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in ("module", "assign", "wire", "input", "output"):
                cell = instance.group(1)
                current["cells"][cell] = current["cells"].get(cell, 0) + 1


def count_cells(modules, name, pattern, seen=()):
    if name not in modules or name in seen:
        return 0
    total = 0
    for cell, count in modules[name]["cells"].items():
        if pattern.match(cell):
            total += count
        elif cell in modules:
            total += count * count_cells(modules, cell, pattern, seen + (name,))
    return total


# CHAIN LIST
def read_chains(path, ports):
    chains = []
    with open(path) as chain_list:
        for number, line in enumerate(chain_list, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[4].isdigit():
                fail(f"{path}:{number}: cannot parse '{text}'")
            index, scan_in, scan_out, clock, flops = fields
            for name, direction in ((scan_in, "input"), (scan_out, "output"), (clock, "input")):
                bit = BIT.match(name)
                port = ports.get(bit.group(1)) if bit else None
                if port is None or port[0] != direction or \
                        (bit.group(2) is None) != (port[1] is None) or \
                        (bit.group(2) is not None and not port[2] <= int(bit.group(2)) < port[2] + port[1]):
                    fail(f"{path}:{number}: {name} is no {direction} port of the level")
            if int(flops) == 0:
                fail(f"{path}:{number}: chain {index} has no flops")
            chains.append({"index": int(index), "in": scan_in, "out": scan_out,
                           "clock": clock, "flops": int(flops)})
    if not chains:
        fail(f"{path} lists no chain")
    chains.sort(key=lambda chain: chain["index"])
    for key in ("index", "in", "out"):
        values = [chain[key] for chain in chains]
        if len(set(values)) != len(values):
            fail(f"{path}: a chain {key} is listed twice")
    return chains


# BENCH
def write_bench(path, level, ports, chains, clocks, resets):
    longest = max(chain["flops"] for chain in chains)
    pattern_bits = longest + EXTRA_BITS
    cycles = pattern_bits + longest + 1
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam integer CHAINS  = {len(chains)};",
        f"  localparam integer PATTERN = {pattern_bits};",
        f"  localparam integer CYCLES  = {cycles};",
        f"  localparam integer LONGEST = {longest};",
        "",
        "  reg shift_clk = 1'b0;",
        "  reg [CHAINS-1:0] chain_in = {CHAINS{1'b0}};",
        "  wire [CHAINS-1:0] chain_out;",
        "  integer flops [0:CHAINS-1];",
        "  reg [8*16:1] label [0:CHAINS-1];",
        "  reg [CYCLES-1:0] sent [0:CHAINS-1];",
        "  reg [CYCLES-1:0] seen [0:CHAINS-1];",
        "  reg [CYCLES-1:0] seen_unknown [0:CHAINS-1];",
        "",
        "  // CHAINS",
    ]
    for chain_number, chain in enumerate(chains):
        lines.append(f"  initial flops[{chain_number}] = {chain['flops']};")
        lines.append(f"  initial label[{chain_number}] = \"chain {chain['index']}\";")
    lines.append("")

    connections = []
    for name, (direction, width, lsb) in ports.items():
        if direction != "input":
            continue
        if name in clocks:
            value = "shift_clk"
        elif name in resets:
            value = "1'b1" if resets[name] == "low" else "1'b0"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            bits = width or 1
            driven = {}
            for chain_number, chain in enumerate(chains):
                bit = BIT.match(chain["in"])
                if bit.group(1) == name:
                    driven[int(bit.group(2) or lsb)] = f"chain_in[{chain_number}]"
            if driven:
                value = "{" + ", ".join(driven.get(bit, "1'b0")
                                        for bit in range(lsb + bits - 1, lsb - 1, -1)) + "}"
            else:
                value = f"{bits}'d0"
        connections.append(f"    .{name} ({value})")
    for name, (direction, width, lsb) in ports.items():
        if direction == "output":
            connections.append(f"    .{name} ()")
    lines.append("  // DESIGN")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    for chain_number, chain in enumerate(chains):
        lines.append(f"  assign chain_out[{chain_number}] = dut.{chain['out']};")

    lines += [
        "",
        "  // SHIFT",
        "  // Each chain has its own LFSR seed, so that two swapped chains of one length still differ.",
        "  // Inputs move and outputs are sampled on the falling edge, half a period from capture.",
        "  reg [31:0] lfsr [0:CHAINS-1];",
        "  integer cycle;",
        "  integer chain;",
        "",
        "  initial begin",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1)",
        "      lfsr[chain] = 32'hACE1_2468 ^ (chain * 32'h9E37_79B9) | 32'd1;",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        seen[chain][cycle] = chain_out[chain] === 1'b1;",
        "        seen_unknown[chain][cycle] = chain_out[chain] !== 1'b0 && chain_out[chain] !== 1'b1;",
        "        lfsr[chain] = {lfsr[chain][30:0],",
        "                       lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};",
        "        sent[chain][cycle] = lfsr[chain][0];",
        "        chain_in[chain] = lfsr[chain][0];",
        "      end",
        f"      #{SHIFT_PERIOD_NS / 2:.1f} shift_clk = 1'b1;",
        f"      #{SHIFT_PERIOD_NS / 2:.1f} shift_clk = 1'b0;",
        "    end",
        "    check;",
        "    $finish;",
        "  end",
        "",
        "  // CHECK",
        "  // A failing chain is matched against every chain's pattern at every delay, to tell a length",
        "  // error or a crossed connection from a cut one.",
        "  integer errors;",
        "  integer unknown;",
        "  integer failed;",
        "  integer other;",
        "  integer delay;",
        "  integer found_chain;",
        "  integer found_delay;",
        "  integer bit_index;",
        "  reg     same;",
        "",
        "  task check;",
        "    begin",
        "      failed = 0;",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        errors = 0;",
        "        unknown = 0;",
        "        for (bit_index = 0; bit_index < PATTERN; bit_index = bit_index + 1)",
        "          if (seen_unknown[chain][bit_index + flops[chain]])",
        "            unknown = unknown + 1;",
        "          else if (seen[chain][bit_index + flops[chain]] !== sent[chain][bit_index])",
        "            errors = errors + 1;",
        "        found_chain = -1;",
        "        found_delay = -1;",
        "        if (errors + unknown > 0) begin",
        "          failed = failed + 1;",
        "          for (other = 0; other < CHAINS; other = other + 1)",
        "            for (delay = 0; delay + PATTERN / 2 <= CYCLES; delay = delay + 1)",
        "              if (found_chain < 0) begin",
        "                same = 1'b1;",
        "                for (bit_index = 0; bit_index < PATTERN / 2 && same; bit_index = bit_index + 1)",
        "                  if (seen_unknown[chain][bit_index + delay] ||",
        "                      seen[chain][bit_index + delay] !== sent[other][bit_index])",
        "                    same = 1'b0;",
        "                if (same) begin",
        "                  found_chain = other;",
        "                  found_delay = delay;",
        "                end",
        "              end",
        "        end",
        "        if (errors + unknown == 0)",
        "          $display(\"scan_shift: %0s %0d flops, %0d bits back\", label[chain], flops[chain],",
        "                   PATTERN);",
        "        else if (found_chain >= 0)",
        "          $display(\"scan_shift: %0s %0d flops, FAIL: gives the pattern of %0s after %0d cycles\",",
        "                   label[chain], flops[chain], label[found_chain], found_delay);",
        "        else",
        "          $display(\"scan_shift: %0s %0d flops, FAIL: %0d wrong and %0d unknown bits of %0d\",",
        "                   label[chain], flops[chain], errors, unknown, PATTERN);",
        "      end",
        "      $display(\"scan_shift: %0d of %0d chains failed\", failed, CHAINS);",
        "    end",
        "  endtask",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        read_netlist(path, modules)
    for path in args.models:
        with open(path) as models:
            for line in models:
                match = re.match(r"\s*module\s+([A-Za-z_]\w*)", line)
                if match:
                    modules.setdefault(match.group(1), {"ports": {}, "cells": {}})
    if args.level not in modules or not modules[args.level]["ports"]:
        fail(f"no module {args.level} in {' '.join(args.netlists)}")
    ports = modules[args.level]["ports"]

    # Cells without a model are SRAM macros, taken from the kit in their functional form.
    kit_files = []
    for name in sorted(modules):
        for cell in modules[name]["cells"]:
            if cell in modules:
                continue
            path = f"{args.kit_models}/{cell}.v"
            try:
                open(path).close()
            except OSError:
                fail(f"no model for cell {cell}")
            if path not in kit_files:
                kit_files.append(path)

    with open(args.design) as design:
        config = json.load(design)
    clocks = {clock["port"] for clock in config["clocks"]}
    resets = {reset["port"]: reset["active"] for reset in [config["reset"]] + config.get("more_resets", [])}
    for name in clocks | set(resets):
        if name not in ports:
            fail(f"{name} from {args.design} is no port of {args.level}")

    chains = read_chains(args.chains, ports)
    cycles = write_bench(args.bench, args.level, ports, chains, clocks, resets)

    # SCAN FLOP COUNT
    flops = count_cells(modules, args.level, SCAN_FLOP)
    latches = count_cells(modules, args.level, LOCKUP_LATCH)
    on_chains = sum(chain["flops"] for chain in chains)
    print(f"scan_shift: {len(chains)} chains, {on_chains} flops on chains, {flops} scan flops and "
          f"{latches} lockup latches in the netlist, {cycles} shift cycles")
    for path in kit_files:
        print(f"model {path}")
    if flops != on_chains:
        print(f"scan_shift: FLOP COUNT {flops} scan flops in the netlist and {on_chains} on chains")


if __name__ == "__main__":
    main()
