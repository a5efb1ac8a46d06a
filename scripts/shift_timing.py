#!/usr/bin/env python3
# Scan-input and scan-out timing of every scan flop in sign-off's shift mode

import argparse
import csv
import math
import re
import sys

CHECK = "shift_timing"
CHAINS = 16
LISTED = 20


class Failure(Exception):
    pass


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read the netlist: {error}")

    flops = set()
    for match in re.finditer(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE):
        flops.add(match.group(2).lstrip("\\"))
    if not flops:
        raise Failure(f"{path} holds no SDFH scan flop")

    declaration = re.search(r"^\s*output\s+\[(\d+):(\d+)\]\s+scan_out\s*;", text, re.MULTILINE)
    if not declaration:
        raise Failure(f"{path} declares no scan_out bus")
    high, low = int(declaration.group(1)), int(declaration.group(2))
    outputs = [f"scan_out[{bit}]" for bit in range(low, high + 1)]
    if len(outputs) != CHAINS:
        raise Failure(f"{path} declares {len(outputs)} scan outputs, not {CHAINS}")
    return flops, outputs


# Each chain input's expected startpoint: the scan_in port or the flop ahead of it
def read_chains(path, flops):
    order = {}
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        raise Failure(f"cannot read the chain list: {error}")
    if not rows or rows[0] != ["chain", "position", "instance"]:
        raise Failure(f"{path} does not start with chain,position,instance")
    for row in rows[1:]:
        if len(row) != 3 or not row[0].isdigit() or not row[1].isdigit():
            raise Failure(f"unparsed line in {path}: {','.join(row)}")
        chain, position, name = int(row[0]), int(row[1]), row[2]
        order.setdefault(chain, [])
        if chain >= CHAINS or position != len(order[chain]):
            raise Failure(f"{path} is out of order at: {','.join(row)}")
        order[chain].append(name)
    if sorted(order) != list(range(CHAINS)):
        raise Failure(f"{path} does not list chains 0 to {CHAINS - 1}")

    ahead = {}
    for chain, names in order.items():
        previous = f"scan_in[{chain}]"
        for name in names:
            ahead[f"{name}/SI"] = previous
            previous = f"{name}/QN"
        ahead[f"scan_out[{chain}]"] = previous
    listed = {name for names in order.values() for name in names}
    if listed != flops:
        raise Failure(f"{path} lists {len(listed)} flops and the netlist has {len(flops)}, "
                      f"{len(listed ^ flops)} of them in one only")
    return ahead


def number(text, line_number, path):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Failure(f"{path}:{line_number}: slack {text!r} is not a finite number")
    return value


# Rows of sign-off's sta.tsv that this check reads; other rows are skipped
def read_facts(path):
    facts = {"slack": {}, "register": {}, "worst": {}, "scan": set(), "shift": False}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} does not end with its end row, so the timing run did not finish")

    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise Failure(f"{path}:{line_number}: unparsed slack row")
            side, role, pin, start = fields[1], fields[2], fields[5], fields[6]
            slack = number(fields[4], line_number, path)
            facts["slack"][(side, pin)] = (role, slack, start)
        elif kind == "register":
            if len(fields) != 8 or any(flag not in ("0", "1") for flag in fields[2:6]):
                raise Failure(f"{path}:{line_number}: unparsed register row")
            facts["register"][fields[1]] = {"tied": fields[3] == "1", "clocked": fields[4] == "1",
                                            "ideal": fields[5] == "1"}
        elif kind == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise Failure(f"{path}:{line_number}: unparsed worst row")
            facts["worst"][fields[1]] = number(fields[2], line_number, path)
        elif kind == "cell":
            if len(fields) < 4:
                raise Failure(f"{path}:{line_number}: unparsed cell row")
            if fields[1].startswith("SDFH"):
                facts["scan"].update(fields[3:])
        elif kind == "sdc" and fields[1:] == ["set_case_analysis", "1", "ports:scan_en"]:
            facts["shift"] = True

    for side in ("max", "min"):
        if side not in facts["worst"]:
            raise Failure(f"{path} has no worst {side} row")
    if not facts["slack"]:
        raise Failure(f"{path} has no slack rows")
    if not facts["shift"]:
        raise Failure(f"{path} does not hold scan_en at 1, so it is not the shift mode")
    return facts


