#!/usr/bin/env python3
"""Scan shift simulation of a Bangor-FB netlist through every chain of its chain description."""

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

import netlist_sim
from netlist_sim import fail

CHAINS = 16
BENCH = Path("tests/scan/scan_shift_tb.sv")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LOCKUP = "sg13g2_dllrq_1"


def read_description(path):
    """Header lengths and the listed shift order of each chain."""
    if not path.is_file():
        fail(f"chain description {path} not found")
    headers = {}
    orders = {}
    chain = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.match(r"(\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) ", line)
        start = re.match(r"chain (\d+)$", line)
        element = re.match(r"\s+(\S+) (lockup )?(\w+)$", line)
        if header:
            index, port_in, port_out, length = map(int, header.groups())
            if not index == port_in == port_out:
                fail(f"{path}:{number}: chain {index} is not on scan_in[{index}] and scan_out[{index}]")
            headers[index] = length
        elif start:
            chain = int(start.group(1))
            orders[chain] = []
        elif element and chain is not None:
            orders[chain].append((element.group(1).replace("\\", ""), element.group(2) is not None))
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")

    if sorted(headers) != list(range(CHAINS)) or sorted(orders) != list(range(CHAINS)):
        fail(f"{path} does not describe chains 0 to {CHAINS - 1}")
    for chain in range(CHAINS):
        listed = sum(1 for name, lockup in orders[chain] if not lockup)
        if listed != headers[chain]:
            fail(f"chain {chain}: header length {headers[chain]}, but {listed} flops listed in its shift order")
    return headers, orders


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), with assign statements folded into net aliases."""
    text = path.read_text()
    instances = {}
    alias = {}
    identifier = r"(\\\S+|[\w\[\]\.']+)"
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith(("module", "input", "output", "wire", "endmodule")) or not statement:
            continue
        assignment = re.fullmatch(rf"assign\s+{identifier}\s*=\s*{identifier}", statement)
        if assignment:
            alias[assignment.group(1).strip().lstrip("\\")] = assignment.group(2).strip().lstrip("\\")
            continue
        instance = re.match(rf"(\w+)\s+{identifier}\s*\((.*)\)$", statement, re.DOTALL)
        if instance is None:
            fail(f"{path}: unparsed statement '{statement[:120]}'")
        pins = {pin: net.strip().lstrip("\\")
                for pin, net in re.findall(rf"\.(\w+)\(\s*{identifier}?\s*\)", instance.group(3))}
        instances[instance.group(2).strip().lstrip("\\")] = (instance.group(1), pins)
    return instances, alias


def trace_chains(instances, alias):
    """Each chain's elements from scan_in to scan_out, following Q to SCD through buffers and lockup latches."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("SCD", "A") or (cell == LOCKUP and pin == "D"):
                loads.setdefault(net, []).append((name, pin))
    ends = {}
    for port, net in alias.items():
        ends.setdefault(net, []).append(port)

    def next_elements(net):
        found = []
        pending = [(net, False)]
        while pending:
            net, inverted = pending.pop()
            found += [(port, inverted) for port in ends.get(net, []) if port.startswith("scan_out[")]
            if net.startswith("scan_out["):
                found.append((net, inverted))
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if pin == "SCD" or (cell == LOCKUP and pin == "D"):
                    found.append((name, inverted))
                elif PASS_THROUGH.match(cell):
                    pending.append((pins["X"], inverted))
                elif INVERTER.match(cell):
                    pending.append((pins["Y"], not inverted))
        return found

    chains = {}
    for chain in range(CHAINS):
        elements = []
        inverted = False
        net = f"scan_in[{chain}]"
        while True:
            found = next_elements(net)
            if len(found) != 1:
                where = f"after {elements[-1]}" if elements else f"at scan_in[{chain}]"
                fail(f"chain {chain}: {len(found)} scan successors {where}: {[name for name, _ in found][:6]}")
            name, flipped = found[0]
            inverted ^= flipped
            if name.startswith("scan_out["):
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                break
            if len(elements) > 20000 or name in elements:
                fail(f"chain {chain} loops at {name}")
            elements.append(name)
            net = instances[name][1]["Q"]
        if inverted:
            fail(f"chain {chain} inverts between scan_in and scan_out")
        chains[chain] = elements
    return chains


