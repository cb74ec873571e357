"""Write a copy of a netlist whose named cell hangs on a weakened clock driver.

The driver of the named cell's input A takes the given cell type, so that the
clock-slew check can be shown to fail on a pin inside the clock tree.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("load", help="instance whose input A names the net")
    parser.add_argument("weak_cell", help="cell type given to the net's driver")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instance = re.compile(r"^(\s*)(\S+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
    instances = list(instance.finditer(text))
    load = [m for m in instances if m.group(3) == args.load]
    if len(load) != 1:
        sys.exit(f"clock slew fault: FAIL found {len(load)} instances named {args.load}")
    net = re.search(r"\.A\(([^)]*)\)", load[0].group(4))
    if not net:
        sys.exit(f"clock slew fault: FAIL {args.load} has no input A")
    net = net.group(1).strip()
    drivers = [m for m in instances if re.search(r"\.Y\(\s*" + re.escape(net) + r"\s*\)", m.group(4))]
    if len(drivers) != 1:
        sys.exit(f"clock slew fault: FAIL found {len(drivers)} drivers of {net}")
    driver = drivers[0]
    print(f"clock slew fault: {driver.group(3)} ({driver.group(2)}) drives {net}; it becomes {args.weak_cell}")
    start, end = driver.span(2)
    with open(args.out, "w") as out:
        out.write(text[:start] + args.weak_cell + text[end:])


if __name__ == "__main__":
    main()
