"""Icarus runs of a Bangor-FB gate netlist with the kit's cell models, shared by the scan and X checks."""

import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SRAM_MODELS = [Path("tb/models/bangor_sram_model.sv"), *sorted(Path("tb/models").glob("RM_IHPSG13_*.sv"))]
BENCH_INCLUDES = Path("tests/common")
FLOP = re.compile(r"^(\s*)(sg13g2_s?df\w+)(\s)", re.MULTILINE)
CLOCK_TO_Q_NS = 0.1
# The position macro models flag a pin that moves between clock edges. A gate netlist moves them a clock tree's
# latency, a clock-to-output and the port mux after the macro's edge, up to about 4 ns with the final delays.
PIN_SETTLE_NS = 5.0
MACRO = re.compile(r"^(\s*)(RM_IHPSG13_\w+)(\s)", re.MULTILINE)
ANNOTATED_NAMES = {}
INSTANCE = re.compile(r"^(\s*)((?:sg13g2|RM_IHPSG13)_\w+\s+)(\\?)(\S+)(\s+\()", re.MULTILINE)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def kit_models():
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set, so the kit's cell models cannot be found")
    folder = Path(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    models = [folder / "sg13g2_stdcell.v", folder / "sg13g2_udp.v"]
    for model in models:
        if not model.is_file():
            fail(f"kit model {model} is missing")
    return models


def module_ports(kit_text, cell):
    """Port order, outputs and inputs of one kit cell model."""
    body = re.search(rf"^module {cell}\s*\((.*?)\);(.*?)^endmodule", kit_text, re.MULTILINE | re.DOTALL)
    if body is None:
        fail(f"the kit's Verilog has no model of {cell}")
    order = [name.strip() for name in body.group(1).split(",")]
    outputs = []
    for declaration in re.findall(r"^\s*output\s+([^;]+);", body.group(2), re.MULTILINE):
        outputs += [name.strip() for name in declaration.split(",")]
    return order, outputs


def prepare(netlist, work, sdf=None):
    """Copy the netlist with every flip-flop behind a delayed wrapper; return the files to compile.

    Icarus evaluates a zero-delay clock tree in delta cycles, so a flop deep in the tree would sample the new value
    of a flop near its root. Each flop's Q therefore gets a clock-to-output delay, which no buffer or gate has.
    With an SDF file the copy carries that file's delays instead (see annotated_copy).
    """
    if sdf is not None:
        return annotated_copy(netlist, work, sdf)
    if not netlist.is_file():
        fail(f"netlist {netlist} not found")
    for model in SRAM_MODELS:
        if not model.is_file():
            fail(f"SRAM model {model} not found")
    if not SRAM_MODELS:
        fail("no SRAM models in tb/models")
    kit = kit_models()
    kit_text = kit[0].read_text()

    text = netlist.read_text()
    cells = sorted(set(match.group(2) for match in FLOP.finditer(text)))
    if not cells:
        fail(f"no flip-flops found in {netlist}")
    # Instances that share their net's name
    # OpenROAD writes some tie cells and clock buffers under the name of the net they drive, which Icarus refuses as
    # a second declaration. Instance names play no part in these runs, so the copy renames them.
    nets = set(re.findall(r"^\s*wire\s+\\?(\S+)\s*;", text, re.MULTILINE))
    clashes = re.compile(r"^(\s*sg13g2_\w+\s+)(\\?)(\S+)(\s+\()", re.MULTILINE)
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(3) not in nets:
            return match.group(0)
        renamed += 1
        return f"{match.group(1)}{match.group(2)}{match.group(3)}_instance{match.group(4)}"

    text = clashes.sub(rename, text)
    if renamed:
        print(f"note: {renamed} instances in {netlist} share a net's name and were renamed in the simulated copy")

    work.mkdir(parents=True, exist_ok=True)
    copy = work / f"{netlist.stem}.delayed.v"
    copy.write_text(FLOP.sub(r"\1delayed_\2\3", text))

    wrappers = ["`timescale 1ns/1ps", ""]
    for cell in cells:
        order, outputs = module_ports(kit_text, cell)
        inputs = [port for port in order if port not in outputs]
        connections = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port in order)
        wrappers += [f"module delayed_{cell} ({', '.join(order)});",
                     f"  output {', '.join(outputs)};",
                     f"  input {', '.join(inputs)};",
                     f"  wire {', '.join(port + '_cell' for port in outputs)};",
                     f"  {cell} flop ({connections});"]
        wrappers += [f"  assign #{CLOCK_TO_Q_NS} {port} = {port}_cell;" for port in outputs]
        wrappers += ["endmodule", ""]
    wrapper_file = work / "delayed_flops.v"
    wrapper_file.write_text("\n".join(wrappers))
    return [wrapper_file, copy, *kit, *SRAM_MODELS]