def recoded_state_registers(log):
    """Registers that synthesis re-encoded as state machines, from its log; their bits do not match the RTL's."""
    if not log.is_file():
        fail(f"synthesis log {log} not found, so the re-encoded state registers are unknown")
    return set(name.lstrip("\\") for name in re.findall(r"^Extracting FSM `(\S+)'", log.read_text(), re.MULTILINE))


def rtl_hierarchy(files):
    """Each RTL module's file, inputs, outputs, aliases and instances as (name, module, {port: signal})."""
    texts = {}
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
            texts[match.group(1)] = (path.name, match.group(2))
    modules = {}
    for name, (file_name, body) in texts.items():
        plain = re.sub(r"\[[^\[\]]*\]", "", re.sub(r"\[[^\[\]]*\]", "", body))
        outputs = set(re.findall(r"\boutput\s+[^,;()]*?(\w+)\s*(?=[,;)])", plain))
        inputs = set(re.findall(r"\binput\s+[^,;()]*?(\w+)\s*(?=[,;)])", plain))
        aliases = {name: expression.strip() for name, expression in
                   re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]+);", body)}
        # Registers that synthesis may merge: assigned nowhere but in one reset branch and one identical load
        targets = {}
        for block in re.findall(r"always_ff\b(.*?)(?=always_ff\b|\Z)", body, re.DOTALL):
            for target, value in re.findall(r"^\s*(\w+)\s*<=\s*([^;]+);", block, re.MULTILINE):
                targets.setdefault(target, []).append(" ".join(value.split()))
        twins = {}
        for target, values in targets.items():
            if len(values) == 2 and len(set(values)) == 2:
                twins.setdefault(tuple(values), []).append(target)
        merged = {target: group for group in twins.values() if len(group) > 1 for target in group}
        lows = {name: int(low) for low, name in re.findall(r"\[[^\[\]:]+:\s*(\d+)\s*\]\s*(\w+)\s*[;,=]", body)}
        parameters = dict(re.findall(r"\bparameter\s+(?:int\s+)?(\w+)\s*=\s*(\d+)\s*[,;)\n]", body))
        instances = []
        for statement in body.split(";"):
            match = re.search(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\((.*)\)\s*$", statement,
                              re.DOTALL)
            if match and match.group(1) in texts:
                connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", match.group(3)))
                instances.append((match.group(2), match.group(1), connections))
        modules[name] = {"file": file_name, "inputs": inputs, "outputs": outputs, "aliases": aliases,
                         "instances": instances, "parameters": parameters, "lows": lows,
                         "merged": merged, "loads": targets}
    # A parameter that some instance overrides has no single value
    for name, (file_name, body) in texts.items():
        for module in modules.values():
            for parameter in list(module["parameters"]):
                if re.search(rf"#\s*\([^;]*\.{parameter}\s*\(", body):
                    del module["parameters"][parameter]
    return modules


# Aliases made of names, members, constant selects and concatenations can be deposited through
ALIAS = re.compile(r"[\w\s.{},\[\]+\-]+")


