#!/usr/bin/env python3
"""Holds the hand-off abstract's outline and signal pins to release 1.1's table."""
import re
import sys
from pathlib import Path


def read_reference(path):
    die = None
    pins = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "die":
            die = tuple(int(value) for value in fields[1:])
        elif fields[0] == "pin":
            name, layer = fields[1], fields[2]
            pins.setdefault(name, []).append((layer, *(int(value) for value in fields[3:])))
        elif fields[0] != "core":
            sys.exit(f"FAIL lef_footprint: unread line in {path}: {line}")
    if die is None or not pins:
        sys.exit(f"FAIL lef_footprint: no die or no pins in {path}")
    return die, pins


def read_lef(path):
    text = Path(path).read_text()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not units or not size:
        sys.exit(f"FAIL lef_footprint: no units or no SIZE in {path}")
    scale = int(units.group(1))
    to_dbu = lambda value: round(float(value) * scale)
    pins = {}
    supplies = 0
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND) ;", body):
            supplies += 1
            continue
        boxes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                boxes.append((layer, *(to_dbu(value) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                sys.exit(f"FAIL lef_footprint: {name} has a {words[0]}, which this check does not read")
        pins[name] = boxes
    return (to_dbu(size.group(1)), to_dbu(size.group(2))), pins, supplies


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_footprint.py ABSTRACT.lef REFERENCE.tsv")
    size, pins, supplies = read_lef(sys.argv[1])
    die, reference = read_reference(sys.argv[2])
    failures = 0

    wanted = (die[2] - die[0], die[3] - die[1])
    ok = size == wanted
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} lef_footprint size: {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um, "
          f"release 1.1 {wanted[0] / 1000:.3f} x {wanted[1] / 1000:.3f} um")

    differ = []
    for name in sorted(set(pins) | set(reference)):
        if sorted(pins.get(name, [])) != sorted(reference.get(name, [])):
            differ.append(f"{name} {pins.get(name)} against {reference.get(name)}")
    failures += bool(differ)
    print(f"{'FAIL' if differ else 'PASS'} lef_footprint pins: {len(pins)} signal pins, release 1.1 {len(reference)}, "
          f"{len(differ)} differ {differ[:3]}; {supplies} supply pins not compared")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
