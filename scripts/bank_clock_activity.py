#!/usr/bin/env python3
"""Clock activity and internal power of each bank macro in a sign-off run."""

import argparse
import csv
import pathlib
import re
import sys

BANKS = 8

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<pin>[^)]*)\)" \{(?P<rate>\S+) (?P<high>\S+)\}')


def fail(message):
    print(f"FAIL bank_clock_activity: {message}")
    sys.exit(1)


def read_activity(path):
    wanted = re.compile(r"clk|g_bank\[\d+\]\.u_sram\.(u_macro\.(clk|ce_in)|u_clock_gate\.u_icg\.GCLK)")
    pins = {}
    with open(path) as lines:
        for line in lines:
            match = ACTIVITY_LINE.match(line)
            if not match:
                continue
            pin = match["pin"].replace("\\", "")
            if wanted.fullmatch(pin):
                pins[pin] = (float(match["rate"]), float(match["high"]))
    return pins


def read_macro_power(path):
    power = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            match = re.fullmatch(r"g_bank\[(\d+)\]\.u_sram\.u_macro", row["instance"])
            if match:
                power[int(match[1])] = float(row["internal_w"]) * 1e3
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", type=pathlib.Path, help="sign-off output folder, as build/signoff/blt")
    parser.add_argument("--max-edges", type=float, default=None,
                        help="fail when a bank's clock pin takes more than this share of the clk port's edges")
    options = parser.parse_args()

    activity_file = options.signoff_out / "activity" / "activity.tcl"
    instances_file = options.signoff_out / "power" / "instances.tsv"
    for path in (activity_file, instances_file):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")

    pins = read_activity(activity_file)
    power = read_macro_power(instances_file)
    if "clk" not in pins or pins["clk"][0] <= 0:
        fail(f"{activity_file} holds no activity for the clk port")
    port_rate = pins["clk"][0]

    # Table per bank
    print(f"clk port: {port_rate:.4g} transitions/s")
    print("bank  clk transitions/s  edges per clk edge  ce_in high  gate GCLK transitions/s  macro internal mW")
    status = 0
    for bank in range(BANKS):
        prefix = f"g_bank[{bank}].u_sram"
        clock = pins.get(f"{prefix}.u_macro.clk")
        enable = pins.get(f"{prefix}.u_macro.ce_in")
        if clock is None or enable is None:
            fail(f"{activity_file} holds no activity for {prefix}.u_macro clk or ce_in")
        if bank not in power:
            fail(f"{instances_file} has no row for {prefix}.u_macro")
        gate = pins.get(f"{prefix}.u_clock_gate.u_icg.GCLK")
        share = clock[0] / port_rate
        gate_text = f"{gate[0]:.4g}" if gate else "no gate"
        print(f"{bank:4d}  {clock[0]:17.4g}  {share:18.3f}  {enable[1]:10.3f}  {gate_text:>23}  {power[bank]:17.3f}")
        if options.max_edges is not None and share > options.max_edges:
            print(f"FAIL bank_clock_activity: bank {bank} clock pin takes {share:.3f} of the clk edges, "
                  f"over {options.max_edges:.3f}")
            status = 1

    print(f"macro internal power, all banks: {sum(power.values()):.3f} mW")
    sys.exit(status)


if __name__ == "__main__":
    main()