def register_scope(register, modules, top="bangor_fb"):
    """The RTL expression behind a register name, following ports between instances and aliases, and its module."""
    for _ in range(16):
        parts = register.split(".")
        scopes = [(top, 0)]
        for index, part in enumerate(parts[:-1]):
            instance = next((entry for entry in modules.get(scopes[-1][0], {}).get("instances", [])
                             if entry[0] == part), None)
            if instance:
                scopes.append((instance[1], index + 1))
        module, depth = scopes[-1]
        signal = parts[-1]
        entry = modules.get(module)
        if entry is None:
            return "dut." + register, module
        moved = None
        expression = entry["aliases"].get(signal)
        if expression and re.fullmatch(r"\w+", expression):
            moved = parts[:-1] + [expression]
        elif expression and ALIAS.fullmatch(expression):
            # Names that start a primary or stand in a select belong to this scope, and members follow a dot.
            # Each name is followed on to its own variable, and parameters are replaced by their value.
            scope = ".".join(parts[:-1])

            def variable(match):
                name = match.group(1)
                if name in entry["parameters"]:
                    return entry["parameters"][name]
                return register_scope(f"{scope}.{name}" if scope else name, modules, top)[0]

            return re.sub(r"(?<![.\w'])([A-Za-z_]\w*)", variable, expression), module
        for instance, instance_module, connections in entry["instances"]:
            for port, connected in connections.items():
                if connected == signal and port in modules.get(instance_module, {}).get("outputs", set()):
                    moved = parts[:-1] + [instance, port]
        if moved is None and signal in entry["inputs"] and len(scopes) > 1:
            parent, parent_depth = scopes[-2]
            instance_name = parts[depth - 1]
            for instance, instance_module, connections in modules[parent]["instances"]:
                if instance == instance_name and signal in connections:
                    moved = parts[:depth - 1] + [connections[signal]]
        if moved is None:
            return "dut." + register, module
        register = ".".join(moved)
    return "dut." + register, module


def rtl_state(flops, registers_file, captured_file, resets, lows, machines, copies=(), bit_copies=()):
    """Tasks that deposit the loaded state into the RTL registers and write the captured state out.

    A flop whose register resets to 1 was built as an inverted flop, since the kit's scan flops reset to 0, so its
    bit is inverted between the chain and the RTL. The RTL's reset values are read before the deposit to find them.
    The re-encoded state machines are set to state 0, whose one-hot flop is the inverted one that the load clears.
    A bit that no scan flop carries was removed by synthesis, as unused or constant or merged into an equal bit, so it
    is made unknown, and every RTL register that it reaches captures an unknown and is left out of the comparison.
    One RTL variable can be reached under several names, such as a packed struct and one of its members, or a vector
    and one of its elements. The load therefore runs in three passes: every reset value is read, then every deposited
    name is made unknown, and only then are the loaded bits written, each into the variable's present value. A
    deposit of the whole struct thus cannot turn the bits of a member deposited before it back to unknown.
    A register that synthesis merged into a register of another module gets its twin's bit after the deposit (see
    merged_elsewhere).
    Returns the lines and, for each register, the task and line number of every line that names it, so that compile
    errors can be traced.
    """
    width = 512
    groups = {}
    for index, (flop, register) in enumerate(flops):
        if register is not None:
            groups.setdefault(register[0], []).append((index, register[1]))
    count = len(flops)
    load = ["task automatic load_registers();", f"  logic [{width - 1}:0] value;", "  int low;", "  logic copied;",
            f"  logic loaded [0:{count - 1}];", f"  logic reset_flop [0:{count - 1}];",
            f'  $readmemb("{registers_file}", loaded);', f'  $readmemb("{resets}", reset_flop);']
    write = ["task automatic write_registers();", f"  logic [{width - 1}:0] value;", "  int low;",
             f"  logic captured [0:{count - 1}];",
             f"  for (int index = 0; index < {count}; index++) captured[index] = 1'bz;"]
    lines_of = {}

    # Reset values
    for register, bits in groups.items():
        top_bit = max(bit for _, bit in bits)
        if top_bit >= width:
            fail(f"register {register} is wider than {width} bits")
        # Bits are named by their declared index, and a vector may be declared down to 1
        low = str(lows.get(register, 0))
        first = len(load)
        load += [f"  low = {low};",
                 f"  if ($bits({register}) + low <= {top_bit} || low > {min(bit for _, bit in bits)}) "
                 f"$display(\"SCAN FAIL: RTL register {register} has no bit {top_bit}\");"]
        load += ["  value = '0;", f"  value = {register};"]
        load += [f"  inverted[{index}] = reset_flop[{index}] && value[{bit} - low] === 1'b1;" for index, bit in bits]
        lines_of.setdefault(register, []).extend(("load", line) for line in range(first, len(load)))

    # Deposited names unknown
    load.append("  value = 'x;")
    for register in groups:
        lines_of[register].append(("load", len(load)))
        load.append(f"  {register} = value;")

    # Loaded bits
    for register, bits in groups.items():
        low = str(lows.get(register, 0))
        first = len(load)
        load += [f"  low = {low};", f"  value = {register};"]
        load += [f"  value[{bit} - low] = loaded[{index}] ^ inverted[{index}];" for index, bit in bits]
        load.append(f"  {register} = value;")
        lines_of[register].extend(("load", line) for line in range(first, len(load)))

    # Captured bits
    for register, bits in groups.items():
        low = str(lows.get(register, 0))
        first = len(write)
        write += [f"  low = {low};", f"  value = {register};"]
        write += [f"  captured[{index}] = value[{bit} - low] ^ inverted[{index}];" for index, bit in bits]
        lines_of[register].extend(("write", line) for line in range(first, len(write)))
    for register, twin in copies:
        lines_of.setdefault(register, []).append(("load", len(load)))
        load.append(f"  {twin} = {register};")
    for register, register_low, bit, twin, twin_low, twin_bit in bit_copies:
        first = len(load)
        load += [f"  value = {twin};", f"  copied = value[{twin_bit - twin_low}];", f"  value = {register};",
                 f"  value[{bit - register_low}] = copied;", f"  {register} = value;"]
        lines_of.setdefault(register, []).extend(("load", line) for line in range(first, len(load)))
    for register in machines:
        lines_of.setdefault(register, []).append(("load", len(load)))
        load.append(f"  if ($isunknown({register})) {register} = '0;")
    load.append("endtask")
    write += [f'  $writememb("{captured_file}", captured);', "endtask"]
    declarations = [f"logic inverted [0:{count - 1}];"]
    return declarations, load, write, lines_of


