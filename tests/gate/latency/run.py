"""Hit latency of the top-level netlist, from the testbench built on the netlists."""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import gatesim  # noqa: E402
from gatesim import CheckError  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
LIMIT = 48
PROBES = 8
PROBE = re.compile(r"^hit latency probe (\d+): (\d+) cycles$")
FIGURE = re.compile(r"^FIGURE hit_latency_cycles (\d+)$")
SUMMARY = re.compile(r"^run gate_latency: (\d+) cycles, (\d+) output beats checked, (\d+) attribute requests$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="the testbench built on the netlists")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    start = time.monotonic()
    os.makedirs(args.out, exist_ok=True)
    report = gatesim.Report(os.path.join(args.out, "result.txt"))
    gatesim.require([args.bench])

    gatesim.run([sys.executable, os.path.join(HERE, "case.py"), args.out], os.path.join(args.out, "case.log"), 600)
    log = os.path.join(args.out, "run.log")
    try:
        run_seconds = gatesim.run([os.path.abspath(args.bench), "+test=gate_latency", "+period_ns=1.176",
                                   "+verilator+rand+reset+2"], log, args.timeout, folder=args.out)
    except CheckError as error:
        # a failing bench exits non-zero too, and its own lines say why
        report.say(str(error))
        run_seconds = None

    probes = []
    figure = None
    summary = None
    verdicts = []
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            if PROBE.match(line):
                number, cycles = map(int, PROBE.match(line).groups())
                if number != len(probes):
                    raise CheckError(f"probe {number} out of order in {log}")
                probes.append(cycles)
            elif FIGURE.match(line):
                figure = int(FIGURE.match(line).group(1))
            elif SUMMARY.match(line):
                summary = tuple(map(int, SUMMARY.match(line).groups()))
            elif line.startswith("BENCH"):
                verdicts.append(line)
            elif line.startswith("ERROR"):
                report.say(line)

    # probe k is the ID 0x300000 + 5k, so it lands in slice k mod 4
    for number, cycles in enumerate(probes):
        report.say(f"probe {number} slice {(5 * number) % 4}: {cycles} cycles")
    passed = (verdicts == ["BENCH PASS"] and len(probes) == PROBES and figure == max(probes, default=-1)
              and figure <= args.limit and summary is not None)
    if summary is not None:
        report.say(f"bench: {summary[0]} cycles, {summary[1]} output beats checked against the model, "
                   f"{summary[2]} attribute requests, {' '.join(verdicts) or 'no verdict'}")
    seconds = "not finished" if run_seconds is None else f"{run_seconds:.0f} s"
    measured = "not measured" if figure is None else f"{figure} cycles"
    report.say(f"LATENCY {'PASS' if passed else 'FAIL'} psu_top: hit latency {measured}, limit {args.limit}, "
               f"{len(probes)} of {PROBES} probes, simulation {seconds}, total {time.monotonic() - start:.0f} s")
    report.close()
    return 0 if passed else 1


if __name__ == "__main__":
    gatesim.exit_with(main, "LATENCY")
