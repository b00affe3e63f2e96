#!/usr/bin/env python3
"""Finds nets whose extracted RC network does not join every pin to the driver.

Each *D_NET of the SPEF lists its pins (*CONN) and resistors (*RES). A pin that no chain of
resistors joins to the net's driver is not connected by the routed wire that the extractor read,
which is an open in the layout. Such a net also times with a broken network, so its figures are
not to be trusted.

The check fails (exit 1) when any net has such a pin, when the file cannot be read, or when it
holds no net at all; it lists the first nets found. A net with one pin, or without a driver
(an output of a constant cell that the SPEF does not mark), is counted apart and not judged.

    spef_opens.py FILE.spef [--list N]
"""
import argparse
import sys
from collections import defaultdict


def driver_of(kind, direction):
    # An instance pin that drives the net is an output (O); a port that drives it is a design
    # input (I). Bidirectional pins (B) are not taken as drivers.
    return (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")


def unreached(pins, driver, resistors):
    seen = {driver}
    stack = [driver]
    while stack:
        node = stack.pop()
        for other in resistors[node]:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return [pin for pin in pins if pin not in seen]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--list", type=int, default=20, help="nets to list")
    args = parser.parse_args()

    names = {}
    broken = []
    nets = 0
    skipped = 0
    section = None
    pins = []
    driver = None
    resistors = defaultdict(set)
    net = None
    try:
        handle = open(args.spef)
    except OSError as error:
        print(f"spef_opens: FAIL, cannot read {args.spef}: {error}")
        return 1
    with handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    section = None
                elif line.startswith("*"):
                    fields = line.split(None, 1)
                    if len(fields) == 2:
                        names[fields[0]] = fields[1].strip()
                    continue
            if line.startswith("*D_NET"):
                net = line.split()[1]
                pins = []
                driver = None
                resistors = defaultdict(set)
                section = "net"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                nets += 1
                if driver is None or len(pins) < 2:
                    skipped += 1
                else:
                    missing = unreached(pins, driver, resistors)
                    if missing:
                        broken.append((net, len(pins), missing))
                section = None
            elif section == "conn" and line.startswith("*"):
                fields = line.split()
                if len(fields) < 3:
                    print(f"spef_opens: FAIL, unparsed pin line in {names.get(net, net)}: {line.strip()}")
                    return 1
                pins.append(fields[1])
                if driver_of(fields[0], fields[2]):
                    driver = fields[1]
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    resistors[fields[1]].add(fields[2])
                    resistors[fields[2]].add(fields[1])
                elif line.strip():
                    print(f"spef_opens: FAIL, unparsed resistor line in {names.get(net, net)}: {line.strip()}")
                    return 1

    if nets == 0:
        print(f"spef_opens: FAIL, no net in {args.spef}")
        return 1

    def name(node):
        instance, _, pin = node.partition(":")
        return names.get(instance, instance) + ("/" + pin if pin else "")

    print(f"spef_opens: {nets} nets read, {skipped} with one pin or no driver not judged, "
          f"{len(broken)} with pins not joined to the driver")
    for net, count, missing in broken[: args.list]:
        print(f"  {names.get(net, net)}: {len(missing)} of {count} pins not joined, "
              f"first {name(missing[0])}")
    if broken:
        print(f"spef_opens: FAIL, {len(broken)} nets are open in {args.spef}")
        return 1
    print("spef_opens: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
