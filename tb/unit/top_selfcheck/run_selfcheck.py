#!/usr/bin/env python3
"""Self-check of the top level: lint, Icarus compile and Yosys synthesis of dursey_top with
stand-ins for units that are not there yet, the frame timing and top-level control
testbenches, and planted bugs that the testbenches must catch."""
import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
PACKAGE = ROOT / "rtl" / "pkg" / "dursey_pkg.sv"
STANDINS = {"cluster": ("rtl/cluster", ["rtl/gen"]),
            "memory_top": ("rtl/memory", []),
            "lvds_side": ("rtl/output", [])}

# (test, file, original text, planted text, what the test must report)
MUTANTS = [
    ("frame_timing", "rtl/top/frame_timing.sv",
     "wire slip = pulse && aligned && !pulse_point;", "wire slip = 1'b0;",
     "early pulse not taken as a slip"),
    ("frame_timing", "rtl/top/frame_timing.sv",
     "missing_early <= pulse_point && !pulse && !slip_early;", "missing_early <= 1'b0;",
     "missing pulses reported"),
    ("frame_timing", "rtl/top/frame_timing.sv",
     "missing_early <= pulse_point && !pulse && !slip_early;", "missing_early <= pulse_point && !pulse;",
     "early pulse reported missing"),
    ("frame_timing", "rtl/top/frame_timing.sv",
     "wire start = next_start && committed_early && !run_early && !slip_early && !slip;",
     "wire start = next_start && primed && settings_valid && !run_early && !slip_early && !slip;",
     "run without a commit"),
    ("top_control", "rtl/top/reset_sequencer.sv",
     "            if (step_done) begin\n              step <= DP_DATAPATH;\n              step_timer <= '0;\n              hold_dp <= 1'b0;",
     "            if (step_done) begin\n              step <= DP_DATAPATH;\n              step_timer <= '0;\n              hold_dp <= 1'b0;\n              rst_dp_link <= 1'b0;",
     "clk_ctl link released before clk_dp"),
    ("top_control", "rtl/top/reset_sequencer.sv",
     "wire stop = !dp_clock_ok || !replay_enable", "wire stop = !replay_enable",
     "outputs not muted after a reference loss"),
    ("top_control", "rtl/top/clock_supervisor.sv",
     "event_lost <= active_previous && !active;", "event_lost <= 1'b0;",
     "EVENTS after the loss"),
    ("top_control", "rtl/top/stream_settings.sv",
     "wire take = committed_early ? pending && frame_boundary_early : offer_valid;", "wire take = offer_valid;",
     "phase increments changed away from a frame boundary"),
    ("top_control", "rtl/top/registers.sv",
     "events <= (events & ~event_clear) | event_set;", "events <= events | event_set;",
     "EVENTS after clearing"),
]


