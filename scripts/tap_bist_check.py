#!/usr/bin/env python3
"""TAP, memory BIST and test mode of a Bangor-FB netlist through its ports, in Icarus with the kit's cell models."""

import argparse
import re
import sys
import time
from pathlib import Path

import netlist_sim
from netlist_sim import fail

BENCH = Path("tests/tap_bist/tap_bist_tb.sv")
SCAN_SECTION = "TAPBIST scan section"
MARCH_OPERATIONS = 20480
BIST_CYCLE_LIMIT = 30000
SYMBOL_MACROS = [f"u_symbol_port_b{bank}_m{macro}" for bank in range(2) for macro in range(6)]
MACROS = SYMBOL_MACROS + ["u_pilot_port", "u_tone_port"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/bangor_fb/6_final.v", type=Path)
    parser.add_argument("--work", default="build/tapbist", type=Path)
    parser.add_argument("--idcode", default="1B2F0001", help="expected IDCODE in hex")
    parser.add_argument("--fault-macro", choices=MACROS, help="make one bit of one word of this macro's model stick")
    parser.add_argument("--fault-address", default=0, type=int, help="word of the stuck bit")
    parser.add_argument("--fault-bit", default=0, type=int, help="bit of the stuck bit")
    parser.add_argument("--fault-value", default=1, type=int, choices=(0, 1), help="value of the stuck bit")
    parser.add_argument("--timeout", default=300, type=int, help="seconds for the simulation")
    args = parser.parse_args()
    start = time.monotonic()

    if re.fullmatch(r"(0x)?[0-9a-fA-F]{1,8}", args.idcode) is None:
        fail(f"--idcode {args.idcode} is not a 32-bit hex value")
    idcode = int(args.idcode, 16)
    plusargs = [f"+idcode={idcode:08x}"]
    if args.fault_macro:
        plusargs += [f"+fault_macro={args.fault_macro}", f"+fault_address={args.fault_address}",
                     f"+fault_bit={args.fault_bit}", f"+fault_value={args.fault_value}"]
        print(f"fault: {args.fault_macro} word {args.fault_address} bit {args.fault_bit} stuck at {args.fault_value}")
    if idcode != 0x1B2F0001:
        print(f"expected IDCODE {idcode:08x}, not the specification's 1b2f0001")

    work = args.work / args.netlist.stem
    files = netlist_sim.prepare(args.netlist, work)
    lines = netlist_sim.simulate(BENCH, "tap_bist_tb", files, work, plusargs, args.timeout)

    # Bench lines, and errors of the SRAM models outside the scan section
    # Shifting drives the macro pins with chain data, so the models' access rule is not judged there.
    verdicts = []
    judged_errors = []
    scan_errors = 0
    in_scan = False
    fault_seen = False
    for line in lines:
        if line.startswith(SCAN_SECTION):
            in_scan = True
        if line.startswith("TAPBIST"):
            verdicts.append(line)
        elif line.startswith(("ERROR", "FATAL")) or "assert" in line.lower():
            if in_scan:
                scan_errors += 1
            else:
                judged_errors.append(line)
        elif args.fault_macro and re.search(rf"{args.fault_macro}\S*.*: bit {args.fault_bit} of word "
                                            rf"{args.fault_address} stuck at {args.fault_value}$", line):
            fault_seen = True
    print("\n".join(verdicts))
    if judged_errors:
        print("\n".join(judged_errors[:20]))
    if scan_errors:
        print(f"note: {scan_errors} SRAM model errors while the chains shifted, not judged")
    if args.fault_macro and not fault_seen:
        fail(f"no SRAM model took the fault on {args.fault_macro}")

    cycles = [int(match.group(1)) for line in verdicts if (match := re.fullmatch(r"TAPBIST bist_cycles (\d+)", line))]
    if cycles:
        print(f"bist_cycles {cycles[0]} on {args.netlist} (specification: {MARCH_OPERATIONS} operations plus a few "
              f"cycles, limit {BIST_CYCLE_LIMIT})")
    else:
        print(f"bist_cycles not measured on {args.netlist}")

    if not verdicts or verdicts[-1] != "TAPBIST PASS" or any("FAIL" in line for line in verdicts):
        fail(f"TAP and BIST of {args.netlist}")
    if judged_errors:
        fail(f"{len(judged_errors)} errors of the simulation models on {args.netlist}")
    if not cycles:
        fail(f"no BIST cycle count from {args.netlist}")
    print(f"PASS: TAP, BIST and test mode of {args.netlist} in {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
