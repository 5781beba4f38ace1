#!/usr/bin/env python3
# Run-time views of the SRAMs and the technology

import os
import re
import sys
from pathlib import Path

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd"


def liberty(text):
    # Drop the 0.04 ns limit on address and mask pins, which no cell can drive; the SDC's 1.0 ns limit holds there.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def lef(text):
    # Give each input pin a gate area, so that the router protects the nets into the macro from antenna damage.
    text = re.sub(r"^VERSION 5\.4 ;", "VERSION 5.7 ;", text, flags=re.M)
    return re.sub(r"^(\s*)DIRECTION INPUT ;\n", r"\1DIRECTION INPUT ;\n\1ANTENNAGATEAREA 0.06 ;\n", text, flags=re.M)


def technology(text):
    # Hold met5 line ends to 4.8 um for the router. It keeps a non-default rule's spacing along the sides of
    # the clock trunk but only the layer's 1.6 um at its line ends, and the trunk is widened after routing.
    rule = "  SPACING 4.8 ENDOFLINE 3.3 WITHIN 0.5 ;\n"
    text, count = re.subn(r"(^LAYER met5\n(?:.*\n)*?  AREA 4 ;.*\n)", lambda match: match.group(1) + rule, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("technology view: the met5 layer of the technology LEF was not found")
    return text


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
    (out / "sky130_fd_sc_hd.tlef").write_text(technology((PLATFORM / "lef/sky130_fd_sc_hd.tlef").read_text()))
    print("technology: met5 line ends held to 4.8 um for routing")


if __name__ == "__main__":
    main()