class Result:
    # Jobs run side by side, so each keeps its lines and they are printed in
    # the order of the jobs.
    def __init__(self):
        self.failures = []
        self.lines = []

    def say(self, line):
        self.lines.append(line)

    def check(self, name, ok, detail=""):
        self.say(f"{'pass' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if not ok:
            self.failures.append(name)

    def merge(self, other):
        for line in other.lines:
            print(line, flush=True)
        self.failures += other.failures


def run(command, cwd=None, timeout=1800):
    try:
        done = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError as error:
        return 127, str(error)
    except subprocess.TimeoutExpired:
        return 124, f"time-out after {timeout} s"
    return done.returncode, done.stdout + done.stderr


def defined_modules(folder):
    names = {}
    for path in sorted((ROOT / folder).glob("*.sv")):
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
            names[name] = path
    return names


def design_files(use_units):
    """Files of dursey_top, with a stand-in for each unit that is not taken from rtl/."""
    # the host port's FIFO uses the clusters' Gray synchronizer and the registered block RAM
    files = [PACKAGE] + sorted((ROOT / "rtl" / "top").glob("*.sv")) + sorted((ROOT / "rtl" / "host").glob("*.sv"))
    files.append(ROOT / "rtl" / "cluster" / "gray_sync.sv")
    files.append(ROOT / "rtl" / "memory" / "block_ram_registered.sv")
    standins = []
    for module, (folder, extra) in STANDINS.items():
        if use_units and module in defined_modules(folder):
            files += sorted((ROOT / folder).glob("*.sv"))
            for other in extra:
                files += sorted((ROOT / other).glob("*.sv"))
        else:
            files.append(HERE / "standins" / f"{module}.sv")
            standins.append(module)
    unique = []
    for path in files:
        if path not in unique:
            unique.append(path)
    return unique, standins


def icarus_package(work, result):
    """The package as Icarus can read it; a failure of the real one is reported."""
    probe = work / "package_probe.sv"
    probe.write_text("module package_probe;\n  import dursey_pkg::*;\nendmodule\n")
    code, output = run(["iverilog", "-g2012", "-o", str(work / "package_probe.vvp"), "-s", "package_probe",
                        str(PACKAGE), str(probe)])
    result.check("Icarus reads rtl/pkg/dursey_pkg.sv", code == 0, first_lines(output) if code else "")
    if code == 0:
        return PACKAGE
    # The testbenches below use no function of the package, so they run on a copy
    # without the functions Icarus rejects, and the failure above stands.
    text = PACKAGE.read_text()
    text = re.sub(r"\n  function automatic symbol_desc_t unpack_descriptor.*?endfunction\n", "\n", text, flags=re.S)
    copy = work / "dursey_pkg_icarus.sv"
    copy.write_text(text)
    print(f"note  testbenches use {copy.name}, the package without unpack_descriptor")
    return copy


def primitive_models():
    """The project's models of the vendor primitives, or the PLL stand-in before they exist."""
    shared = ROOT / "tb" / "models" / "ecp5_prims.sv"
    return shared if shared.exists() else HERE / "standins" / "EHXPLLL.sv"


def first_lines(text, count=6):
    lines = [line for line in text.splitlines() if line.strip()]
    return " | ".join(lines[:count])


def lint(files, label, result):
    # The primitive models carry a timescale and the RTL does not, so one is given here.
    command = ["verilator", "--lint-only", "-Wall", "-Wno-MULTITOP", "--timescale", "1ns/1ps",
               "--top-module", "dursey_top"]
    command += [str(path) for path in files] + [str(primitive_models())]
    code, output = run(command)
    own = ("rtl/top/", "tb/unit/top_selfcheck/")
    ours, others, errors = [], [], []
    for line in output.splitlines():
        if line.startswith("%Error"):
            if "Exiting due to" not in line:
                errors.append(line)
        elif line.startswith("%Warning"):
            (ours if any(part in line for part in own) else others).append(line)
    if code != 0 and not ours and not others and not errors:
        errors.append(first_lines(output))
    for line in ours + errors:
        result.say(f"      {line}")
    result.check(f"Verilator lint of dursey_top {label}", not ours and not errors,
                 f"{len(ours)} warnings in the top level, {len(errors)} errors")
    if others:
        kinds = sorted({re.sub(r":.*", "", line) for line in others})
        result.say(f"note  {len(others)} warnings in files of other units ({', '.join(kinds)})")


def icarus_compile(files, package, work, label, result):
    sources = [str(package if path == PACKAGE else path) for path in files]
    code, output = run(["iverilog", "-g2012", "-o", str(work / f"top_{label.replace(' ', '_')}.vvp"), "-s", "dursey_top"]
                       + sources + [str(primitive_models())])
    result.check(f"Icarus compile of dursey_top {label}", code == 0, first_lines(output) if code else "")


def synthesize(files, work, label, result):
    code, datdir = run(["yosys-config", "--datdir"])
    if code != 0:
        result.check(f"Yosys synthesis of dursey_top {label}", False, "yosys-config did not run")
        return
    cells = Path(datdir.strip()) / "ecp5" / "cells_bb.v"
    io_cells = Path(__file__).resolve().parents[3] / "flow" / "io_cells_bb.v"
    script = (f"read_slang {cells} {io_cells} " + " ".join(str(path) for path in files)
              + f" --top dursey_top; synth_ecp5 -top dursey_top -json {work / ('dursey_top_' + label.replace(' ', '_') + '.json')}; stat")
    log_path = work / f"yosys_{label.replace(' ', '_')}.log"
    code, output = run(["yosys", "-q", "-l", str(log_path), "-p", script], timeout=3600)
    detail = first_lines(output) if code else ""
    if code == 0:
        log = log_path.read_text()
        counts = {kind: int(number) for number, kind in re.findall(r"^\s+(\d+)\s+(LUT4|TRELLIS_FF|EHXPLLL|DP16KD)\s*$", log, re.M)}
        detail = ", ".join(f"{counts.get(kind, 0)} {kind}" for kind in ("LUT4", "TRELLIS_FF", "DP16KD", "EHXPLLL"))
        if counts.get("EHXPLLL", 0) != 2:
            code = 1
            detail += " (expected 2 EHXPLLL)"
    result.check(f"Yosys read_slang and synth_ecp5 of dursey_top {label}", code == 0, detail)


def testbench_sources(test, package, overrides):
    top = ROOT / "rtl" / "top"

    def pick(path):
        relative = str(path.relative_to(ROOT))
        return overrides.get(relative, path)

    if test == "frame_timing":
        return "tb_frame_timing", [package, pick(top / "frame_timing.sv"), HERE / "tb_frame_timing.sv"]
    rtl = [pick(path) for path in sorted(top.glob("*.sv")) if path.name != "host_port.sv"]
    models = [HERE / "models" / "ehxplll_behavior.sv", HERE / "models" / "host_port_bfm.sv"]
    standins = [HERE / "standins" / f"{name}.sv" for name in STANDINS]
    return "tb_top_control", [package] + rtl + standins + models + [HERE / "tb_top_control.sv"]


def simulate(test, package, work, overrides=None, label=None):
    top, sources = testbench_sources(test, package, overrides or {})
    image = work / f"{label or test}.vvp"
    code, output = run(["iverilog", "-g2012", "-o", str(image), "-s", top] + [str(path) for path in sources])
    if code != 0:
        return False, "compile failed: " + first_lines(output)
    code, output = run(["vvp", "-n", str(image)], timeout=1800)
    passed = code == 0 and f"{top}: PASS" in output
    return passed, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", help="folder for generated files (a temporary one by default)")
    parser.add_argument("--jobs", type=int, default=6, help="steps run side by side")
    args = parser.parse_args()
    holder = None
    if args.work:
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
    else:
        holder = tempfile.TemporaryDirectory()
        work = Path(holder.name)

    result = Result()
    for tool in ("verilator", "iverilog", "vvp", "yosys"):
        result.check(f"{tool} on PATH", shutil.which(tool) is not None)
    if result.failures:
        for line in result.lines:
            print(line)
        print("top self-check: FAIL, tools missing")
        return 1

    package = icarus_package(work, result)
    for line in result.lines:
        print(line, flush=True)
    result.lines = []

    def design_job(use_units, label, step):
        files, standins = design_files(use_units)
        job = Result()
        if step is lint:
            job.say(f"note  {label}: stand-ins for {', '.join(standins) if standins else 'none'}")
            lint(files, label, job)
        elif step is icarus_compile:
            icarus_compile(files, package, work, label, job)
        else:
            synthesize(files, work, label, job)
        return job

    def testbench_job(test):
        job = Result()
        passed, output = simulate(test, package, work)
        summary = [line for line in output.splitlines() if line.startswith("tb_")]
        for line in summary[:-1]:
            job.say(f"      {line}")
        job.check(f"testbench {test}", passed, summary[-1] if summary else first_lines(output))
        return job

    def mutant_job(index, test, relative, original, planted, expected):
        job = Result()
        text = (ROOT / relative).read_text()
        if text.count(original) != 1:
            job.check(f"planted bug {index} in {relative}", False, "line to change not found once")
            return job
        copy = work / f"mutant{index}" / Path(relative).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text.replace(original, planted))
        passed, output = simulate(test, package, work, {relative: copy}, f"mutant{index}")
        caught = not passed and expected in output
        job.check(f"planted bug {index} in {relative} caught by {test}", caught,
                  "" if caught else first_lines(output))
        return job

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for use_units, label in ((False, "with stand-ins"), (True, "with the units in rtl")):
            for step in (lint, icarus_compile, synthesize):
                jobs.append(pool.submit(design_job, use_units, label, step))
        for test in ("frame_timing", "top_control"):
            jobs.append(pool.submit(testbench_job, test))
        for index, mutant in enumerate(MUTANTS, 1):
            jobs.append(pool.submit(mutant_job, index, *mutant))
        for job in jobs:
            result.merge(job.result())

    if result.failures:
        print(f"top self-check: FAIL ({len(result.failures)}): {'; '.join(result.failures)}")
        return 1
    print("top self-check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
