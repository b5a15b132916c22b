"""Scan shift simulation of a level's netlist in Icarus, chain by chain against the database."""

import argparse
import json
import os
import random
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import gatesim  # noqa: E402
from gatesim import CheckError  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
PERIOD_NS = 10.0
TAIL = 256
WINDOW = 128


def chain_table(database, table, partitions, out):
    """The database's chains through chains.py, with the partitions' tables passed on."""
    gatesim.require([database])
    command = ["openroad", "-python", "-exit", os.path.join(HERE, "chains.py"), database, table]
    command += [f"{master}={path}" for master, path in partitions.items()]
    log = os.path.join(out, os.path.basename(table).replace(".json", ".log"))
    try:
        gatesim.run(command, log, 600)
    except CheckError:
        with open(log) as handle:
            lines = [line.strip() for line in handle if line.startswith("chains:")]
        raise CheckError(lines[-1] if lines else f"chain trace of {database} failed, see {log}")
    with open(table) as handle:
        return json.load(handle)


def testbench(level, port_list, held, cycles, chains):
    inputs = [(name, width) for direction, name, width in port_list if direction == "input"]
    free = [(name, width) for name, width in inputs if name not in held and name not in ("clk", "scan_in")]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             f"  localparam int CYCLES = {cycles};", ""]
    for direction, name, width in port_list:
        lines.append(gatesim.declaration("logic" if direction == "input" else "wire", name, width))
    lines += [f"  logic [{chains - 1}:0] pattern [0:CYCLES-1];", "",
              f"  {level} dut (", gatesim.connections(port_list), "  );", "",
              "  initial begin", "    clk = 1'b0;",
              f"    forever #{PERIOD_NS / 2:g} clk = ~clk;", "  end", "",
              "  // functional inputs are random in every cycle, since shift must not depend on them",
              "  initial begin", '    $readmemb("pattern.mem", pattern);']
    lines += [f"    {name} = 1'b{value};" for name, value in sorted(held.items())]
    lines += ["    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      if (cycle > 0) begin", "        @(negedge clk);", "      end",
              '      $display("SHIFT %0d %b", cycle, scan_out);',
              "      scan_in = pattern[cycle];"]
    lines += [f"      {name} = {gatesim.random_value(width)};" for name, width in free]
    lines += ["    end", '    $display("SHIFT END");', "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def read_outputs(log, cycles, chains):
    outputs = []
    ended = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "SHIFT":
                continue
            if words[1:] == ["END"]:
                ended = True
                continue
            if len(words) != 3 or int(words[1]) != len(outputs) or len(words[2]) != chains:
                raise CheckError(f"unread line in {log}: {line.strip()}")
            outputs.append(words[2][::-1].lower())
    if not ended or len(outputs) != cycles:
        raise CheckError(f"{log} holds {len(outputs)} of {cycles} cycles")
    return outputs


def measure(observed, sent):
    """Every (length, inversion) under which the chain gives back the pattern."""
    cycles = len(sent)
    matches = []
    for length in range(1, cycles - WINDOW + 1):
        for inverted in (0, 1):
            if all(observed[t] == str(sent[t - length] ^ inverted) for t in range(length, cycles)):
                matches.append((length, inverted))
    return matches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--partition", nargs="*", default=[], help="MASTER=NETLIST,DATABASE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    start = time.monotonic()
    os.makedirs(args.out, exist_ok=True)
    report = gatesim.Report(os.path.join(args.out, "result.txt"))

    # chains in the databases
    tables = {}
    netlists = []
    for item in args.partition:
        master, files = item.split("=", 1)
        netlist, database = files.split(",")
        gatesim.require([netlist])
        netlists.append(netlist)
        tables[master] = os.path.join(args.out, f"{master}_chains.json")
        chain_table(database, tables[master], {}, args.out)
    table = chain_table(args.database, os.path.join(args.out, f"{args.level}_chains.json"), tables, args.out)
    chains = table["chains"]
    expected = [chain["flops"] for chain in chains]

    # pattern and testbench
    port_list = gatesim.ports(args.netlist, args.level)
    held = gatesim.shift_constants(args.sdc)
    if held.get("scan_en") != 1:
        raise CheckError(f"{args.sdc} does not hold scan_en at 1")
    widths = {name: width for _, name, width in port_list}
    if widths.get("scan_in") != len(chains) or widths.get("scan_out") != len(chains):
        raise CheckError(f"{args.netlist} has no scan ports of {len(chains)} bits")
    cycles = max(expected) + TAIL
    rng = random.Random(args.seed)
    sent = [[rng.getrandbits(1) for _ in range(cycles)] for _ in chains]
    with open(os.path.join(args.out, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sent[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(args.level, port_list, held, cycles, len(chains)))

    # simulation
    gatesim.require([args.cells, *args.srams])
    compile_seconds = gatesim.run(["iverilog", "-g2012", "-o", os.path.join(args.out, "scan_shift.vvp"),
                                   "-s", "scan_shift_tb", args.cells, *args.srams, *netlists, args.netlist, bench],
                                  os.path.join(args.out, "compile.log"), 1800)
    log = os.path.join(args.out, "run.log")
    run_seconds = gatesim.run(["vvp", "-n", "scan_shift.vvp"], log, args.timeout, folder=args.out)
    outputs = read_outputs(log, cycles, len(chains))

    # one line a chain
    failures = 0
    for index, chain in enumerate(chains):
        observed = [outputs[cycle][index] for cycle in range(cycles)]
        unknown = next((cycle for cycle, value in enumerate(observed) if value in "01"), cycles)
        matches = measure(observed, sent[index])
        inverted = chain["inversions"] % 2
        via = f" via {' '.join(chain['path'])}" if chain["path"] else ""
        if len(matches) == 1:
            length, polarity = matches[0]
            passed = length == chain["flops"] and polarity == inverted and unknown == length
            detail = f"length {length:5d}, database {chain['flops']:5d}, " \
                     f"{'inverted' if polarity else 'plain'}, unknown for {unknown} cycles"
        else:
            passed = False
            detail = f"no single length gives the pattern back ({len(matches)} found), database {chain['flops']}"
        failures += not passed
        report.say(f"chain {index:2d} scan_in[{index}] to scan_out[{index}]{via}: {detail}  "
                   f"{'PASS' if passed else 'FAIL'}")

    total = time.monotonic() - start
    flops = sum(expected)
    verdict = "PASS" if failures == 0 else "FAIL"
    report.say(f"SCAN {verdict} {args.level}: {len(chains) - failures} of {len(chains)} chains, {flops} flops, "
               f"{cycles} shift cycles, compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s, "
               f"total {total:.0f} s")
    report.close()
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    gatesim.exit_with(main, "SCAN")
