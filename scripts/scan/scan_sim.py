#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import subprocess
import sys
from pathlib import Path

KIT_LIB = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
CLOCKS = ["core_clk", "apb_pclk"]
RESETS = ["core_rst_n", "apb_presetn"]
SHIFT_MARGIN = 256
WINDOW = 64


def fail(message):
    print(f"scan-sim: FAIL: {message}")
    sys.exit(1)


def run(command, log):
    print(f"scan-sim: run {Path(command[0]).name}, log {log}")
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# EXPECTED CHAINS
# A chain list holds a line 'chain N scan_in scan_out LENGTH' and then its
# flops from scan_in to scan_out, under their database names.
def chains_from_list(path, orders=None):
    chains = {}
    chain = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) == 5 and fields[0] == "chain":
            chain = int(fields[1])
            chains[chain] = int(fields[4])
            if orders is not None:
                orders[chain] = []
        elif chain is None or len(fields) != 1:
            fail(f"unexpected line '{line}' in {path}")
        elif orders is not None:
            orders[chain].append((fields[0].replace("\\", ""),))
    if not chains:
        fail(f"no chain lines in {path}")
    if orders is not None:
        for chain, length in chains.items():
            if len(orders[chain]) != length:
                fail(f"chain {chain} in {path} lists {len(orders[chain])} flops, its header {length}")
    return chains


