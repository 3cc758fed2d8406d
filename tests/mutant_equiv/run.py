#!/usr/bin/env python3
"""Equivalence proofs for the mutants that no bench catches, each against a mutated copy made from rtl/ at run time."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
rtl_folder = ROOT / "rtl"


class SubstitutionError(Exception):
    pass


def substitute(text, old, new, where):
    count = text.count(old)
    if count != 1:
        first_line = old.strip().splitlines()[0]
        raise SubstitutionError(f"{where}: '{first_line}' found {count} times, expected once")
    return text.replace(old, new)


def substitute_pattern(text, pattern, new, where):
    result, count = re.subn(pattern, lambda match: new, text, flags=re.M | re.S)
    if count != 1:
        raise SubstitutionError(f"{where}: /{pattern}/ found {count} times, expected once")
    return result


def rename(text, module, name, where):
    return substitute_pattern(text, rf"^module {module}\b", f"module {name}", where)


def read_rtl(name):
    return (rtl_folder / name).read_text()


# Mutant 0: the pilot port's capture gate with SCE held high
# The macro is taken out of the port and its pins brought out, so that both copies share one macro model.
PORT_END = "  output logic [10:0]             bist_first_fail_address\n);\n"
PORT_END_PINS = """  output logic [10:0]             bist_first_fail_address,

  output logic                    pin_men,
  output logic                    pin_wen,
  output logic                    pin_ren,
  output logic [ADDRESS_BITS-1:0] pin_address,
  output logic                    pin_bist_men,
  input  logic [DATA_BITS-1:0]    pin_dout
);
"""
SRAM_BLOCK = r"^  // SRAM\n.*?\n  end\n(?=\n  // Read capture\n)"
SRAM_PINS = """  // SRAM pins brought out, its read data brought in
  assign pin_men = macro_men;
  assign pin_wen = macro_wen;
  assign pin_ren = macro_ren;
  assign pin_address = macro_address;
  assign pin_bist_men = bist_men_macro;
  assign macro_dout = pin_dout;
"""
CAPTURE_GATE_TEST = """    .enable      (read_pending),
    .test_enable (test_enable),
