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


WORDS = {**{macro: 2048 for macro in SYMBOL_MACROS}, "u_pilot_port": 1024, "u_tone_port": 512}
FAILURE_COUNT_LIMIT = 16383

# March C- as the specification gives it: address order and operations of each element
MARCH = [("up", ["w0"]), ("up", ["r0", "w1"]), ("up", ["r1", "w0"]), ("down", ["r0", "w1"]), ("down", ["r1", "w0"]),
         ("up", ["r0"])]


def march_result(words, faults):
    """Fail bit, saturating failure count and first failing word of a macro with the given faults."""
    def read_bit(address, bit, written):
        value = written
        for kind, word, fault_bit, fault_value in faults:
            if fault_bit != bit or (kind == "word" and word != address):
                continue
            if fault_value == "invert":
                value = 1 - value
            else:
                value = int(str(fault_value)[-1])
        return value

    stored = [0] * words
    count = 0
    first = None
    bits = sorted({fault_bit for _, _, fault_bit, _ in faults})
    for order, operations in MARCH:
        for address in (range(words) if order == "up" else range(words - 1, -1, -1)):
            for operation in operations:
                value = int(operation[1])
                if operation[0] == "w":
                    stored[address] = value
                elif any(read_bit(address, bit, stored[address]) != value for bit in bits):
                    count = min(count + 1, FAILURE_COUNT_LIMIT)
                    first = address if first is None else first
    return (1 if count else 0), count, (first or 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/bangor_fb/6_final.v", type=Path)
    parser.add_argument("--work", default="build/tapbist", type=Path)
    parser.add_argument("--idcode", default="1B2F0001", help="expected IDCODE in hex")
    parser.add_argument("--fault-macro", choices=MACROS, help="make one bit of one word of this macro's model stick")
    parser.add_argument("--fault-address", default=0, type=int, help="word of the stuck bit")
    parser.add_argument("--fault-bit", default=0, type=int, help="bit of the stuck bit")
    parser.add_argument("--fault-value", default=1, type=int, choices=(0, 1), help="value of the stuck bit")
    parser.add_argument("--column-fault-macro", choices=MACROS,
                        help="make one bit of every word of this macro's model read inverted or stuck")
    parser.add_argument("--column-fault-bit", default=0, type=int)
    parser.add_argument("--column-fault-kind", default="invert", choices=("invert", "stuck0", "stuck1"))
    parser.add_argument("--expect-pass", action="store_true",
                        help="expect every macro to pass even with faults, to see the check fail")
    parser.add_argument("--bist-only", action="store_true", help="end the run after the first BIST's results")
    parser.add_argument("--core-period", type=float, help="core clock period in ns in place of 11.111")
    parser.add_argument("--timeout", default=300, type=int, help="seconds for the simulation")
    parser.add_argument("--sdf", type=Path, help="delays to back-annotate, written by scripts/write_sdf.py")
    args = parser.parse_args()
    start = time.monotonic()

    if re.fullmatch(r"(0x)?[0-9a-fA-F]{1,8}", args.idcode) is None:
        fail(f"--idcode {args.idcode} is not a 32-bit hex value")
    idcode = int(args.idcode, 16)
    plusargs = [f"+idcode={idcode:08x}"]
    if args.bist_only:
        plusargs.append("+bist_only")
    if args.sdf:
        plusargs.append("+tdo_window=50")
    if args.core_period:
        plusargs.append(f"+core_period_ps={round(args.core_period * 1000)}")
        print(f"core clock period {args.core_period} ns, not the specification's 11.111 ns")
    faults = {}
    if args.fault_macro:
        plusargs += [f"+fault_macro={args.fault_macro}", f"+fault_address={args.fault_address}",
                     f"+fault_bit={args.fault_bit}", f"+fault_value={args.fault_value}"]
        print(f"fault: {args.fault_macro} word {args.fault_address} bit {args.fault_bit} stuck at {args.fault_value}")
        faults.setdefault(args.fault_macro, []).append(("word", args.fault_address, args.fault_bit, args.fault_value))
    if args.column_fault_macro:
        kind = "invert" if args.column_fault_kind == "invert" else "stuck"
        plusargs += [f"+column_fault_macro={args.column_fault_macro}", f"+column_fault_bit={args.column_fault_bit}",
                     f"+column_fault_kind={kind}"]
        if kind == "stuck":
            plusargs.append(f"+column_fault_value={args.column_fault_kind[-1]}")
        print(f"fault: {args.column_fault_macro} bit {args.column_fault_bit} of every word, {args.column_fault_kind}")
        faults.setdefault(args.column_fault_macro, []).append(("column", None, args.column_fault_bit,
                                                               args.column_fault_kind))
    for macro, macro_faults in faults.items():
        expected = march_result(WORDS[macro], macro_faults)
        print(f"expected from March C-: {macro} fail {expected[0]}, failure count {expected[1]}, "
              f"first failing word {expected[2]}")
        if not args.expect_pass:
            plusargs.append(f"+expect_macro{MACROS.index(macro)}={expected[0]},{expected[1]},{expected[2]}")
    if args.expect_pass and faults:
        print("every macro expected to pass in spite of the faults")
    if idcode != 0x1B2F0001:
        print(f"expected IDCODE {idcode:08x}, not the specification's 1b2f0001")

    work = args.work / (args.sdf.stem if args.sdf else args.netlist.stem)
    files = netlist_sim.prepare(args.netlist, work, args.sdf)
    lines = netlist_sim.simulate(BENCH, "tap_bist_tb", files, work, plusargs, args.timeout)

    # Bench lines, and errors of the SRAM models outside the scan section
    # Shifting drives the macro pins with chain data, so the models' access rule is not judged there.
    verdicts = []
    judged_errors = []
    scan_errors = 0
    in_scan = False
    fault_seen = False
    column_fault_seen = False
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
        elif args.column_fault_macro and re.search(rf"{args.column_fault_macro}\S*.*: bit {args.column_fault_bit} "
                                                   rf"of every word", line):
            column_fault_seen = True
    print("\n".join(verdicts))
    if judged_errors:
        print("\n".join(judged_errors[:20]))
    if scan_errors:
        print(f"note: {scan_errors} SRAM model errors while the chains shifted, not judged")
    if args.fault_macro and not fault_seen:
        fail(f"no SRAM model took the fault on {args.fault_macro}")
    if args.column_fault_macro and not column_fault_seen:
        fail(f"no SRAM model took the column fault on {args.column_fault_macro}")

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