def simulate(bench, top, files, work, plusargs, timeout, defines=()):
    """Compile with iverilog and run; return the simulation's output lines."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    image = work / f"{top}.vvp"
    compile_log = work / f"{top}.compile.log"
    start = time.monotonic()
    options = [f"-D{define}" for define in defines]
    command = ["iverilog", "-g2012", *options, "-I", str(BENCH_INCLUDES), "-I", str(work), "-s", top, "-o", str(image),
               str(bench), *map(str, files)]
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail(f"iverilog stopped with code {result.returncode} (log {compile_log})")
    print(f"compiled in {time.monotonic() - start:.0f} s")

    run_log = work / f"{top}.log"
    start = time.monotonic()
    try:
        result = subprocess.run(["vvp", "-n", str(image), *plusargs, f"+pin_settle_ns={PIN_SETTLE_NS}"],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {timeout} s")
    run_log.write_text(result.stdout + result.stderr)
    print(f"simulated in {time.monotonic() - start:.0f} s (log {run_log})")
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"vvp stopped with code {result.returncode}")
    return result.stdout.splitlines()


def mangled(name):
    """Instance name without the dots and brackets of its escaped form."""
    return name.replace(".", "__").replace("[", "_").replace("]", "_")


def annotated_copy(netlist, work, sdf):
    """Netlist copy with the SDF's delays placed as delayed assignments, and macro wrappers; return the files.

    Icarus's own $sdf_annotate needs about 6 minutes to place the cell entries of this netlist and about 20 minutes
    for its INTERCONNECT entries, and it cannot read the conditional IOPATH entries, so the SDF is applied here
    instead. Each cell output is delayed by the largest rise and fall delay of the IOPATH arcs that end on it,
    conditional or not, and each wire delay of 5 ps or more becomes a delayed assignment in front of the pin that it
    reaches. Shorter wire delays are dropped, since the kit's cell models count in 10 ps. Icarus has no timing checks
    and makes the models' delayed data signals plain copies, so a flop would sample its data at the clock edge even
    where the Liberty allows a negative hold time. Each data pin with a negative hold time is therefore delayed by it,
    as a simulator with timing checks does. The behavioural SRAM models have no timing, so each macro sits in a
    wrapper that delays A_DOUT by the SDF's largest A_CLK to A_DOUT delay of its type, and the wire delays at macro
    pins are dropped. Instances get plain names, so that a bench can reach them without escapes.
    """
    for path, what in ((netlist, "netlist"), (sdf, "SDF file")):
        if not path.is_file():
            fail(f"{what} {path} not found")
    for model in SRAM_MODELS:
        if not model.is_file():
            fail(f"SRAM model {model} not found")
    kit = kit_models()
    text = netlist.read_text()
    identifiers = set(re.findall(r"\\(\S+)\s", text)) | set(re.findall(r"\b\w+\b", text))
    nets = set(re.findall(r"^\s*wire\s+\\?(\S+)\s*;", text, re.MULTILINE))
    sdf_text = sdf.read_text()
    header = re.search(r"\(DIVIDER (\S)\)", sdf_text)
    if header is None or header.group(1) != ".":
        fail(f"{sdf} does not use '.' as its divider")

    # Wire delays, by sink instance and pin
    wires = {}
    dropped_wires = 0
    dropped_ports = 0
    for sink, rise, fall in re.findall(r"\(INTERCONNECT \S+ (\S+) \(([\d.]+)[\d.:]*\) \(([\d.]+)[\d.:]*\)\)", sdf_text):
        split = re.match(r"((?:[^.\s\\]|\\.)+)\.([^.\s]+)$", sink)
        if split is None and re.fullmatch(r"\w+(\[\d+\])?", sink):
            dropped_ports += 1
            continue
        if split is None:
            fail(f"{sdf}: unparsed INTERCONNECT sink {sink}")
        if max(float(rise), float(fall)) < 0.005:
            dropped_wires += 1
            continue
        wires[(split.group(1).replace("\\", ""), split.group(2))] = (float(rise), float(fall))
    interconnects = len(re.findall(r"\(INTERCONNECT ", sdf_text))
    if interconnects == 0:
        fail(f"{sdf} has no INTERCONNECT entries")

    # Cell delays, by instance and output pin
    outputs = {}
    macro_delays = {}
    negative_holds = 0
    cells = re.split(r"\n\s*\(CELL\s*\n", sdf_text)[1:]
    for cell in cells:
        celltype = re.search(r'\(CELLTYPE "(\w+)"\)', cell)
        if celltype is None:
            fail(f"{sdf}: CELL without CELLTYPE")
        if celltype.group(1) == "bangor_fb":
            continue
        instance = re.search(r"\(INSTANCE ((?:[^()\s\\]|\\.)+)\)", cell)
        if instance is None:
            fail(f"{sdf}: CELL {celltype.group(1)} without INSTANCE")
        name = instance.group(1).replace("\\", "")
        holds = {}
        for pin, value in re.findall(r"\(HOLD \((?:posedge|negedge) (\w+)\) \(posedge \w+\) \(([-\d.]+)", cell):
            holds[pin] = max(holds.get(pin, float(value)), float(value))
        for pin, value in holds.items():
            if value < 0:
                rise, fall = wires.get((name, pin), (0.0, 0.0))
                wires[(name, pin)] = (rise - value, fall - value)
                negative_holds += 1
        for source, sink, rise, fall in re.findall(
                r"\(IOPATH (\S+) (\S+) \(([\d.]*)[\d.:]*\) \(([\d.]*)[\d.:]*\)\)", cell):
            if celltype.group(1).startswith("RM_IHPSG13"):
                if source == "A_CLK" and sink.startswith("A_DOUT"):
                    macro_delays[celltype.group(1)] = max(macro_delays.get(celltype.group(1), 0.0), float(rise or 0),
                                                          float(fall or 0))
                continue
            old = outputs.get((name, sink), (0.0, 0.0))
            outputs[(name, sink)] = (max(old[0], float(rise or 0)), max(old[1], float(fall or 0)))
    if not outputs:
        fail(f"{sdf} has no IOPATH entries")

    # Delayed assignments at the pins
    names = {}
    used = set()
    assigns = []
    placed = {"wire": 0, "cell": 0}

    def delay_pins(statement):
        match = INSTANCE.match(statement)
        if match is None or match.group(2).startswith("RM_IHPSG13"):
            return statement
        name = match.group(4)

        def pin(connection):
            wire = f"wire_delay_{len(assigns)}"
            if (name, connection.group(1)) in outputs:
                rise, fall = outputs[(name, connection.group(1))]
                assigns.append(f"  assign #({rise:.3f}, {fall:.3f}) {connection.group(2)} = {wire};")
                placed["cell"] += 1
            elif (name, connection.group(1)) in wires:
                rise, fall = wires[(name, connection.group(1))]
                assigns.append(f"  assign #({rise:.3f}, {fall:.3f}) {wire} = {connection.group(2)};")
                placed["wire"] += 1
            else:
                return connection.group(0)
            return f".{connection.group(1)}({wire})"

        head, body = statement[:match.end()], statement[match.end():]
        return head + re.sub(r"\.(\w+)\((\\\S+ |[^()\s]+)\s*\)", pin, body)

    statements = re.split(r"(?<=;)", text)
    statements = [statement[:len(statement) - len(statement.lstrip("\n"))] + delay_pins(statement.lstrip("\n"))
                  for statement in statements]
    text = "".join(statements)
    macros = set(re.findall(r"^\s*RM_IHPSG13\w+\s+\\?(\S+)", text, re.MULTILINE))
    at_macros = sum(1 for instance, _ in wires if instance in macros)
    if placed["wire"] != len(wires) - at_macros or placed["cell"] != len(outputs):
        fail(f"{placed['wire']} of {len(wires)} wire delays and {placed['cell']} of {len(outputs)} cell delays of "
             f"{sdf} found their pin in {netlist}")

    def rename(match):
        name = match.group(4)
        new = mangled(name) if match.group(3) else name
        if new in nets or (match.group(3) and new in identifiers):
            new += "_instance"
        if new in used:
            fail(f"two instances of {netlist} map to {new}")
        used.add(new)
        names[name] = new
        return f"{match.group(1)}{match.group(2)}{new}{match.group(5)}"

    text = INSTANCE.sub(rename, text)
    ANNOTATED_NAMES.clear()
    ANNOTATED_NAMES.update(names)
    text = re.sub(r"\n\s*endmodule\s*$", lambda match: "\n" + "\n".join(assigns) + "\nendmodule\n", text)
    header = re.search(r"^module\s+\w+\s*\(.*?\);", text, re.MULTILINE | re.DOTALL)
    text = (text[:header.end()] + "\n" + "".join(f"  wire wire_delay_{index};\n" for index in range(len(assigns))) +
            text[header.end():])
    print(f"delays of {sdf}: {placed['cell']} cell outputs, {placed['wire']} wires and data pins, of which "
          f"{negative_holds} delayed by their negative hold time; dropped: {dropped_wires} wires "
          f"under 5 ps, {dropped_ports} wires to output ports, "
          f"{at_macros} wires to macro pins")

    work.mkdir(parents=True, exist_ok=True)
    copy = work / f"{netlist.stem}.annotated.v"
    copy.write_text("`timescale 1ns/1ps\n" + MACRO.sub(r"\1annotated_\2\3", text))

    # Macro wrappers
    wrappers = ["`timescale 1ns/1ps", ""]
    for model in SRAM_MODELS[1:]:
        cell = model.stem
        if cell not in macro_delays:
            continue
        ports = re.search(r"module\s+\w+\s*\((.*?)\);", model.read_text(), re.DOTALL).group(1)
        declarations = [line.strip().rstrip(",") for line in ports.splitlines() if line.strip()]
        order = [declaration.split()[-1] for declaration in declarations]
        connections = ", ".join(f".{port}({port}_macro)" if port == "A_DOUT" else f".{port}({port})" for port in order)
        width = re.search(r"output\s+logic\s+(\[[^\]]+\])\s+A_DOUT", ports).group(1)
        wrappers += [f"module annotated_{cell} (", "  " + ",\n  ".join(declarations), ");",
                     f"  logic {width} A_DOUT_macro;",
                     f"  {cell} macro ({connections});",
                     f"  assign #({macro_delays[cell]:.3f}) A_DOUT = A_DOUT_macro;",
                     "endmodule", ""]
        print(f"{cell}: A_DOUT {macro_delays[cell]:.3f} ns after A_CLK, from {sdf}")
    if len(macro_delays) != 3:
        fail(f"{sdf} gives A_DOUT delays for {len(macro_delays)} macro types, not 3")
    wrapper_file = work / "annotated_macros.sv"
    wrapper_file.write_text("\n".join(wrappers))
    return [wrapper_file, copy, *kit, *SRAM_MODELS]
