#!/usr/bin/env python3
# Netlist copy for eqcheck without the scan outputs

import re
import sys
from pathlib import Path


def main():
    source, target, *ports = sys.argv[1:]
    text = Path(source).read_text()
    for port in ports:
        # Take the port out of the module's list and keep its net as an inner wire.
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"equiv_netlist: no output declaration of {port} in {source}")
    Path(target).write_text(text)
    print(f"equiv_netlist: {target} without {', '.join(ports)}")


if __name__ == "__main__":
    main()
