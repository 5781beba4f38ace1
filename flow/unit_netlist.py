#!/usr/bin/env python3
# Unit netlist parameters

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: unit_netlist.py UNIT_RTL NETLIST OUTPUT")
    rtl, netlist, output = (Path(arg) for arg in sys.argv[1:])
    text = rtl.read_text()

    # Take the parameters of the unit's module header with their defaults, at which the unit was built.
    header = re.search(r"^module\s+(\w+)\s*#\((.*?)\)\s*\(", text, re.M | re.S)
    if not header:
        sys.exit(f"unit netlist: no module with parameters in {rtl}")
    name = header.group(1)
    parameters = re.findall(r"parameter\s+(?:int\s+)?(\w+)\s*=\s*([^,\n]+?)\s*(?:,|$)", header.group(2), re.M)
    if not parameters:
        sys.exit(f"unit netlist: no parameter found in the header of {name}")

    # Declare them in the netlist's module, so that the block's instance can still set them.
    cells = netlist.read_text()
    start = re.search(rf"^module\s+{name}\s*\(", cells, re.M)
    if not start:
        sys.exit(f"unit netlist: {netlist} has no module {name}")
    end = cells.index(");", start.end()) + 2
    declarations = "".join(f"\n  parameter {key} = {value};" for key, value in parameters)
    output.write_text(cells[:end] + declarations + cells[end:])
    print(f"unit netlist: {name} with {', '.join(f'{key} = {value}' for key, value in parameters)}")


if __name__ == "__main__":
    main()
