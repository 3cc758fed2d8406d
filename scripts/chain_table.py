#!/usr/bin/env python3
"""Chain table of doc/test.rst, from a chain file.

Run as: python3 scripts/chain_table.py CHAIN_FILE --run NAME [--doc doc/test.rst] [--check]

The table goes between the 'chain table' comment lines of the document. With --check the document is only compared
with the table, and a difference fails.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from doc_tables import list_table, replace_section

CHAINS = 16
BEGIN = ".. chain table begin"
END = ".. chain table end"


def read_chains(path):
    """Summary rows {chain: (length, {clock: flops}, [latch])} and order {chain: [(name, clock or 'lockup', launching)]}.

    A line that is not understood raises ValueError.
    """
    summary = {}
    order = defaultdict(list)
    chain = None
    in_order = False
    row = re.compile(r"^(\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) \{(.*)\} \{(.*)\}$")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            in_order = in_order or line.startswith("# order")
            continue
        match = row.match(line)
        if match and not in_order:
            index = int(match[1])
            domains = [part.strip() for part in match[5].split(",") if part.strip()]
            latches = [part.strip() for part in match[6].split(",") if part.strip()]
            if int(match[2]) != index or int(match[3]) != index or \
                    not all(re.fullmatch(r"\S+ \d+", item) for item in domains) or \
                    not all(re.fullmatch(r"\S+ \S+>\S+", item) for item in latches):
                raise ValueError(f"{path}:{number}: line not understood: {line[:80]}")
            summary[index] = (int(match[4]), {item.split()[0]: int(item.split()[1]) for item in domains},
                              [item.split()[0] for item in latches])
            continue
        match = re.fullmatch(r"chain (\d+)", line)
        if match and in_order:
            chain = int(match[1])
            continue
        match = re.fullmatch(r"  (\S+) (lockup )?(\S+)", line)
        if match and in_order and chain is not None:
            order[chain].append((match[1], "lockup" if match[2] else match[3], match[3] if match[2] else None))
            continue
        raise ValueError(f"{path}:{number}: line not understood: {line[:80]}")
    return summary, dict(order)


def segments(members):
    """Clock segments as (clock, first, last) in flop positions from scan_in, and latches as (name, after)."""
    runs = []
    latches = []
    position = 0
    for name, kind, _ in members:
        if kind == "lockup":
            latches.append((name, position))
            continue
        position += 1
        if runs and runs[-1][0] == kind:
            runs[-1][2] = position
        else:
            runs.append([kind, position, position])
    return runs, latches


def table(summary, order, source, run):
    faults = []
    if sorted(summary) != list(range(CHAINS)) or sorted(order) != list(range(CHAINS)):
        faults.append(f"{source} lists chains {sorted(summary)} with orders {sorted(order)}, planned 0 to {CHAINS - 1}")
    rows = []
    for index in sorted(set(summary) & set(order)):
        length, domains, latch_names = summary[index]
        runs, latches = segments(order[index])
        if sum(last - first + 1 for _, first, last in runs) != length:
            faults.append(f"chain {index}: summary length {length} differs from its order")
        counted = defaultdict(int)
        for clock, first, last in runs:
            counted[clock] += last - first + 1
        if dict(counted) != domains or [name for name, _ in latches] != latch_names:
            faults.append(f"chain {index}: summary clocks or latches differ from its order")
        for clock, previous in zip(runs[1:], runs):
            if not any(after == previous[2] for _, after in latches):
                faults.append(f"chain {index}: no lockup latch where {previous[0]} passes to {clock[0]}")
        rows.append((str(index), f"``scan_in[{index}]``", f"``scan_out[{index}]``", str(length),
                     ", ".join(f"``{clock}`` {first} to {last}" for clock, first, last in runs),
                     ", ".join(f"``{name}`` after {after}" for name, after in latches) or "none"))
    if faults:
        raise ValueError("; ".join(faults))
    lengths = [int(row[3]) for row in rows]
    latch_count = sum(len(summary[index][2]) for index in summary)
    title = (f"Scan chains of run {run}: {sum(lengths)} flops in chains of {min(lengths)} to {max(lengths)}, "
             f"{latch_count} lockup latches")
    header = ("Chain", "Scan input", "Scan output", "Flops", "Clock of each segment (flop positions)",
              "Lockup latch (after position)")
    return [f"{BEGIN}: written by scripts/chain_table.py from the chain file of run {run}", "",
            *list_table(title, header, rows), END]


def main():
    parser = argparse.ArgumentParser(prog="chain_table.py")
    parser.add_argument("chains", type=Path)
    parser.add_argument("--run", required=True, help="run that the chain file comes from")
    parser.add_argument("--doc", type=Path, default=Path("doc/test.rst"))
    parser.add_argument("--check", action="store_true", help="compare the document with the table only")
    arguments = parser.parse_args()
    try:
        summary, order = read_chains(arguments.chains)
        lines = table(summary, order, arguments.chains, arguments.run)
    except (OSError, ValueError) as error:
        sys.exit(f"chain_table: FAIL, {error}")
    try:
        text, updated = replace_section(arguments.doc, lines, BEGIN, END)
    except (OSError, ValueError) as error:
        sys.exit(f"chain_table: FAIL, {error}")
    if arguments.check:
        if updated != text:
            sys.exit(f"chain_table: FAIL, the table in {arguments.doc} differs from {arguments.chains}")
        print(f"chain_table: {arguments.doc} agrees with {arguments.chains}")
        return
    arguments.doc.write_text("\n".join(updated) + "\n")
    print(f"chain_table: {len(summary)} chains from {arguments.chains} written to {arguments.doc}")


if __name__ == "__main__":
    main()
