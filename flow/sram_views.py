#!/usr/bin/env python3
# SRAM run-time views

import os
import re
import sys
from pathlib import Path

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros"


def liberty(text):
    # Drop the 0.04 ns limit on address and mask pins, which no cell can drive; the SDC's 1.0 ns limit holds there.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def lef(text):
    # Give each input pin a gate area, so that the router protects the nets into the macro from antenna damage.
    text = re.sub(r"^VERSION 5\.4 ;", "VERSION 5.7 ;", text, flags=re.M)
    return re.sub(r"^(\s*)DIRECTION INPUT ;\n", r"\1DIRECTION INPUT ;\n\1ANTENNAGATEAREA 0.06 ;\n", text, flags=re.M)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name in MACROS:
        source = (KIT / "lib" / f"{name}_TT_1p8V_25C.lib").read_text()
        removed = source.count("max_transition       : 0.04")
        (out / f"{name}.lib").write_text(liberty(source))
        source = (KIT / "lef" / f"{name}.lef").read_text()
        view = lef(source)
        (out / f"{name}.lef").write_text(view)
        print(f"{name}: {removed} pin limits removed, {view.count('ANTENNAGATEAREA')} input pins given a gate area")


if __name__ == "__main__":
    main()
