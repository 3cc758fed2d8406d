#!/usr/bin/env python3
"""SDF of a Bangor-FB gate netlist at one corner, from its Liberty and the extracted parasitics, written by OpenSTA."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SRAMS = [f"RM_IHPSG13_1P_{size}_c2_bm_bist" for size in ("2048x64", "1024x16", "512x16")]
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def liberty_files(corner):
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
    cells, sram_corner = CORNERS[corner]
    files = [Path(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib", cells)]
    files += [Path(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib", f"{sram}_{sram_corner}.lib")
              for sram in SRAMS]
    for path in files:
        if not path.is_file():
            fail(f"Liberty {path} not found")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--spef", required=True, type=Path, help="parasitics of the same corner")
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    start = time.monotonic()

    for path in (args.netlist, args.spef):
        if not path.is_file():
            fail(f"{path} not found")
    args.out.parent.mkdir(parents=True, exist_ok=True)

    # Clocks are propagated so that the tree's slews reach the flops. No derate is set, because the simulation
    # wants the corner's nominal delays and not the sign-off's early and late bounds.
    commands = [f"read_liberty {path}" for path in liberty_files(args.corner)]
    commands += [
        f"read_verilog {args.netlist}",
        "link_design bangor_fb",
        f"read_spef {args.spef}",
        "create_clock -name core_clk -period 11.111 [get_ports core_clk]",
        "create_clock -name ring_clk -period 40.0 [get_ports ring_clk]",
        "create_clock -name tap_tck -period 100.0 [get_ports tap_tck]",
        "set_propagated_clock [all_clocks]",
        "set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk ring_clk tap_tck}]",
        "set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports -filter \"direction == input\" "
        "{core_rst_n ring_rst_n tap_trst_n cell_in_* carrier_out_* ring_in_* tap_tms tap_tdi scan_*}]",
        "set_load 0.020 [all_outputs]",
        "report_parasitic_annotation -report_unannotated",
        f"source {Path(__file__).resolve().parent / 'unloaded_drivers.tcl'}",
        f"write_sdf -divider . -include_typ -digits 4 -no_timestamp {args.out}",
    ]
    script = args.out.with_suffix(".tcl")
    script.write_text("\n".join(commands) + "\n")
    log = args.out.with_suffix(".log")
    result = subprocess.run(["sta", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "Error" in result.stdout + result.stderr:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"sta stopped (log {log})")

    # Every driver of the netlist must carry extracted parasitics
    counts = [int(count) for count in re.findall(r"^Found (\d+) (?:partially )?unannotated drivers", result.stdout,
                                                  re.MULTILINE)]
    if len(counts) != 2:
        fail(f"no parasitic annotation report from sta (log {log})")
    # A driver whose net has no load has no delay to annotate
    unloaded = set(re.findall(r"^unloaded driver (\S+)$", result.stdout, re.MULTILINE))
    if counts[0]:
        block = result.stdout.split("unannotated drivers.", 1)[1].split("Found", 1)[0]
        pins = [line.strip() for line in block.splitlines() if line.strip()]
        if len(pins) != counts[0]:
            fail(f"could not read the {counts[0]} unannotated drivers from the report (log {log})")
        skipped = [pin for pin in pins if pin in unloaded]
        if skipped:
            print(f"{len(skipped)} drivers without parasitics have no load: {', '.join(skipped)}")
        counts[0] -= len(skipped)
    if any(counts):
        fail(f"{counts[0]} drivers without parasitics and {counts[1]} partly without, in {args.spef} (log {log})")
    if not args.out.is_file() or args.out.stat().st_size == 0:
        fail(f"no SDF written to {args.out}")
    print(f"SDF of {args.netlist} at the {args.corner} corner, every driver annotated from {args.spef}: {args.out} "
          f"in {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
