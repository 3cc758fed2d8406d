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


def prepare(netlist, work):
    """Copy the netlist with every flip-flop behind a delayed wrapper; return the files to compile.

    Icarus evaluates a zero-delay clock tree in delta cycles, so a flop deep in the tree would sample the new value
    of a flop near its root. Each flop's Q therefore gets a clock-to-output delay, which no buffer or gate has.
    """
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


def simulate(bench, top, files, work, plusargs, timeout):
    """Compile with iverilog and run; return the simulation's output lines."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    image = work / f"{top}.vvp"
    compile_log = work / f"{top}.compile.log"
    start = time.monotonic()
    command = ["iverilog", "-g2012", "-I", str(BENCH_INCLUDES), "-s", top, "-o", str(image), str(bench),
               *map(str, files)]
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail(f"iverilog stopped with code {result.returncode} (log {compile_log})")
    print(f"compiled in {time.monotonic() - start:.0f} s")

    run_log = work / f"{top}.log"
    start = time.monotonic()
    try:
        result = subprocess.run(["vvp", "-n", str(image), *plusargs], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {timeout} s")
    run_log.write_text(result.stdout + result.stderr)
    print(f"simulated in {time.monotonic() - start:.0f} s (log {run_log})")
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"vvp stopped with code {result.returncode}")
    return result.stdout.splitlines()
