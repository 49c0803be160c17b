#!/usr/bin/env python3
"""Scan wire of a placed level: the Manhattan distance between consecutive scan flops of every chain."""

import argparse
import re
import sys

FLOP = re.compile(r"^S?DFF|^SDF")
PASSING = re.compile(r"^(BUF|HB|INV)")
OUTPUTS = {"Y", "Q", "QN"}


def read_def(path):
    places = {}
    masters = {}
    drivers = {}
    scan_inputs = []
    units = None
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if re.match(r"\s*COMPONENTS \d+", line):
                section = "components"
                continue
            if re.match(r"\s*NETS \d+", line):
                section = "nets"
                continue
            if re.match(r"\s*END (COMPONENTS|NETS)", line):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "components" and words and words[0] == "-":
                name, master = words[1], words[2]
                masters[name] = master
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
                if found:
                    places[name] = (int(found.group(1)), int(found.group(2)))
            elif section == "nets" and words and words[0] == "-":
                pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
                driver = None
                for inst, pin in pins:
                    if inst != "PIN" and pin in OUTPUTS:
                        driver = (inst, pin)
                for inst, pin in pins:
                    if inst == "PIN":
                        continue
                    drivers[(inst, pin)] = driver
                    if pin == "SI":
                        scan_inputs.append(inst)
    if units is None:
        sys.exit(f"FAIL scan wire: no UNITS in {path}")
    return units, places, masters, drivers, scan_inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()
    units, places, masters, drivers, scan_inputs = read_def(args.def_path)

    total = 0.0
    hops = 0
    for flop in scan_inputs:
        if not FLOP.match(masters.get(flop, "")):
            continue
        driver = drivers.get((flop, "SI"))
        for _ in range(64):
            if driver is None or not PASSING.match(masters.get(driver[0], "")):
                break
            driver = drivers.get((driver[0], "A"))
        if driver is None or not FLOP.match(masters.get(driver[0], "")):
            continue
        if flop not in places or driver[0] not in places:
            sys.exit(f"FAIL scan wire: {flop} or {driver[0]} is not placed")
        (x0, y0), (x1, y1) = places[flop], places[driver[0]]
        total += (abs(x0 - x1) + abs(y0 - y1)) / units
        hops += 1
    if not hops:
        sys.exit(f"FAIL scan wire: no hop between two scan flops in {args.def_path}")
    print(f"scan wire: {total / 1000:.1f} mm over {hops} hops between scan flops")


if __name__ == "__main__":
    main()
