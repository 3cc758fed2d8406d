#!/usr/bin/env python3
"""Four-state Icarus run of a Bangor-FB netlist: no control output may be unknown after reset."""

import argparse
import sys
import time
from pathlib import Path

import netlist_sim
from netlist_sim import fail

BENCH = Path("tests/xprop/xprop_tb.sv")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/bangor_fb/6_final.v", type=Path)
    parser.add_argument("--work", default="build/scancheck/xprop", type=Path)
    parser.add_argument("--skip-reset", action="store_true", help="never assert the resets, to see the check fail")
    parser.add_argument("--timeout", default=600, type=int, help="seconds for the simulation")
    parser.add_argument("--sdf", type=Path, help="delays to back-annotate, written by scripts/write_sdf.py")
    args = parser.parse_args()
    start = time.monotonic()

    work = args.work / (args.sdf.stem if args.sdf else args.netlist.stem)
    files = netlist_sim.prepare(args.netlist, work, args.sdf)
    plusargs = ["+skip_reset"] if args.skip_reset else []
    lines = netlist_sim.simulate(BENCH, "xprop_tb", files, work, plusargs, args.timeout)
    verdicts = [line for line in lines if line.startswith("XPROP")]
    print("\n".join(verdicts))
    if not verdicts or any("FAIL" in line for line in verdicts) or not verdicts[-1].startswith("XPROP PASS"):
        fail(f"unknown control outputs in {args.netlist}")
    print(f"PASS: control outputs of {args.netlist} known after reset, in {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