def chains_from_log(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = re.search(r"scan: chain (\d+) on \S+, (\d+) flops", line)
        if match:
            chains[int(match.group(1))] = int(match.group(2))
    if not chains:
        fail(f"no chain lines in {path}")
    return chains


# Orders are lists of hierarchical flop names, by chain. The partitions'
# chains come first in the top, four a copy, in the copies' netlist order.
def expected_chains(args, copies):
    chains = {}
    orders = {}
    for path in args.chains:
        chains.update(chains_from_list(path, orders))
    for path in args.chains_log:
        chains.update(chains_from_log(path))
    if args.partition_chains:
        per_partition_orders = {}
        per_partition = chains_from_list(args.partition_chains, per_partition_orders)
        if len(copies) != args.partitions:
            fail(f"{len(copies)} copies of the partition in the netlist, {args.partitions} expected")
        width = len(per_partition)
        for k, copy in enumerate(copies):
            for j, length in per_partition.items():
                chains[width * k + j] = length
                orders[width * k + j] = [(copy, *flop) for flop in per_partition_orders[j]]
    if not chains:
        fail("no expected chains given")
    return chains, orders


# CELL MODELS
# read_liberty leaves out cells described by a statetable, which are the
# clock gates, so those get a latch model of their own.
def clock_gate_model(name):
    return f"""module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def write_cell_models(work):
    libraries = []
    for family in FAMILIES:
        for flavour in FLAVOURS:
            found = sorted(KIT_LIB.glob(f"asap7sc7p5t_{family}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                fail(f"no {family} {flavour} SS Liberty in {KIT_LIB}")
            libraries.append(found[0])

    script = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {lib}" for lib in libraries)
    models = work / "cells.v"
    run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {models}"], work / "cells.log")

    gates = []
    for lib in libraries:
        opener = gzip.open if lib.suffix == ".gz" else open
        with opener(lib, "rt") as text:
            gates += re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", text.read())
    clock_gates = work / "clock_gates.v"
    clock_gates.write_text("".join(clock_gate_model(name) for name in gates))
    return [models, clock_gates]


# Physical-only cells (taps, fill, decap) are written without ports; they get
# empty modules. Any other cell without a model stops the run.
def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+\\?(\S+?)\s*[(;#]", Path(path).read_text(), re.M))
    return names


def empty_cell_models(work, netlists, defined):
    missing = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\((.?)", re.M)
    for path in netlists:
        for cell, first in pattern.findall(Path(path).read_text()):
            if cell in defined or cell in ("module", "input", "output", "wire", "assign"):
                continue
            missing.setdefault(cell, set()).add(first)
    empty = []
    for cell, firsts in sorted(missing.items()):
        if firsts != {")"}:
            fail(f"no model for cell {cell}")
        empty.append(cell)
    path = work / "physical_cells.v"
    path.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in empty))
    print(f"scan-sim: {len(empty)} physical-only cell types get empty models: {' '.join(empty)}")
    return path


# BENCH
def top_ports(netlist, top):
    text = Path(netlist).read_text()
    body = re.search(rf"^module\s+{top}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not body:
        fail(f"module {top} not found in {netlist}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def reference(path):
    return ".".join(f"\\{part} " if re.search(r"[^A-Za-z0-9_]", part) else part for part in path)


def write_bench(work, top, ports, scan_width, cycles, seed, probes, window_start):
    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    connections = []
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
        connections.append(f".{name}({name})")
    # Some bits of $random repeat (bit 9 every 512 draws), which would let a
    # chain of the wrong length pass, so the patterns come from a file.
    generator = random.Random(seed)
    patterns = work / "patterns.txt"
    patterns.write_text("".join(f"{generator.getrandbits(scan_width):0{scan_width}b}\n" for _ in range(cycles)))
    lines.append(f"  reg [{scan_width - 1}:0] pattern;")
    lines.append(f"  reg [{scan_width - 1}:0] patterns [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer trace;")
    lines.append("  integer flops;")
    lines.append(f"  {top} dut ({', '.join(connections)});")

    clocks = [name for name in CLOCKS if name in ports]
    if not clocks:
        fail(f"no clock port among {CLOCKS}")
    lines.append("  initial begin")
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        if name in clocks:
            value = "1'b0"
        elif name in RESETS or name in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "0"
        lines.append(f"    {name} = {value};")
    lines.append("  end")
    lines.append(f"  always #5 begin {' '.join(f'{name} = ~{name};' for name in clocks)} end")

    # Drive and sample at the falling edge, half a period from the shift edge
    lines += [
        "  initial begin",
        f'    $readmemb("{patterns}", patterns);',
        f'    trace = $fopen("{work / "shift_trace.txt"}", "w");',
        f'    flops = $fopen("{work / "flop_trace.txt"}", "w");',
        "    scan_in = 0;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      @(negedge {clocks[0]});",
        "      pattern = patterns[cycle];",
        '      $fwrite(trace, "%b %b\\n", pattern, scan_out);',
        f"      if (cycle >= {window_start} && cycle < {window_start + WINDOW}) begin",
        *(f'        $fwrite(flops, "%b ", {{{", ".join(f"dut.{reference(name)}.QN" for name in group)}}});'
          for group in probes if group),
        '        $fwrite(flops, "\\n");',
        "      end",
        "      scan_in = pattern;",
        "    end",
        "    $fclose(trace);",
        "    $fclose(flops);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    bench = work / "scan_bench.v"
    bench.write_text("\n".join(lines) + "\n")
    return bench


# CHECK
def bit(word, index):
    return word[len(word) - 1 - index]


def measured_length(inputs, outputs, chain, limit):
    for lag in range(1, limit):
        for invert in (0, 1):
            if all(bit(outputs[k + lag], chain) == str(int(bit(inputs[k], chain)) ^ invert)
                   for k in range(len(inputs) - lag)):
                return lag, invert
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="top netlist first, then linked ones")
    parser.add_argument("--model", action="append", default=[], help="behavioural models of macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", default=[], help="chain list written by scan stitching")
    parser.add_argument("--chains-log", action="append", default=[], help="flow log with 'scan: chain' lines")
    parser.add_argument("--partition-chains", help="chain list of a partition, repeated for each copy")
    parser.add_argument("--partitions", type=int, default=0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=20240613)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + args.model:
        if not Path(path).is_file():
            fail(f"missing input {path}")
        print(f"scan-sim: read {path}")

    top_text = Path(args.netlist[0]).read_text()
    copies = []
    if args.partition_chains:
        if len(args.netlist) < 2:
            fail("--partition-chains needs the partition's netlist")
        module = re.search(r"^\s*module\s+\\?(\S+?)\s*[(;#]", Path(args.netlist[1]).read_text(), re.M)
        if not module:
            fail(f"no module in {args.netlist[1]}")
        copies = re.findall(rf"^\s*{re.escape(module.group(1))}\s+\\?(\S+)\s*\(", top_text, re.M)
    chains, orders = expected_chains(args, copies)

    # Every scan flop must sit on some chain
    counts = [1] + [args.partitions] * (len(args.netlist) - 1)
    scan_flops = sum(count * len(re.findall(r"^\s*SDFH\w+\s", Path(path).read_text(), re.M))
                     for path, count in zip(args.netlist, counts))
    print(f"scan-sim: {scan_flops} scan flops in the netlist, {sum(chains.values())} in the chain lists")
    if scan_flops != sum(chains.values()):
        fail("the chain lists do not hold every scan flop")

    ports = top_ports(args.netlist[0], args.top)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(f"{args.top} has no scan_in or scan_out port")
    scan_width = int(re.match(r"\[(\d+):", ports["scan_in"][1]).group(1)) + 1
    if sorted(chains) != list(range(scan_width)):
        fail(f"expected chains {sorted(chains)} do not cover scan_in[{scan_width - 1}:0]")
    longest = max(chains.values())
    cycles = longest + SHIFT_MARGIN
    print(f"scan-sim: {scan_width} chains, longest {longest}, shifting {cycles} cycles")

    # POSITION PROBES
    # A chain whose links are swapped still shifts like a good one, so each
    # flop is watched for a window after the chains are full. The top's own
    # chains are listed by length only, so their flops are probed as a group.
    listed = sorted(orders)
    in_lists = {flop for chain in listed for flop in orders[chain]}
    unlisted = [(name.lstrip("\\"),) for name in re.findall(r"^\s*SDFH\w+\s+(\S+)\s*\(", top_text, re.M)]
    unlisted = [flop for flop in unlisted if flop not in in_lists]
    probes = [orders[chain] for chain in listed] + [unlisted]
    window_start = longest + 8
    print(f"scan-sim: {len(in_lists)} flops in {len(listed)} listed chains, "
          f"{len(unlisted)} in {len(chains) - len(listed)} chains listed by length only")

    models = write_cell_models(work)
    defined = module_names(models + args.model + args.netlist)
    models.append(empty_cell_models(work, args.netlist, defined))
    bench = write_bench(work, args.top, ports, scan_width, cycles, args.seed, probes, window_start)

    simulation = work / "scan_bench.vvp"
    run(["iverilog", "-g2005", "-o", simulation, "-s", "scan_bench", bench, *models, *args.model, *args.netlist],
        work / "iverilog.log")
    run(["vvp", "-n", simulation], work / "vvp.log")

    trace = [line.split() for line in (work / "shift_trace.txt").read_text().splitlines()]
    if len(trace) != cycles:
        fail(f"trace has {len(trace)} cycles, expected {cycles}")
    inputs = [fields[0] for fields in trace]
    outputs = [fields[1] for fields in trace]

    # Each SDFH stage stores its scan input inverted, so a chain of odd length inverts
    failures = 0
    for chain, length in sorted(chains.items()):
        invert = length % 2
        compared = range(cycles - length)
        mismatches = sum(bit(outputs[k + length], chain) != str(int(bit(inputs[k], chain)) ^ invert) for k in compared)
        if mismatches:
            lag, seen_invert = measured_length(inputs, outputs, chain, cycles - SHIFT_MARGIN // 2)
            seen = "no lag matches" if lag is None else f"measured {lag} flops{', inverting' if seen_invert else ''}"
            print(f"scan-sim: chain {chain}: FAIL, expected {length} flops, "
                  f"{mismatches} of {len(compared)} bits wrong, {seen}")
            failures += 1
        else:
            print(f"scan-sim: chain {chain}: {length} flops, {'inverting' if invert else 'not inverting'}, "
                  f"{len(compared)} bits match")

    # FLOP POSITIONS
    # The flop at position p from scan_in shows QN equal to scan_in of p + 1
    # cycles before, inverted when p + 1 is odd, like the end of a chain of p + 1.
    window = range(window_start, window_start + WINDOW)
    positions = {}
    for chain, length in chains.items():
        for depth in range(1, length + 1):
            signature = "".join(str(int(bit(inputs[t - depth], chain)) ^ (depth % 2)) for t in window)
            if signature in positions:
                fail(f"the pattern does not tell chain {chain} position {depth - 1} "
                     f"from chain {positions[signature][0]} position {positions[signature][1]}")
            positions[signature] = (chain, depth - 1)
    samples = [line.split() for line in (work / "flop_trace.txt").read_text().splitlines()]
    groups = [group for group in probes if group]
    if len(samples) != WINDOW or any(len(fields) != len(groups) for fields in samples):
        fail(f"flop trace has {len(samples)} cycles, expected {WINDOW} of {len(groups)} groups")

    def found(group, index):
        signature = "".join(fields[group][index] for fields in samples)
        return positions.get(signature)

    def label(flop):
        return "/".join(flop)

    group = 0
    for chain in listed:
        wrong = [(index, flop, found(group, index)) for index, flop in enumerate(orders[chain])
                 if found(group, index) != (chain, index)]
        group += 1
        if wrong:
            failures += 1
            print(f"scan-sim: chain {chain}: FAIL, {len(wrong)} of {len(orders[chain])} flops not at their listed position")
            for index, flop, seen in wrong[:10]:
                where = "at no position" if seen is None else f"at chain {seen[0]} position {seen[1]}"
                print(f"scan-sim:   {label(flop)} listed at position {index}, found {where}")
        else:
            print(f"scan-sim: chain {chain}: every flop at its listed position")
    if unlisted:
        seen = {}
        for index, flop in enumerate(unlisted):
            seen.setdefault(found(group, index), []).append(flop)
        for chain in sorted(set(chains) - set(listed)):
            taken = [position for position in range(chains[chain]) if len(seen.get((chain, position), [])) == 1]
            if len(taken) != chains[chain]:
                failures += 1
                print(f"scan-sim: chain {chain}: FAIL, {chains[chain] - len(taken)} of {chains[chain]} positions "
                      f"not held by exactly one flop")
            else:
                print(f"scan-sim: chain {chain}: each of its {chains[chain]} positions held by one flop, order not listed")
        strays = [flop for key, flops in seen.items() if key is None or key[0] in listed for flop in flops]
        if strays:
            failures += 1
            print(f"scan-sim: FAIL, {len(strays)} unlisted flops on no chain of their own, first {label(strays[0])}")

    if failures:
        fail(f"{failures} chain faults")
    print(f"scan-sim: PASS, {len(chains)} chains, {sum(chains.values())} flops")


if __name__ == "__main__":
    main()
