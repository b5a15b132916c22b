"""Run files of the short hit-latency run for the netlist, in the formats of tests/gen_cases.py.

Usage: python3 tests/gate/latency/case.py FOLDER

Writes FOLDER/tests/cases/gate_latency/, so that the testbench finds the run
when it is started in FOLDER.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

import gen_cases  # noqa: E402

NAME = "gate_latency"


def latency():
    case = gen_cases.Case(NAME, 31, max_cycles=6000, ready_low_permille=0, ret_latency_min=4,
                          ret_latency_max=20, gap_permille=0)
    case.config(8, 2)

    # two isolated hits in every slice, each the second view of a primitive read just before
    for probe in range(8):
        primitive = case.primitive(0x300000 + 5 * probe, mask=0b11)
        case.send(primitive.beat(0), drain=True, force_high=True)
        case.send(primitive.beat(1), drain=True, idle=20, probe=True, force_high=True)

    # a short tile at the full rate, so that the netlist is also seen under load
    primitives = [case.primitive(0x310000 + index, 12, 4, mask=0b11) for index in range(16)]
    gen_cases.tile_pass(case, primitives, (0, 1), no_gap=True)
    return case


def main():
    folder = sys.argv[1]
    gen_cases.CASES = os.path.join(folder, "tests", "cases")
    latency().write()


if __name__ == "__main__":
    main()