def register_bit(flop):
    """RTL register and bit of a scan flop named after it, or None for a flop whose name synthesis dropped."""
    match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?_reg", flop)
    if match is None:
        return None
    return match.group(1), int(match.group(2) or 0)


def macro_read_data(instances, paths):
    """Task that sets the read data of every macro model to a fixed pattern; paths maps instance to model scope."""
    generator = random.Random(2048)
    lines = ["task automatic set_macro_read_data();"]
    for name in sorted(name for name, (cell, pins) in instances.items() if cell.startswith("RM_IHPSG13")):
        width = int(re.search(r"_\d+x(\d+)_", instances[name][0]).group(1))
        lines.append(f"  {paths(name)}.read_data = {width}'h{generator.getrandbits(width):0{width // 4}x};")
    lines.append("endtask")
    if len(lines) != 16:
        fail(f"expected 14 macros in the netlist, found {len(lines) - 2}")
    return lines


def tainted_flops(instances, alias, fixed):
    """Flops whose captured value depends on a flop in fixed, through the logic cone of D and of the clock gate.

    Those flops' RTL registers are set to their reset state and not to the netlist's, which the netlist only matches
    where synthesis kept the reset state's encoding, so the flops that they feed are not compared.
    """
    outputs = ("X", "Y", "Q", "GCLK", "L_HI", "L_LO")
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs:
                driver[net] = name
    resolved = {}

    def source(net):
        while net in alias:
            net = alias[net]
        return net

    def reaches_fixed(net, seen):
        net = source(net)
        if net in resolved:
            return resolved[net]
        if net in seen:
            return False
        seen.add(net)
        name = driver.get(net)
        result = False
        if name is not None:
            cell, pins = instances[name]
            if re.match(r"sg13g2_s?df", cell):
                result = name in fixed
            elif cell.startswith("sg13g2_slgcp"):
                result = reaches_fixed(pins["GATE"], seen) or reaches_fixed(pins["CLK"], seen)
            elif not cell.startswith(("RM_", "sg13g2_dll", "sg13g2_tie")):
                result = any(reaches_fixed(other, seen) for pin, other in pins.items() if pin not in outputs)
        resolved[net] = result
        return result

    tainted = set()
    for name, (cell, pins) in instances.items():
        if re.match(r"sg13g2_sdf", cell) and (reaches_fixed(pins["D"], set()) or reaches_fixed(pins["CLK"], set())):
            tainted.add(name)
    return tainted


