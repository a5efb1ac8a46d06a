#!/usr/bin/env python3
"""A bench run on the other release's design must fail in its errors run alone."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--check", default="gatesim")
parser.add_argument("runs", nargs="+", help="pairs of a sign-off folder and its expected first error")
args = parser.parse_args()
if len(args.runs) % 2:
    parser.error("give each folder with its expected first error")

failures = 0
for folder, first_error in zip(args.runs[::2], args.runs[1::2]):
    try:
        check = json.load(open(f"{folder}/report.json"))["checks"][args.check]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL eco_cross: {folder}: no {args.check} check in report.json ({error})")
        failures += 1
        continue

    # bench items are run/test=NAME, gate-level ones synth/ and final/
    runs = [item for item in check.get("items") or [] if re.search(r"/test=", item["name"])]
    if not runs:
        print(f"FAIL eco_cross: {folder}: {args.check} has no bench runs")
        failures += 1
        continue

    for item in runs:
        expected = "fail" if item["name"].endswith("/test=errors") else "pass"
        text = item.get("text", "")
        if item["status"] != expected:
            print(f"FAIL eco_cross: {folder}: {item['name']} is {item['status']}, expected {expected}: {text}")
            failures += 1
        elif expected == "fail":
            found = re.search(r"ERROR at cycle \d+: (.*?)(;|$)", text)
            if not found or not re.search(first_error, found.group(1)):
                print(f"FAIL eco_cross: {folder}: first error of {item['name']} is not '{first_error}': {text}")
                failures += 1
            else:
                print(f"{folder}: {item['name']} failed first at: {found.group(1)}")
    print(f"{folder}: {len(runs)} runs read")

sys.exit(1 if failures else 0)