def picoseconds(value):
    return f"{value * 1000:+.2f} ps"


def judge(corner, path, flops, outputs, ahead):
    facts = read_facts(path)
    if facts["scan"] != flops:
        raise Failure(f"{corner}: the run times {len(facts['scan'])} SDFH flops and the netlist has "
                      f"{len(flops)}, {len(facts['scan'] ^ flops)} of them in one only")

    problems = []
    timed = {"max": 0, "min": 0}
    worst = {}
    ends = [(f"{name}/SI", "setup", "hold", name) for name in sorted(flops)]
    ends += [(port, "output setup", "output hold", None) for port in outputs]
    for pin, setup_role, hold_role, flop in ends:
        reasons = []
        if flop is not None:
            register = facts["register"].get(f"{flop}/CLK")
            if register is None:
                reasons.append("no register row for its CLK")
            elif register["tied"]:
                reasons.append("its CLK is held constant")
            elif not register["clocked"]:
                reasons.append("no clock edge reaches its CLK")
            elif register["ideal"]:
                reasons.append("its clock is ideal")
        for side, role, check in (("max", setup_role, "setup"), ("min", hold_role, "hold")):
            row = facts["slack"].get((side, pin))
            if row is None:
                reasons.append(f"no {check} check")
                continue
            found, slack, start = row
            if found != role:
                reasons.append(f"{check} row has role {found!r}")
                continue
            if ahead is not None and start != ahead[pin]:
                reasons.append(f"{check} path starts at {start}, the chain has {ahead[pin]}")
                continue
            if flop is not None:
                timed[side] += 1
            if side not in worst or slack < worst[side][0]:
                worst[side] = (slack, pin)
        if reasons:
            problems.append((pin, flop, reasons))

    outputs_timed = sum(1 for port in outputs if ("max", port) in facts["slack"] and ("min", port) in facts["slack"])
    untimed = sum(1 for pin, flop, reasons in problems if flop is not None)
    print(f"{corner}: {len(flops)} scan flops, SI timed for setup {timed['max']} and hold {timed['min']}, "
          f"untimed {untimed}; scan_out timed {outputs_timed} of {len(outputs)}")
    for side, label in (("max", "setup"), ("min", "hold")):
        if side in worst:
            slack, pin = worst[side]
            print(f"{corner}:   worst scan {label} {picoseconds(slack)} at {pin}; "
                  f"whole shift mode {picoseconds(facts['worst'][side])}")
    for pin, flop, reasons in problems[:LISTED]:
        print(f"FAIL {CHECK}: {corner}: {pin}: {', '.join(reasons)}")
    if len(problems) > LISTED:
        print(f"FAIL {CHECK}: {corner}: {len(problems) - LISTED} more")
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Scan paths timed in sign-off's shift mode")
    parser.add_argument("signoff_out", help="sign-off output folder (build/signoff/blt)")
    parser.add_argument("netlist", help="final netlist (6_final.v)")
    parser.add_argument("--chains", help="chain order (scan_chains.csv); each path's startpoint is then held to it")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    arguments = parser.parse_args()

    try:
        flops, outputs = read_netlist(arguments.netlist)
        ahead = read_chains(arguments.chains, flops) if arguments.chains else None
        passed = True
        for corner in arguments.corners:
            path = f"{arguments.signoff_out}/timing/shift/{corner}/sta.tsv"
            passed = judge(corner, path, flops, outputs, ahead) and passed
    except Failure as failure:
        print(f"FAIL {CHECK}: {failure}")
        return 1

    if not passed:
        return 1
    print(f"PASS {CHECK}: every scan input and scan output is timed for setup and hold at "
          f"{' and '.join(arguments.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