def rtl_files(folder):
    files = sorted(folder.glob("*.sv"))
    package = [path for path in files if path.name.endswith("_pkg.sv")]
    files = package + [path for path in files if path not in package]
    if not files:
        fail(f"no RTL in {folder}")
    return files


# Hierarchical names of RTL variables, with constant indices on their scopes at most
PLAIN = re.compile(r"dut(\.\w+(\[\d+\])?)*\.\w+")


def merged_elsewhere(registers, instances, alias, modules, given):
    """Bit copies for RTL registers that synthesis merged into an equal register of another module.

    Such a register has no flop of its own and no twin in its module, so the deposit leaves it at its reset value
    (the output stage's product_valid and the sequencer's stage_valid[6] are an example). Where another register of
    its module loads a plain copy of it, that register's flop reads the twin's flop in the netlist, through buffers
    at most, and so names the twin. Registers in given already get a value otherwise and are left alone.
    Returns (register, low, bit, twin, twin low, twin bit) for each bit found.
    """
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q"):
                drivers[net] = name
    register_of = dict(registers)
    deposited = {register[0][0] for _, register in registers if register is not None}
    found = {}
    for name, register in registers:
        if register is None or not PLAIN.fullmatch(register[0][0]):
            continue
        (expression, module), bit = register
        scope, _, signal = expression.rpartition(".")
        entry = modules.get(module, {})
        sources = [value for value in entry.get("loads", {}).get(signal, []) if re.fullmatch(r"\w+", value)
                   and value in entry.get("loads", {}) and value != signal]
        # A register inside a generate block can name one of the module's, so only module scopes are taken
        if len(sources) != 1 or not re.fullmatch(r"dut(\.u_\w+)*", scope):
            continue
        merged = f"{scope}.{sources[0]}"
        if merged in given or any(re.search(rf"{re.escape(merged)}(?![\w.])", other) for other in deposited):
            continue
        net = instances[name][1].get("D")
        while net in alias:
            net = alias[net]
        driver = drivers.get(net)
        while driver is not None and PASS_THROUGH.match(instances[driver][0]):
            net = instances[driver][1]["A"]
            while net in alias:
                net = alias[net]
            driver = drivers.get(net)
        twin = register_of.get(driver)
        if twin is None or not re.match(r"sg13g2_sdf", instances[driver][0]) or not PLAIN.fullmatch(twin[0][0]):
            continue
        twin_low = modules.get(twin[0][1], {}).get("lows", {}).get(twin[0][0].split(".")[-1], 0)
        found[(merged, bit)] = (merged, entry["lows"].get(sources[0], 0), bit, twin[0][0], twin_low, twin[1])
    return list(found.values())


