#!/usr/bin/env python3
"""Chain file of a routed Bangor-FB database, traced from each scan_in port to its scan_out port.

Run as: openroad -python -exit scripts/chain_file.py DESIGN.odb OUTPUT [--flow-chains FILE]

The file has the layout of the one that the scan stage writes after global placement, so the same readers take it.
With --flow-chains, the traced chains must match the scan stage's file member for member.
"""

import argparse
import os
import sys
import traceback
from collections import Counter
from pathlib import Path

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chain_table import read_chains
from scan_chains import CHAINS, trace_chains

failures = []


def fail(message):
    failures.append(message)


def summary_line(index, members):
    flops = [(name, clock) for name, clock, _ in members if clock != "lockup"]
    counts = Counter(clock for _, clock in flops)
    clocks = ", ".join(f"{clock} {counts[clock]}" for clock in dict.fromkeys(clock for _, clock in flops))
    latches = []
    for position, (name, kind, launching) in enumerate(members):
        if kind != "lockup":
            continue
        following = next((clock for _, clock, _ in members[position + 1:] if clock != "lockup"), "")
        latches.append(f"{name} {launching}>{following}")
    return f"{index} scan_in[{index}] scan_out[{index}] {len(flops)} {{{clocks}}} {{{', '.join(latches)}}}"


def main():
    parser = argparse.ArgumentParser(prog="chain_file.py")
    parser.add_argument("odb", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--flow-chains", type=Path, help="chain file of the scan stage to compare with")
    arguments = parser.parse_args()
    if not arguments.odb.is_file():
        sys.exit(f"chain_file: FAIL, no file {arguments.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(arguments.odb))
    block = database.getChip().getBlock()

    chains = trace_chains(block, fail)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"traced chains {sorted(chains)}, planned 0 to {CHAINS - 1}")
    lines = [
        "# Bangor-FB scan chains in shift order, traced from the routed database by scripts/chain_file.py",
        f"# Database: {arguments.odb}",
        "# Shift with scan_en high and the SCAN instruction in the TAP. Length counts flops, lockup latches aside.",
        "# Position 1 is the flop that scan_in feeds, and the last position drives scan_out.",
        "# chain scan_in scan_out length {clock flops, ...} {lockup latch launching>capturing clock, ...}",
    ]
    lines += [summary_line(index, chains[index]) for index in sorted(chains)]
    lines += ["", "# order from scan_in to scan_out"]
    for index in sorted(chains):
        lines.append(f"chain {index}")
        for name, kind, launching in chains[index]:
            lines.append(f"  {name} lockup {launching}" if kind == "lockup" else f"  {name} {kind}")

    if arguments.flow_chains:
        _, order = read_chains(arguments.flow_chains)
        for index in sorted(chains):
            if order.get(index) != chains[index]:
                fail(f"chain {index} differs from {arguments.flow_chains}")

    if failures:
        for message in failures:
            print(f"FAIL {message}")
        sys.exit(f"chain_file: FAIL, {len(failures)} findings in {arguments.odb}")
    arguments.output.write_text("\n".join(lines) + "\n")
    lengths = [sum(1 for _, kind, _ in members if kind != "lockup") for members in chains.values()]
    latches = sum(1 for members in chains.values() for _, kind, _ in members if kind == "lockup")
    print(f"chain_file: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {latches} lockup latches, "
          f"written to {arguments.output}")


try:
    main()
except SystemExit:
    raise
except BaseException:
    traceback.print_exc()
    print("chain_file: FAIL, the script stopped on an error")
    sys.exit(1)
