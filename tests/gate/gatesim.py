"""Netlist ports, testbench ports and tool runs for the gate-level checks."""

import os
import re
import subprocess
import sys
import time

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(")


class CheckError(Exception):
    pass


def ports(netlist, top):
    """Ports of module top in a netlist written by OpenROAD, as (direction, name, width)."""
    if not os.path.isfile(netlist):
        raise CheckError(f"no netlist {netlist}")
    found = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                if inside:
                    break
                inside = match.group(1) == top
                continue
            if not inside:
                continue
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = 1 if high is None else int(high) - int(low) + 1
                if high is not None and int(low) != 0:
                    raise CheckError(f"{name} in {netlist} does not start at bit 0")
                found.append((direction, name, width))
            elif line.strip().startswith(("wire", "endmodule")) or "(" in line:
                break
    if not found:
        raise CheckError(f"no module {top} with ports in {netlist}")
    return found


def declaration(kind, name, width):
    return f"  {kind} {'' if width == 1 else f'[{width - 1}:0] '}{name};"


def connections(port_list):
    return ",\n".join(f"    .{name}({name})" for _, name, _ in port_list)


def random_value(width):
    words = (width + 31) // 32
    return "{" + ", ".join(["$urandom"] * words) + "}" if words > 1 else "$urandom"


def shift_constants(sdc):
    """Ports that a mode's SDC holds by case analysis, with their values."""
    if not os.path.isfile(sdc):
        raise CheckError(f"no constraints {sdc}")
    held = {}
    with open(sdc) as handle:
        for line in handle:
            if not line.strip().startswith("set_case_analysis"):
                continue
            match = re.match(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]\s*$", line)
            if not match:
                raise CheckError(f"unread case analysis in {sdc}: {line.strip()}")
            held[match.group(2)] = int(match.group(1))
    return held


def run(command, log, timeout, folder=None):
    """Run a tool with its output in log, and fail on a non-zero exit or a time-out."""
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=folder)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.writelines(tail)
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.monotonic() - start


def require(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")


class Report:
    """Lines printed and kept in the check's result file."""

    def __init__(self, path):
        self.path = path
        self.lines = []
        if os.path.exists(path):
            os.remove(path)

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def close(self):
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def exit_with(main, label):
    """Run a check's main, so that a check that cannot run fails with its reason."""
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"{label} FAIL: {error}")
        sys.exit(1)