def depositable(registers, instances, alias, rtl, modules, work, files, machines):
    """Drop the registers that the RTL bench cannot deposit, found by compiling it, until it compiles.

    A name can lead to a variable that a continuous assignment drives through an expression that the deposit cannot
    invert, or to an enumerated type, and neither takes a procedural deposit. Those flops are loaded with their
    reset value.
    """
    models = [*netlist_sim.kit_models(), *netlist_sim.SRAM_MODELS]
    work.mkdir(parents=True, exist_ok=True)
    files_of = {}
    refused = set()
    for (expression, module), _ in {register for _, register in registers if register is not None}:
        files_of[expression] = modules.get(module, {}).get("file")
    for attempt in range(8):
        plain = [(name, None if register is None else (register[0][0], register[1])) for name, register in registers]
        lows = {}
        for _, register in registers:
            if register is not None and PLAIN.fullmatch(register[0][0]):
                lows[register[0][0]] = modules.get(register[0][1], {}).get("lows", {}).get(
                    register[0][0].split(".")[-1], 0)
        # A register that synthesis merged into its twin gets the twin's deposit
        deposited = {register[0][0] for _, register in registers if register is not None}
        copies = []
        for expression, module in sorted({register[0] for _, register in registers if register is not None}):
            scope, _, signal = expression.rpartition(".")
            for twin in modules.get(module, {}).get("merged", {}).get(signal, []):
                if f"{scope}.{twin}" not in deposited and scope.startswith("dut"):
                    copies.append((expression, f"{scope}.{twin}"))
        bit_copies = merged_elsewhere(registers, instances, alias, modules, {twin for _, twin in copies} | refused)
        declarations, load, write, lines_of = rtl_state(plain, *files, lows, machines, copies, bit_copies)
        macros = macro_read_data(instances, lambda name: f"dut.{name}.u_model")
        text = macros + declarations + load + write
        (work / "scan_state.svh").write_text("\n".join(text) + "\n")
        command = ["iverilog", "-g2012", "-DRTL", "-I", str(netlist_sim.BENCH_INCLUDES), "-I", str(work),
                   "-s", "scan_shift_tb", "-o", str(work / "compile_only.vvp"), str(BENCH), *map(str, rtl),
                   *map(str, models)]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode == 0:
            return registers, machines
        first_load = len(macros) + len(declarations) + 1
        offsets = {"load": first_load, "write": first_load + len(load)}
        line_owner = {}
        for register, lines in lines_of.items():
            for task, line in lines:
                line_owner[line + offsets[task]] = register
        dropped = set()
        for match in re.finditer(r"scan_state\.svh:(\d+): error", output):
            if int(match.group(1)) in line_owner:
                dropped.add(line_owner[int(match.group(1))])
        for match in re.finditer(r"(\w+\.sv):\d+: error: Variable '(\w+)' cannot be driven", output):
            dropped |= {register for register in lines_of if register.split(".")[-1] == match.group(2)
                        and files_of.get(register) == match.group(1)}
        for match in re.finditer(r"is connected to scan_shift_tb\.(\S+)", output):
            dropped.add(match.group(1))
        dropped &= set(lines_of)
        if not dropped:
            print(output[-3000:])
            fail("the RTL bench does not compile, and no register could be blamed")
        print(f"RTL deposit: {len(dropped)} registers cannot be deposited and are loaded with their reset value: "
              f"{', '.join(sorted(dropped)[:8])}{' ...' if len(dropped) > 8 else ''}")
        registers = [(name, None if register is not None and register[0][0] in dropped else register)
                     for name, register in registers]
        refused |= dropped
        machines = [register for register in machines if register not in dropped]
    fail("the RTL bench still does not compile after dropping registers")


