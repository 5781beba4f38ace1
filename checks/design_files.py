#!/usr/bin/env python3
# design.json against the RTL file list

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--list", default="rtl/yecla_lrr.f")
parser.add_argument("--design", default="design.json")
args = parser.parse_args()

listed = [line.split("//")[0].strip() for line in Path(args.list).read_text().splitlines()]
listed = [name for name in listed if name]
stated = json.loads(Path(args.design).read_text())["files"]
if listed != stated:
    print(f"{args.design} files differ from {args.list}")
    print("  only in the file list: " + " ".join(name for name in listed if name not in stated))
    print(f"  only in {args.design}:   " + " ".join(name for name in stated if name not in listed))
    sys.exit(1)
print(f"{args.design} lists the {len(listed)} files of {args.list} in order")
