"""Four-state reset check of a level's netlist in Icarus."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import gatesim  # noqa: E402
from gatesim import CheckError  # noqa: E402

# handshake outputs of each level, which must be known in every cycle after reset
CONTROL = {
    "psu_top": ["in_ready", "out_valid", "out_last", "attr_req_valid"],
    "psu_slice": ["view_credit", "beat_valid", "cons_valid"],
    "psu_cache": ["lk_credit", "tok_valid", "fill_valid", "attr_req_valid"],
}

PERIOD_NS = 1.176
RESET_EDGES = 3
IDLE_CYCLES = 16


def idle_value(name, width):
    """Handshake inputs are idle (valid and credit low, ready high), everything else is random."""
    if name.endswith(("_valid", "_credit")):
        return "'0"
    if name.endswith("_ready"):
        return "'1"
    return gatesim.random_value(width)


def testbench(level, port_list):
    inputs = [(name, width) for direction, name, width in port_list if direction == "input"]
    free = [(name, width) for name, width in inputs if name not in ("clk", "rst_n", "scan_en")]
    widths = {name: width for _, name, width in port_list}
    lines = ["`timescale 1ns/1ps", "", "module xcheck_tb;", "",
             f"  localparam int RESET_EDGES = {RESET_EDGES};",
             f"  localparam int IDLE_CYCLES = {IDLE_CYCLES};", ""]
    for direction, name, width in port_list:
        lines.append(gatesim.declaration("logic" if direction == "input" else "wire", name, width))
    lines += [f"  int unknown_{name} = 0;" for name in CONTROL[level]]
    lines += ["  int cycle = -RESET_EDGES;", "", f"  {level} dut (",
              gatesim.connections(port_list), "  );", "",
              "  initial begin", "    clk = 1'b0;", f"    forever #{PERIOD_NS / 2:g} clk = ~clk;", "  end", "",
              "  // sampled between edges, from the edge that releases rst_n on",
              "  always @(negedge clk) begin", "    if (cycle >= 0) begin"]
    for name in CONTROL[level]:
        lines += [f"      if ((^{name}) === 1'bx) begin",
                  f'        if (unknown_{name} == 0) $display("XCHECK {name} = %b in cycle %0d", {name}, cycle);',
                  f"        unknown_{name} += 1;", "      end"]
    lines += ["    end", "  end", "",
              "  always @(posedge clk) begin", "    cycle <= cycle + 1;", "  end", "",
              "  initial begin", "    rst_n = 1'b0;", "    scan_en = 1'b0;"]
    lines += [f"    {name} = {idle_value(name, width)};" for name, width in free]
    lines += ["    #0.1;"]
    for name in CONTROL[level]:
        lines.append(f'    $display("XCHECK START {name} %b", {name});')
    lines += ["    repeat (RESET_EDGES) @(posedge clk);", "    rst_n <= 1'b1;",
              "    repeat (IDLE_CYCLES) begin", "      @(posedge clk);"]
    lines += [f"      {name} <= {idle_value(name, width)};" for name, width in free
              if not idle_value(name, width).startswith("'")]
    lines += ["    end", "    @(negedge clk);", "    #0.1;"]
    for name in CONTROL[level]:
        lines.append(f'    $display("XCHECK PORT {name} %0d %b %0d", {widths[name]}, {name}, unknown_{name});')
    lines += ['    $display("XCHECK END %0d", cycle);', "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CONTROL))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partitions", nargs="*", default=[])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    start = time.monotonic()
    os.makedirs(args.out, exist_ok=True)
    report = gatesim.Report(os.path.join(args.out, "result.txt"))

    port_list = gatesim.ports(args.netlist, args.level)
    names = {name for _, name, _ in port_list}
    missing = [name for name in CONTROL[args.level] + ["clk", "rst_n", "scan_en"] if name not in names]
    if missing:
        raise CheckError(f"{args.netlist} has no port {', '.join(missing)}")
    bench = os.path.join(args.out, "xcheck_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(args.level, port_list))

    gatesim.require([args.cells, *args.srams, *args.partitions])
    compile_seconds = gatesim.run(["iverilog", "-g2012", "-o", os.path.join(args.out, "xcheck.vvp"),
                                   "-s", "xcheck_tb", args.cells, *args.srams, *args.partitions, args.netlist,
                                   bench], os.path.join(args.out, "compile.log"), 1800)
    log = os.path.join(args.out, "run.log")
    run_seconds = gatesim.run(["vvp", "-n", "xcheck.vvp"], log, args.timeout, folder=args.out)

    results = {}
    first = {}
    ended = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["XCHECK", "PORT"] and len(words) == 6:
                results[words[2]] = (words[4], int(words[5]))
            elif words[:2] == ["XCHECK", "START"] and len(words) == 4:
                first[words[2]] = words[3]
            elif words[:2] == ["XCHECK", "END"]:
                ended = True
            elif words[:1] == ["XCHECK"] and "=" not in words:
                raise CheckError(f"unread line in {log}: {line.strip()}")
    if not ended or sorted(results) != sorted(CONTROL[args.level]):
        raise CheckError(f"{log} is incomplete")

    failures = 0
    for name in CONTROL[args.level]:
        value, cycles = results[name]
        passed = cycles == 0 and all(bit in "01" for bit in value)
        failures += not passed
        report.say(f"{name:<16} {first.get(name, '?'):>6} at the start, {value:>6} at the end, "
                   f"unknown in {cycles:2d} of {IDLE_CYCLES + 1} cycles  {'PASS' if passed else 'FAIL'}")
    verdict = "PASS" if failures == 0 else "FAIL"
    report.say(f"XCHECK {verdict} {args.level}: {len(results) - failures} of {len(results)} control outputs "
               f"known after a reset of {RESET_EDGES} edges, compile {compile_seconds:.0f} s, "
               f"simulation {run_seconds:.0f} s, total {time.monotonic() - start:.0f} s")
    report.close()
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    gatesim.exit_with(main, "XCHECK")