"""
CAPTURE_GATE_TEST_HIGH = """    .enable      (read_pending),
    .test_enable (1'b1),
"""


def capture_gate(bad):
    where = "rtl/bangor_memory_port.sv"
    text = read_rtl("bangor_memory_port.sv")
    text = substitute(text, PORT_END, PORT_END_PINS, where)
    text = substitute_pattern(text, SRAM_BLOCK, SRAM_PINS, where)
    original = rename(text, "bangor_memory_port", "memory_port_original", where)
    mutant = rename(text, "bangor_memory_port", "memory_port_mutant", where)
    mutant = substitute(mutant, CAPTURE_GATE_TEST, CAPTURE_GATE_TEST_HIGH, where)
    return {"memory_port_original.sv": original, "memory_port_mutant.sv": mutant}


# Mutant 14: queue_count loses its reset
# The register moves to a block of its own without reset, with the same next value as written.
QUEUE_COUNT_RESET = "      queue_count <= '0;\n"
QUEUE_COUNT_RESTART = "      queue_count <= 3'd2;\n"
QUEUE_COUNT_NEXT = "      queue_count <= queue_count + 3'(push_count) - 3'(queue_pop);\n"
QUEUE_WRITE = "  always_ff @(posedge clk) begin\n    if (restart) begin\n      queue[0] <= '0;\n"
QUEUE_COUNT_BLOCK = """  always_ff @(posedge clk) begin
    if (restart) begin
      queue_count <= 3'd2;
    end else begin
      queue_count <= queue_count + 3'(push_count) - 3'(queue_pop);
    end
  end

"""


def queue_count(bad):
    where = "rtl/bangor_interleaver.sv"
    text = read_rtl("bangor_interleaver.sv")
    text = rename(text, "bangor_interleaver", "bangor_interleaver_mutant", where)
    for line in (QUEUE_COUNT_RESET, QUEUE_COUNT_RESTART, QUEUE_COUNT_NEXT):
        text = substitute(text, line, "", where)
    text = substitute(text, QUEUE_WRITE, QUEUE_COUNT_BLOCK + QUEUE_WRITE, where)
    return {"bangor_interleaver_mutant.sv": text}


# Mutant 8: clear_armed stuck at 1 where the clear is taken
CLEAR_TAKE = "  assign clear_take = clear_armed & clear_request_sync & "
CLEAR_TAKE_ARMED = "  assign clear_take = clear_request_sync & "


def clear_armed(bad):
    where = "rtl/bangor_config_port.sv"
    text = read_rtl("bangor_config_port.sv")
    text = rename(text, "bangor_config_port", "bangor_config_port_mutant", where)
    text = substitute(text, CLEAR_TAKE, CLEAR_TAKE_ARMED, where)
    return {"bangor_config_port_mutant.sv": text}


# Mutant 10: read_cell loads in every cycle
READ_CELL_LOAD = "    if (select_valid) begin\n      read_cell <= gathered_cell;\n    end\n"
READ_CELL_ALWAYS = "    read_cell <= gathered_cell;\n"


def read_cell(bad):
    where = "rtl/bangor_read_path.sv"
    text = read_rtl("bangor_read_path.sv")
    text = rename(text, "bangor_read_path", "bangor_read_path_mutant", where)
    text = substitute(text, READ_CELL_LOAD, READ_CELL_ALWAYS, where)
    return {"bangor_read_path_mutant.sv": text}


# Mutant 3: the case item 2'd2 reads 2'd0 for fill_odd_table alone
# Items 1, 2 and 3 come first and setup_step has two bits, so the mutated item is the default branch for this
# register, and in step 2 the register holds. The bad input sets the register to 1 there instead.
ODD_TABLE_STEP = "          fill_odd_table <= interleaver_odd_table(core_config.fft_size, fill_odd);\n"
SETUP_DEFAULT = "        default: begin\n          setup_step <= 2'd0;\n        end\n      endcase\n"
SETUP_DEFAULT_ODD_TABLE = "        default: begin\n          setup_step <= 2'd0;\n{}        end\n      endcase\n"


def odd_table(bad):
    where = "rtl/bangor_bookkeeping.sv"
    text = read_rtl("bangor_bookkeeping.sv")
    text = rename(text, "bangor_bookkeeping", "bangor_bookkeeping_mutant", where)
    text = substitute(text, ODD_TABLE_STEP, "", where)
    step_zero = "          fill_odd_table <= 1'b1;\n" if bad else ODD_TABLE_STEP
    text = substitute(text, SETUP_DEFAULT, SETUP_DEFAULT_ODD_TABLE.format(step_zero), where)
    return {"bangor_bookkeeping_mutant.sv": text}


PROOFS = [
    {"mutant": 0, "name": "capture_gate", "change": "pilot capture gate SCE stuck at 1", "make": capture_gate,
     "rtl": ["bangor_fb_pkg.sv", "bangor_clock_gate.sv"], "shared": ["clock_gate_latch.sv"], "tool": "sby"},
    {"mutant": 3, "name": "odd_table", "change": "write-side odd table in step 0, 32K only", "make": odd_table,
     "rtl": ["bangor_fb_pkg.sv", "bangor_clock_gate.sv", "bangor_interleaver.sv", "bangor_bookkeeping.sv"],
     "shared": ["dprove.abc"], "tool": "abc"},
    {"mutant": 8, "name": "clear_armed", "change": "clear_armed stuck at 1", "make": clear_armed,
     "rtl": ["bangor_fb_pkg.sv", "bangor_clock_gate.sv", "bangor_sync.sv", "bangor_reset_capture.sv",
             "bangor_config_port.sv"], "shared": ["clock_gate_latch.sv"], "tool": "sby"},
    {"mutant": 10, "name": "read_cell", "change": "read_cell loads in every cycle", "make": read_cell,
     "rtl": ["bangor_fb_pkg.sv", "bangor_interleaver.sv", "bangor_read_path.sv"], "shared": ["dprove.abc"],
     "tool": "abc"},
    {"mutant": 14, "name": "queue_count", "change": "queue_count never reset", "make": queue_count,
     "rtl": ["bangor_fb_pkg.sv", "bangor_interleaver.sv"], "shared": [], "tool": "sby"},
]


def run_logged(command, work, log, timeout):
    """Runs a command in its own process group, which is killed whole at the time-out."""
    with open(work / log, "w") as stream:
        process = subprocess.Popen(command, cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def last_lines(path, count=1):
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    return lines[-count:] if lines else ["(empty log)"]


def sby_verdict(proof, work, timeout):
    code = run_logged(["sby", "-f", f"{proof['name']}.sby"], work, "sby.log", timeout)
    if code is None:
        return "error", f"time-out after {timeout} s"
    last = last_lines(work / "sby.log")[0]
    if code == 0 and last.endswith("DONE (PASS, rc=0)"):
        return "equivalent", "sby: PASS"
    if code == 2 and last.endswith("DONE (FAIL, rc=2)"):
        return "not equivalent", "sby: FAIL with a counterexample"
    return "error", f"sby exit {code}: {last}"


def abc_verdict(proof, work, timeout):
    start = time.monotonic()
    code = run_logged(["yosys", "-l", "yosys.log", "-q", "prove.ys"], work, "yosys.out", timeout)
    if code is None:
        return "error", f"time-out after {timeout} s in yosys"
    if code != 0 or not (work / "miter.aig").exists():
        return "error", f"yosys exit {code}: {last_lines(work / 'yosys.out')[0]}"
    remaining = max(1, timeout - int(time.monotonic() - start))
    code = run_logged(["yosys-abc", "-f", "dprove.abc"], work, "abc.log", remaining)
    if code is None:
        return "error", f"time-out after {timeout} s in abc"
    lines = [line.strip() for line in (work / "abc.log").read_text(errors="replace").splitlines()]
    verdicts = [line for line in lines if line.startswith("Networks are ")]
    if code != 0 or len(verdicts) != 1:
        return "error", f"abc exit {code}: {last_lines(work / 'abc.log')[0]}"
    if verdicts[0].startswith("Networks are equivalent."):
        return "equivalent", "abc dprove: equivalent"
    if verdicts[0].startswith("Networks are not equivalent."):
        return "not equivalent", "abc dprove: not equivalent"
    if verdicts[0].startswith("Networks are UNDECIDED"):
        return "undecided", "abc dprove: undecided"
    return "error", f"abc: {verdicts[0]}"


def prove(proof, out, bad, timeout):
    name = proof["name"]
    work = out / (f"{name}_bad" if bad else name)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.monotonic()
    try:
        for source in proof["rtl"]:
            shutil.copy(rtl_folder / source, work / source)
        for source in proof["shared"]:
            shutil.copy(HERE / source, work / source)
        for source in (HERE / name).iterdir():
            shutil.copy(source, work / source.name)
        for file_name, text in proof["make"](bad).items():
            (work / file_name).write_text(text)
    except (SubstitutionError, OSError) as error:
        return "error", f"mutant not made: {error}", 0.0
    (work / "variant.f").write_text("-D BAD_INPUT\n" if bad else "\n")
    check = sby_verdict if proof["tool"] == "sby" else abc_verdict
    verdict, detail = check(proof, work, timeout)
    return verdict, detail, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", default=ROOT / "build/mutant_equiv", type=Path,
                        help="scratch folder, one subfolder for each proof")
    parser.add_argument("--bad", action="store_true", help="run each proof on its bad input, which must fail")
    parser.add_argument("--only", nargs="+", metavar="NAME", help="proofs to run, by folder name")
    parser.add_argument("-j", "--jobs", type=int, default=2, help="proofs run at once, one core each")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each proof")
    parser.add_argument("--rtl", type=Path, help="another copy of rtl/ to read, to see a stale substitution fail")
    args = parser.parse_args()
    global rtl_folder
    if args.rtl:
        rtl_folder = args.rtl.absolute()

    proofs = PROOFS
    if args.only:
        unknown = set(args.only) - {proof["name"] for proof in PROOFS}
        if unknown:
            parser.error(f"no proof named {', '.join(sorted(unknown))}")
        proofs = [proof for proof in PROOFS if proof["name"] in args.only]
    for tool in ("sby", "yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 1

    expected = "not equivalent" if args.bad else "equivalent"
    start = time.monotonic()
    out = args.out.absolute()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda proof: prove(proof, out, args.bad, args.timeout), proofs))

    passed = 0
    for proof, (verdict, detail, seconds) in zip(proofs, results):
        good = verdict == expected
        passed += good
        case = "bad input" if args.bad else "mutant"
        print(f"mutant {proof['mutant']:<3d}{proof['name']:<14s}{proof['change']:<42s}{case:<10s}{verdict:<16s}"
              f"{'PASS' if good else 'FAIL':<6s}{seconds:5.0f} s  {detail}")
    print(f"{passed} passed, {len(proofs) - passed} failed in {time.monotonic() - start:.0f} s"
          f" ({'each bad input must fail' if args.bad else 'each mutant must prove equivalent'}; logs in {out})")
    return 0 if passed == len(proofs) else 1


if __name__ == "__main__":
    sys.exit(main())