def reset_flops(instances, alias, names):
    """Whether each named flop has its reset pin on a reset net, not on a tie cell."""
    drivers = {}
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "L_HI", "L_LO"):
                drivers[net] = cell
    flags = []
    for name in names:
        net = instances[name][1].get("RESET_B")
        while net in alias:
            net = alias[net]
        flags.append(net is not None and net not in ("1'b1", "1'h1") and not drivers.get(net, "").startswith(
            "sg13g2_tiehi"))
    return flags


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/bangor_fb/6_final.v", type=Path)
    parser.add_argument("--chains", default="build/bangor_fb/scan_chains.txt", type=Path,
                        help="chain description written by the scan stage")
    parser.add_argument("--sdf", type=Path, help="delays to back-annotate, written by scripts/write_sdf.py")
    parser.add_argument("--rtl", default=Path("rtl"), type=Path,
                        help="RTL that the netlist was built from, for the capture comparison")
    parser.add_argument("--synth-log", type=Path,
                        help="synthesis log of the same run (default logs/1_synth.log next to the netlist)")
    parser.add_argument("--work", default="build/scancheck/scan", type=Path)
    parser.add_argument("--length", action="append", default=[], metavar="CHAIN=FLOPS",
                        help="simulate with this length for a chain in place of the description's")
    parser.add_argument("--timeout", default=600, type=int, help="seconds for each simulation")
    args = parser.parse_args()
    start = time.monotonic()

    # Description against the netlist's stitching
    lengths, orders = read_description(args.chains)
    if not args.netlist.is_file():
        fail(f"netlist {args.netlist} not found")
    instances, alias = read_netlist(args.netlist)
    traced = trace_chains(instances, alias)
    for chain in range(CHAINS):
        listed = [name for name, lockup in orders[chain]]
        if traced[chain] != listed:
            position = next((index for index, (found, expected) in enumerate(zip(traced[chain], listed))
                             if found != expected), min(len(traced[chain]), len(listed)))
            fail(f"chain {chain}: the netlist's element {position} is "
                 f"{traced[chain][position] if position < len(traced[chain]) else 'scan_out'}, the description's is "
                 f"{listed[position] if position < len(listed) else 'scan_out'}")
    print(f"stitching: {CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flops match {args.chains}")
    for override in args.length:
        match = re.fullmatch(r"(\d+)=(\d+)", override)
        if match is None or int(match.group(1)) >= CHAINS:
            fail(f"--length {override} is not CHAIN=FLOPS")
        lengths[int(match.group(1))] = int(match.group(2))
        print(f"chain {match.group(1)} simulated at length {match.group(2)}, not as described")

    # RTL register of each scan flop
    # Re-encoded state machines and flops without an RTL name are loaded with 0, their reset value, which puts them
    # in their reset state. The RTL run resets its registers before the deposit, so both sides agree there.
    work = args.work / (args.sdf.stem if args.sdf else args.netlist.stem)
    rtl_work = work / "rtl"
    recoded = recoded_state_registers(args.synth_log or args.netlist.parent / "logs/1_synth.log")
    rtl = rtl_files(args.rtl)
    modules = rtl_hierarchy(rtl)
    flops = []
    for chain in range(CHAINS):
        names = [name for name, lockup in orders[chain] if not lockup]
        flops += [(name, chain, position) for position, name in enumerate(names)]
    registers = []
    for name, chain, position in flops:
        register = register_bit(name)
        if register is not None and register[0] in recoded:
            register = None
        if register is not None:
            register = (register_scope(register[0], modules), register[1])
        registers.append((name, register))
    registers_file = (work / "loaded.mem").resolve()
    captured_file = (work / "captured.mem").resolve()
    resets_file = (work / "resets.mem").resolve()
    work.mkdir(parents=True, exist_ok=True)
    resets = reset_flops(instances, alias, [name for name, chain, position in flops])
    resets_file.write_text("".join("1\n" if flag else "0\n" for flag in resets))
    print(f"{sum(resets)} of {len(flops)} scan flops have a reset")
    machines = sorted(register_scope(name, modules)[0] for name in recoded
                      if any(flop.startswith(f"{name}[") for flop, chain, position in flops))
    registers, machines = depositable(registers, instances, alias, rtl, modules, rtl_work,
                                      (registers_file, captured_file, resets_file), machines)

    # Loaded state
    generator = random.Random(31)
    loaded = {chain: "" for chain in range(CHAINS)}
    for (name, chain, position), (_, register) in zip(flops, registers):
        loaded[chain] += "0" if register is None else str(generator.getrandbits(1))
    for chain in range(CHAINS):
        loaded[chain] = (loaded[chain] + "0" * lengths[chain])[:lengths[chain]]
    load_file = work / "load.mem"
    load_file.write_text("".join((loaded[chain] + "0" * (4096 - lengths[chain])).replace("", "\n")[1:]
                                 for chain in range(CHAINS)))
    registers_file.write_text("".join((loaded[chain][position] if position < lengths[chain] else "0") + "\n"
                                      for name, chain, position in flops))

    # Netlist run: flush, load, capture, unload
    files = netlist_sim.prepare(args.netlist, work, args.sdf)
    if args.sdf:
        def model_scope(name):
            return f"dut.{netlist_sim.ANNOTATED_NAMES[name]}.macro.u_model"
    else:
        def model_scope(name):
            return f"dut.\\{name} .u_model"
    (work / "scan_state.svh").write_text("\n".join(macro_read_data(instances, model_scope)) + "\n")
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)] + [f"+load={load_file.resolve()}"]
    lines = netlist_sim.simulate(BENCH, "scan_shift_tb", files, work, plusargs, args.timeout)
    verdicts = [line for line in lines if line.startswith("SCAN") and not line.startswith("SCAN unload")]
    print("\n".join(verdicts))
    if not verdicts or any("FAIL" in line for line in verdicts) or not verdicts[-1].startswith("SCAN PASS"):
        fail(f"scan shift of {args.netlist}")
    unloaded = {}
    for line in lines:
        match = re.fullmatch(r"SCAN unload (\d+) ([01x]*)", line)
        if match:
            unloaded[int(match.group(1))] = match.group(2)
    for chain in range(CHAINS):
        if len(unloaded.get(chain, "")) != lengths[chain]:
            fail(f"chain {chain}: no unloaded state of {lengths[chain]} bits from the netlist run")
    if args.length:
        fail(f"scan shift of {args.netlist} with overridden lengths, so the capture is not compared with the RTL")

    # RTL run from the loaded state
    if captured_file.exists():
        captured_file.unlink()
    models = [*netlist_sim.kit_models(), *netlist_sim.SRAM_MODELS]
    lines = netlist_sim.simulate(BENCH, "scan_shift_tb", [*rtl, *models], rtl_work, plusargs[:CHAINS], args.timeout,
                                 defines=["RTL"])
    problems = [line for line in lines if "FAIL" in line]
    if problems:
        print("\n".join(problems[:20]))
        fail(f"{len(problems)} problems in the RTL run")
    if "SCAN RTL captured" not in lines or not captured_file.is_file():
        fail("the RTL run wrote no captured state")
    captured = [line.strip() for line in captured_file.read_text().splitlines()
                if line.strip() and not line.startswith("//")]
    if len(captured) != len(flops):
        fail(f"the RTL run wrote {len(captured)} bits for {len(flops)} scan flops")

    # Comparison by register name
    sys.setrecursionlimit(100000)
    tainted = tainted_flops(instances, alias, {name for (name, _), (_, register) in zip(
        [(name, chain) for name, chain, position in flops], registers) if register is None})
    compared = 0
    fixed = 0
    fed = 0
    unknown = 0
    differing = []
    for (name, chain, position), (_, register), rtl_value in zip(flops, registers, captured):
        netlist_value = unloaded[chain][position]
        if netlist_value not in "01":
            differing.append(f"{name} (chain {chain} position {position}): netlist {netlist_value}, RTL {rtl_value}")
            continue
        if register is None:
            fixed += 1
            continue
        if name in tainted:
            fed += 1
            continue
        if rtl_value not in "01":
            unknown += 1
            continue
        compared += 1
        if netlist_value != rtl_value:
            differing.append(f"{name} (chain {chain} position {position}): netlist {netlist_value}, RTL {rtl_value}")
    changed = sum(1 for (name, chain, position) in flops if loaded[chain][position] != unloaded[chain][position])
    print(f"capture: {compared} of {len(flops)} scan flops compared with their RTL register, {changed} changed value "
          f"at the capture; not compared: {fixed} loaded with their reset value, {fed} fed by those, {unknown} fed by "
          f"RTL bits that synthesis removed")
    if differing:
        print("\n".join(differing[:40]))
        fail(f"{len(differing)} captured bits differ from the RTL or are unknown")
    print(f"PASS: scan flush, load, capture and unload of {args.netlist} in {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
