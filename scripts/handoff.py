#!/usr/bin/env python3
"""Hand-off folder of one Bangor-FB build: the views gathered, each read back once, and a manifest.

Run as: python3 scripts/handoff.py --build BUILD [--views FOLDER] [--out FOLDER] [--rtl FOLDER]

The GDS is read by KLayout (scripts/handoff_gds.py), the LEF and Liberty views by OpenROAD
(flow/bangor_fb/readback_physical.tcl), the netlist with its SPEF and each mode's SDC by OpenSTA
(flow/bangor_fb/readback_timing.tcl), the netlist with supply pins by Yosys, and the chain file by the scan shift
simulation of the netlist. The manifest is written only when every read passes.
"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TOP = "bangor_fb"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture", "bist")
MANIFEST = "manifest.txt"
# Mode sessions must time the read-back exactly as the session that wrote their constraints
SLACK_TOLERANCE_NS = 0.0005
TOTAL_TOLERANCE_NS = 0.01
READ_TIMEOUT_S = 1800
# Printed by report_checks between clocks of unrelated periods, after the views are read
HARMLESS = ("STA-1010",)


def views_of(build, views):
    files = [
        (build / "6_final.gds", f"{TOP}.gds", "layout"),
        (views / f"{TOP}.lef", f"{TOP}.lef", "abstract"),
        (views / f"{TOP}.v", f"{TOP}.v", "gate netlist"),
        (views / f"{TOP}_power.v", f"{TOP}_power.v", "gate netlist with supply pins"),
    ]
    files += [(views / f"{TOP}_{corner}.lib", f"{TOP}_{corner}.lib", f"timing model, {corner}") for corner in CORNERS]
    files += [(views / f"{TOP}.{corner}.spef", f"{TOP}.{corner}.spef", f"parasitics, {corner}") for corner in CORNERS]
    files += [(views / f"{TOP}.{mode}.sdc", f"{TOP}.{mode}.sdc", f"constraints, {mode} mode") for mode in MODES]
    files.append((views / "scan_chains.txt", "scan_chains.txt", "scan chains, traced from the routed database"))
    return files


def wrapper(netlist, path):
    """A top that instantiates the block with every port on a port of its own name."""
    header = netlist.read_text()[:200000]
    module = re.search(rf"^module {TOP}\s*\((.*?)\);(.*?)^\s*(wire|{TOP}|sg13g2|RM_)", header, re.S | re.M)
    if module is None:
        raise ValueError(f"no module {TOP} header in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", module[2], re.M)
    if not declarations:
        raise ValueError(f"no port declarations in {netlist}")
    lines = [f"// Top for the read-back of the {TOP} abstract, written by scripts/handoff.py",
             f"module {TOP}_chip ({', '.join(name for _, _, name in declarations)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for _, _, name in declarations)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return len(declarations)


def run(command, log, environment, faults, label):
    """Run a read-back session; its output goes to the log, and a crash or time-out is a fault."""
    start = time.monotonic()
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=READ_TIMEOUT_S)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout.decode() if isinstance(timeout.stdout, bytes) else timeout.stdout or ""
        code = None
    except OSError as error:
        output, code = str(error), None
    log.write_text(output)
    lines = output.splitlines()
    if code is None:
        faults.append(f"{label}: did not finish within {READ_TIMEOUT_S} s or could not start ({log})")
    elif code != 0:
        faults.append(f"{label}: exit status {code} ({log})")
    for line in lines:
        if "readback: FAIL" in line:
            faults.append(f"{label}: {line.split('readback: ', 1)[1]}")
    print(f"  {label}: {time.monotonic() - start:.0f} s, log {log}")
    return lines


def kit_pins():
    """{cell: [(pin, direction, use)]} of every standard cell and SRAM in the kit's LEF views."""
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
    srams = sorted((Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef").glob("*.lef"))
    cells = {}
    for lef in [platform, *srams]:
        cell = pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                cell = words[1]
                cells[cell] = []
            elif words[:1] == ["PIN"] and cell:
                pin = [words[1], "inout", "SIGNAL"]
                cells[cell].append(pin)
            elif words[:1] == ["DIRECTION"] and pin:
                pin[1] = words[1].lower()
            elif words[:1] == ["USE"] and pin:
                pin[2] = words[1].rstrip(";")
            elif words[:1] == ["END"] and pin and words[1:2] == [pin[0]]:
                pin = None
    return cells


def supply_netlist(netlist, work, environment, faults, label):
    """Yosys links the netlist against stubs of the kit's cells with their LEF pins, supply pins included, and
    every supply pin of every instance must be on VDD (power pins) or VSS (ground pins)."""
    cells = kit_pins()
    stubs = ["// Kit cells with their LEF pins, written by scripts/handoff.py"]
    for cell, pins in cells.items():
        ports = {}
        for pin, direction, _ in pins:
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            name = bit[1] if bit else pin if re.fullmatch(r"\w+", pin) else f"\\{pin} "
            width = max(ports.get(name, (direction, 0))[1], int(bit[2]) + 1 if bit else 0)
            ports[name] = (direction, width)
        stubs.append(f"(* blackbox *) module {cell} ({', '.join(ports)});")
        stubs += [f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};" for name, (direction, width) in ports.items()]
        stubs.append("endmodule")
    (work / "kit_cells.v").write_text("\n".join(stubs) + "\n")
    script = f"read_verilog -lib {work / 'kit_cells.v'}; read_verilog {netlist}; hierarchy -check -top {TOP}; stat"
    lines = run(["yosys", "-p", script], work / "supply.log", environment, faults, label)
    if not any(line.startswith("End of script") for line in lines):
        faults.append(f"{label}: Yosys did not finish")
    lines.append("readback: views read")

    supplies = {cell: {pin: "VDD" if use == "POWER" else "VSS" for pin, _, use in pins if use in ("POWER", "GROUND")}
                for cell, pins in cells.items()}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\\\S+ |\w+)\s*\(([^()]*)\)")
    text = netlist.read_text()
    body = text[text.index(";", text.index(f"module {TOP}")) + 1:]
    count = 0
    checked = 0
    wrong = []
    for match in instance.finditer(body):
        cell = match[1]
        if cell in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        count += 1
        pins = {name.strip().lstrip("\\"): net.strip() for name, net in connection.findall(match[3])}
        for pin, rail in supplies.get(cell, {}).items():
            checked += 1
            if pins.get(pin) != rail:
                wrong.append(f"{match[2].strip()}/{pin} on {pins.get(pin, 'nothing')}")
    if not count or not checked:
        faults.append(f"{label}: no instance or no supply pin found in {netlist}")
    if wrong:
        faults.append(f"{label}: {len(wrong)} supply pins off their rail, first {wrong[0]}")
    lines.append(f"readback: instances {count}")
    print(f"    {count} instances, {checked} supply pins on their rail")
    return lines


def warnings_before(lines, marker, label, faults):
    """Warnings and errors printed while the views were read."""
    if marker not in lines:
        faults.append(f"{label}: the views were not all read")
        return
    found = [line for line in lines[:lines.index(marker)]
             if re.search(r"\b(warning|error)\b", line, re.I) and not any(code in line for code in HARMLESS)]
    if found:
        faults.append(f"{label}: {len(found)} warnings or errors while reading, first: {found[0].strip()}")


def slacks(lines, prefix):
    """{(corner, side): (worst slack, total negative slack)} from lines 'PREFIX corner side slack total'."""
    found = {}
    for line in lines:
        match = re.fullmatch(re.escape(prefix) + r"(\w+) (max|min) (-?[\d.]+) (-?[\d.]+)", line)
        if match:
            found[(match[1], match[2])] = (float(match[3]), float(match[4]))
    return found


def figures(lines, pattern):
    return {match.groups()[:-1]: float(match.groups()[-1]) for line in lines if (match := re.fullmatch(pattern, line))}


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown (not a git checkout)"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    files = [line[3:] for line in changed.stdout.splitlines()]
    return head.stdout.strip() + (f" with local changes to {', '.join(files)}" if files else "")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(prog="handoff.py")
    parser.add_argument("--build", type=Path, required=True, help="build folder of the sign-off run")
    parser.add_argument("--views", type=Path, help="views folder (default BUILD/views)")
    parser.add_argument("--out", type=Path, help="hand-off folder (default BUILD/handoff)")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"), help="RTL that the build was made from")
    arguments = parser.parse_args()
    build = arguments.build
    views = arguments.views or build / "views"
    out = arguments.out or build / "handoff"
    work = out.parent / f"{out.name}_readback"
    faults = []

    # Gather
    files = views_of(build, views)
    missing = [str(source) for source, _, _ in files if not source.is_file()]
    if missing:
        sys.exit(f"handoff: FAIL, missing views: {', '.join(missing)}")
    for folder in (out, work):
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
    for source, name, _ in files:
        shutil.copyfile(source, out / name)
    print(f"handoff: {len(files)} files from {build} gathered in {out}")

    # Read-back
    environment = dict(os.environ, HANDOFF_DIR=str(out))
    top = work / f"{TOP}_chip.v"
    try:
        ports = wrapper(out / f"{TOP}.v", top)
    except (OSError, ValueError) as error:
        sys.exit(f"handoff: FAIL, {error}")
    print(f"handoff: reading back, {ports} port declarations")
    lines = run(["openroad", "-no_init", "-exit", "flow/bangor_fb/readback_physical.tcl"], work / "physical.log",
                dict(environment, WRAPPER=str(top)), faults, "LEF and Liberty in OpenROAD")
    warnings_before(lines, next((line for line in lines if line.startswith("readback: abstract")), ""),
                    "LEF and Liberty in OpenROAD", faults)
    if "readback: PASS, abstract and timing models" not in lines:
        faults.append("LEF and Liberty in OpenROAD: no PASS line")

    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", (out / f"{TOP}.lef").read_text(), re.M)
    if size is None:
        faults.append(f"no SIZE in {TOP}.lef")
    else:
        lines = run(["klayout", "-zz", "-rd", f"gds={out / f'{TOP}.gds'}", "-rd", f"width={size[1]}", "-rd",
                     f"height={size[2]}", "-r", "scripts/handoff_gds.py"], work / "gds.log", environment, faults,
                    "GDS in KLayout")
        if "readback: PASS, GDS" not in lines:
            faults.append("GDS in KLayout: no PASS line")

    # The chain file drives a shift through every chain of the netlist
    lines = run([sys.executable, "scripts/scan_shift.py", str(out / f"{TOP}.v"), "--chains", str(out / "scan_chains.txt"),
                 "--synth-log", str(build / "logs/1_synth.log"), "--rtl", str(arguments.rtl), "--work", str(work / "scan")],
                work / "chains.log",
                environment, faults,
                "chain file in the scan shift simulation of the netlist")
    if not any(line.startswith("PASS: scan flush, load, capture and unload") for line in lines):
        faults.append("chain file in the scan shift simulation of the netlist: no PASS line")

    counts = {}
    for mode in (*MODES, "supply"):
        label = f"netlist, SPEF and {mode} SDC in OpenSTA" if mode != "supply" else "netlist with supply pins in Yosys"
        if mode == "supply":
            lines = supply_netlist(out / f"{TOP}_power.v", work, environment, faults, label)
            counts[mode] = figures(lines, r"readback: (instances) (\d+)").get(("instances",))
            continue
        lines = run(["sta", "-no_init", "-exit", "flow/bangor_fb/readback_timing.tcl"], work / f"{mode}.log",
                    dict(environment, MODE=mode), faults, label)
        warnings_before(lines, "readback: views read", label, faults)
        counts[mode] = figures(lines, r"readback: (instances) (\d+)").get(("instances",))
        measured = slacks(lines, "readback: slack ")
        written = views / f"{TOP}.{mode}.slack"
        expected = slacks(written.read_text().splitlines(), "") if written.is_file() else {}
        if not expected:
            faults.append(f"{label}: no slacks of the writing session in {written}")
        for key, (slack, total) in expected.items():
            if key not in measured:
                faults.append(f"{label}: no {' '.join(key)} slack")
                continue
            if abs(measured[key][0] - slack) > SLACK_TOLERANCE_NS:
                faults.append(f"{label}: {' '.join(key)} slack {measured[key][0]:.4f} ns, {slack:.4f} ns when written")
            if abs(measured[key][1] - total) > TOTAL_TOLERANCE_NS:
                faults.append(f"{label}: {' '.join(key)} total negative slack {measured[key][1]:.4f} ns, "
                              f"{total:.4f} ns when written")
        if measured:
            print("    worst and total negative slack, ns: " + ", ".join(
                f"{corner} {side} {slack:.3f} {total:.3f}" for (corner, side), (slack, total) in sorted(measured.items())))
    for corner in CORNERS:
        label = f"netlist and {corner} SPEF in OpenSTA"
        lines = run(["sta", "-no_init", "-exit", "flow/bangor_fb/readback_timing.tcl"], work / f"annotation_{corner}.log",
                    dict(environment, MODE="annotation", CORNER=corner), faults, label)
        warnings_before(lines, "readback: views read", label, faults)
        found = {match[2]: int(match[1]) for line in lines
                 if (match := re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line))}
        if sorted(found) != ["partially unannotated", "unannotated"]:
            faults.append(f"{label}: no parasitic annotation report")
        # The report lists each unannotated driver under its count; one whose net has no load is not a fault
        unloaded = {line.split()[-1] for line in lines if line.startswith("unloaded driver ")}
        listed = []
        if found.get("unannotated"):
            start = lines.index(f"Found {found['unannotated']} unannotated drivers.") + 1
            listed = [line.strip() for line in lines[start:start + found["unannotated"]]]
        if any(pin in unloaded for pin in listed):
            skipped = [pin for pin in listed if pin in unloaded]
            print(f"    {len(skipped)} unannotated drivers have no load: {', '.join(skipped)}")
            found["unannotated"] -= len(skipped)
        for kind, count in found.items():
            if count:
                faults.append(f"{label}: {count} {kind} drivers")
        print(f"    {found.get('unannotated')} unannotated and {found.get('partially unannotated')} partially "
              "unannotated drivers")

    if len({value for value in counts.values()}) != 1 or None in counts.values():
        faults.append(f"instance counts differ between the sessions: {counts}")

    if faults:
        for message in faults:
            print(f"FAIL {message}")
        sys.exit(f"handoff: FAIL, {len(faults)} faults in the read-back of {out}; no manifest written")

    # Manifest
    database = build / "6_final.odb"
    lines = [
        "# Bangor-FB hand-off, gathered by scripts/handoff.py",
        f"commit {commit()}",
        f"build {build}, database 6_final.odb sha256 {sha256(database) if database.is_file() else 'missing'}",
        "read back, all passed: GDS in KLayout, LEF and Liberty in OpenROAD, the netlist with the SPEF of each corner "
        "and the SDC of each mode in OpenSTA, the netlist with supply pins in Yosys, the chain file in the scan shift "
        "simulation of the netlist",
        "",
        "# file, bytes, sha256, contents",
    ]
    for _, name, contents in files:
        path = out / name
        lines.append(f"{name} {path.stat().st_size} {sha256(path)} {contents}")
    (out / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"handoff: PASS, {len(files)} files read back and listed in {out / MANIFEST}")


if __name__ == "__main__":
    main()
