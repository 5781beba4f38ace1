#!/usr/bin/env python3
# design.json against the RTL file list

import json
import sys
from pathlib import Path

listed = [line.split("//")[0].strip() for line in Path("rtl/yecla_lrr.f").read_text().splitlines()]
listed = [name for name in listed if name]
stated = json.loads(Path("design.json").read_text())["files"]
if listed != stated:
    print("design.json files differ from rtl/yecla_lrr.f")
    print("  only in the file list: " + " ".join(name for name in listed if name not in stated))
    print("  only in design.json:   " + " ".join(name for name in stated if name not in listed))
    sys.exit(1)
print(f"design.json lists the {len(listed)} files of rtl/yecla_lrr.f in order")
