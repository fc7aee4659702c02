#!/usr/bin/env python3
"""Grade 1 timing settings for lidar_seg, built from the installed IHP SG13G2 kit."""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
]

# corner name in the flow, cell Liberty suffix, SRAM Liberty suffix, role
CORNERS = [
    ("slow", "slow_1p08V_125C", "slow_1p08V_125C", "slow"),
    ("fast", "fast_1p32V_m40C", "fast_1p32V_m55C", "fast"),
    ("typ", "typ_1p20V_25C", "typ_1p20V_25C", "typical"),
]

# Grade 1 figures
OCV = 0.05
AGING = 0.04
AGING_ROLES = ["slow"]
MAX_TRANSITION_NS = 1.0
MAX_CLOCK_TRANSITION_NS = 0.4


def fail(message):
    sys.exit(f"grade: {message}")


def liberty_header(path):
    text = path.read_text(errors="replace")[:20000]
    fields = {}
    for key in ("nom_voltage", "nom_temperature", "default_max_transition"):
        match = re.search(rf"\b{key}\s*:\s*(-?[\d.]+)", text)
        if not match:
            fail(f"{path} has no {key}")
        fields[key] = float(match.group(1))
    unit = re.search(r'\btime_unit\s*:\s*"([^"]+)"', text)
    if not unit or unit.group(1) != "1ns":
        fail(f"{path} is not in ns")
    return fields


def check_corner(path, suffix):
    whole, fraction, temperature = re.search(r"(\d+)p(\d+)V_(m?\d+)C$", suffix).groups()
    header = liberty_header(path)
    voltage = float(f"{whole}.{fraction}")
    celsius = float(temperature.replace("m", "-"))
    if abs(header["nom_voltage"] - voltage) > 1e-6 or abs(header["nom_temperature"] - celsius) > 1e-6:
        fail(f"{path} is characterised at {header['nom_voltage']} V {header['nom_temperature']} C, not {suffix}")
    # the grade only tightens the kit
    if header["default_max_transition"] < MAX_TRANSITION_NS:
        fail(f"{path} allows {header['default_max_transition']} ns, below the grade's {MAX_TRANSITION_NS} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/grade")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    flow_home = os.environ.get("FLOW_HOME")
    if not pdk_root or not flow_home:
        fail("PDK_ROOT and FLOW_HOME must be set")
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    platform = Path(flow_home) / "platforms" / "ihp-sg13g2"

    libraries = {}
    for corner, cell_suffix, sram_suffix, role in CORNERS:
        files = [kit / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{cell_suffix}.lib"]
        files += [kit / "sg13g2_sram" / "lib" / f"{macro}_{sram_suffix}.lib" for macro in MACROS]
        for path in files:
            if not path.is_file():
                fail(f"missing {path}")
        check_corner(files[0], cell_suffix)
        for path in files[1:]:
            check_corner(path, sram_suffix)
        libraries[corner] = files

    lefs = [kit / "sg13g2_sram" / "lef" / f"{macro}.lef" for macro in MACROS]
    gds = [kit / "sg13g2_sram" / "gds" / f"{macro}.gds" for macro in MACROS]
    for path in lefs + gds + [platform / "lef" / "sg13g2_tech.lef"]:
        if not path.is_file():
            fail(f"missing {path}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # flow settings
    lines = ["# written by flow/grade/grade.py from the installed kit"]
    for corner, *_ in CORNERS:
        name = {"slow": "SLOW", "fast": "FAST", "typ": "TYP"}[corner]
        lines.append(f"export {name}_LIB_FILES = " + " ".join(str(p) for p in libraries[corner]))
    lines.append("export LIB_FILES = $(SLOW_LIB_FILES)")
    lines.append("export ADDITIONAL_LEFS = " + " ".join(str(p) for p in lefs))
    lines.append("export ADDITIONAL_GDS = " + " ".join(str(p) for p in gds))
    (out / "grade.mk").write_text("\n".join(lines) + "\n")

    # constraint settings, read by the SDC in the flow and in sign-off
    tcl = ["# written by flow/grade/grade.py from the installed kit"]
    tcl.append(f"set ::grade(ocv) {OCV}")
    tcl.append(f"set ::grade(aging) {AGING}")
    tcl.append(f"set ::grade(aging_roles) {{{' '.join(AGING_ROLES)}}}")
    tcl.append(f"set ::grade(max_transition) {MAX_TRANSITION_NS}")
    tcl.append(f"set ::grade(max_clock_transition) {MAX_CLOCK_TRANSITION_NS}")
    for corner, cell_suffix, _, role in CORNERS:
        tcl.append(f"set ::grade(role,{corner}) {role}")
        tcl.append(f"set ::grade(liberty,{corner}) {{{' '.join(str(p) for p in libraries[corner])}}}")
    (out / "grade.tcl").write_text("\n".join(tcl) + "\n")

    print(f"grade: wrote {out / 'grade.mk'} and {out / 'grade.tcl'}")
    for corner, cell_suffix, sram_suffix, role in CORNERS:
        print(f"grade: {corner:4} cells {cell_suffix}, SRAMs {sram_suffix}, role {role}")
    print(f"grade: OCV {OCV:.0%} early and late, aging {AGING:.0%} late on cells at {', '.join(AGING_ROLES)}, "
          f"transition {MAX_TRANSITION_NS} ns data and {MAX_CLOCK_TRANSITION_NS} ns clock")


if __name__ == "__main__":
    main()
