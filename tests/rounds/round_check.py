#!/usr/bin/env python3
"""The top-level bench of a level in Verilator with a bound on pc_sched's result_round bound into it,
or one workload run with the bound lowered by one, which must fail."""
import argparse
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json", help="design file of the level")
parser.add_argument("--out", required=True, help="build and log folder of the level")
parser.add_argument("--spoil", action="store_true",
                    help="run the workload with the bound one below ROUNDS; that run must fail")
parser.add_argument("--jobs", type=int, default=4, help="cores of the C++ build")
parser.add_argument("--timeout", type=float, help="seconds per run, six times the bench's own by default")
args = parser.parse_args()
args.out = os.path.abspath(args.out)
os.makedirs(args.out, exist_ok=True)


def fail(message):
    sys.exit(f"round check: FAIL, {message}")


# level
design_path = os.path.join(ROOT, args.design)
if not os.path.isfile(design_path):
    fail(f"{design_path} is missing")
with open(design_path) as handle:
    design = json.load(handle)
defines = design.get("defines") or {}
if "SPIRULA_LANES" not in defines:
    fail(f"{args.design} defines no SPIRULA_LANES")
lanes = int(defines["SPIRULA_LANES"])
rounds = (8 + lanes - 1) // lanes
bench = design["bench"]
period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
timeout = args.timeout or 6 * bench.get("seconds", 10)
print(f"round check: LANES={lanes}, ROUNDS={rounds}, from {args.design}")

# sources: memory and kit cell models, design, bench, then the checker
models = os.path.join(ROOT, "tb", "models")
sources = [os.path.join(models, f"{macro}.v") for macro in design["macros"]]
sources += [os.path.join(models, "sram_1p_model.sv")]
sources += sorted(os.path.join(models, name) for name in os.listdir(models)
                  if name.startswith("sg13g2_") and name.endswith(".v"))
sources += [os.path.join(ROOT, path) for path in design["files"]]
sources += [os.path.join(ROOT, path) for path in bench["files"]]
sources += [os.path.join(ROOT, "tests", "rounds", "round_check.sv")]
for path in sources:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

for tool in ("verilator", "make"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")

# build
includes = [os.path.join(ROOT, folder) for folder in ["tb", "rtl", "rtl/cells", "."]]
includes += [os.path.join(ROOT, folder) for folder in design.get("inc", []) + bench.get("inc", [])]
build = os.path.join(args.out, "obj")
binary = os.path.join(build, "bench")
command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
           "-DUNIT_DELAY=", "--Mdir", build, "--cc", "--main", "--exe", "--prefix", "Vbench",
           "--top-module", bench["top"], "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
           "--output-groups", "4", "--output-split-cfuncs", "1000"]
command += [f"-D{name}={value}" for name, value in defines.items()]
command += [f"-I{folder}" for folder in includes] + sources
compile_command = ["make", "-s", "-C", build, "-f", "Vbench.mk", f"-j{args.jobs}",
                   "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]

# The binary is reused while the commands are the same and no source is newer, so that the
# spoiled run does not build a second time.
stamp = os.path.join(build, "commands.txt")
stamp_text = " ".join(command) + "\n" + " ".join(compile_command) + "\n"
built = (os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == stamp_text
         and os.path.getmtime(binary) >= max(os.path.getmtime(path) for path in sources + [design_path]))
if built:
    print(f"round check: bench binary {binary} is up to date")
else:
    if os.path.isfile(stamp):
        os.remove(stamp)
    started = time.monotonic()
    for step, step_command in (("verilate", command), ("compile", compile_command)):
        log_path = os.path.join(args.out, f"{step}.log")
        with open(log_path, "w") as log:
            log.write(" ".join(step_command) + "\n\n")
            log.flush()
            result = subprocess.run(step_command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode:
            fail(f"{step} step of the bench ended with {result.returncode}, see {log_path}")
    if not os.path.isfile(binary):
        fail(f"the build left no {binary}")
    with open(stamp, "w") as handle:
        handle.write(stamp_text)
    print(f"round check: bench built in {time.monotonic() - started:.0f} s")

# a run
SUMMARY = re.compile(r"ROUND_CHECK (\S+) lanes (\d+): most (\d+) of (\d+) rounds, (\d+) full, (\d+) cells, "
                     r"bit 3 (set|never set)$")
OVER = re.compile(r"%Error: .*result_round \d+ above \d+ rounds")


def limits():
    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))
    resource.setrlimit(resource.RLIMIT_FSIZE, (50_000_000, 50_000_000))
    resource.setrlimit(resource.RLIMIT_STACK, (1_000_000_000, 1_000_000_000))


def run(entry, bound, folder):
    plusargs = entry.split()
    name = ",".join(argument.lstrip("+").replace(":", "_") for argument in plusargs)
    log_path = os.path.join(folder, f"run.{name}.log")
    extra = [] if bound == rounds else [f"+round_bound={bound}"]
    run_command = [binary, "+verilator+seed+1"] + plusargs + extra + [f"+period_ns={period:g}"]
    started = time.monotonic()
    try:
        result = subprocess.run(run_command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                                preexec_fn=limits)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + (expired.stderr or b"").decode(errors="replace")
        code = None
    seconds = time.monotonic() - started
    with open(log_path, "w") as log:
        log.write(" ".join(run_command) + "\n\n" + output)

    lines = output.splitlines()
    problems = []
    if code is None:
        problems.append(f"no end within {timeout:g} s")
    elif code:
        problems.append(f"exit status {code}")
    if any("BENCH FAIL" in line for line in lines):
        problems.append("BENCH FAIL")
    errors = [line for line in lines if "%Error" in line or "%Fatal" in line or "Assertion failed" in line]
    if errors:
        problems.append(errors[0].strip())

    # Verilator's own report and the checker's lines follow the bench's last line.
    bench_lines = [line for line in lines if line.strip() and not line.startswith(("- ", "ROUND_CHECK"))]
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        problems.append("BENCH PASS is not the bench's last line")
    summaries = [line for line in lines if line.startswith("ROUND_CHECK") and "lowered" not in line]
    summary = SUMMARY.match(summaries[0]) if len(summaries) == 1 else None
    if len(summaries) != 1:
        problems.append(f"expected one ROUND_CHECK summary line, saw {len(summaries)}")
    elif summary is None:
        problems.append(f"unreadable summary line: {summaries[0]}")
    elif int(summary.group(2)) != lanes or int(summary.group(4)) != bound:
        problems.append(f"checker ran with LANES={summary.group(2)} and bound {summary.group(4)}, "
                        f"not {lanes} and {bound}")
    return {"entry": entry, "seconds": seconds, "problems": problems, "summary": summary, "log": log_path,
            "over": next((line.strip() for line in lines if OVER.search(line)), None)}


def describe(outcome):
    text = f"{outcome['entry']}, {outcome['seconds']:.1f} s"
    summary = outcome["summary"]
    if summary:
        text += (f", most {summary.group(3)} of {summary.group(4)} rounds, {summary.group(5)} times full, "
                 f"{summary.group(6)} cells, bit 3 {summary.group(7)}")
    return text


# spoiled run
if args.spoil:
    workload = next((entry for entry in bench["plusargs"] if entry.split()[0] == "+test=workload"), None)
    if workload is None:
        fail(f"{args.design} has no workload run")
    folder = os.path.join(args.out, "spoiled")
    os.makedirs(folder, exist_ok=True)
    outcome = run(workload, rounds - 1, folder)
    print(f"round check: spoiled, bound {rounds - 1}: {describe(outcome)}")
    if not outcome["problems"]:
        fail(f"the workload passed with the bound at {rounds - 1}, so the check is blind; see {outcome['log']}")
    if not outcome["over"]:
        fail(f"the spoiled run failed without the checker's error ({outcome['problems'][0]}); "
             f"see {outcome['log']}")
    print(f"round check: spoiled run failed as expected: {outcome['over']}")
    sys.exit(0)

# the bench's runs
folder = os.path.join(args.out, "runs")
os.makedirs(folder, exist_ok=True)
outcomes = []
for entry in bench["plusargs"]:
    outcome = run(entry, rounds, folder)
    verdict = "pass" if not outcome["problems"] else "FAIL, " + "; ".join(outcome["problems"])
    print(f"round check: {describe(outcome)}: {verdict}")
    outcomes.append(outcome)

failed = [outcome for outcome in outcomes if outcome["problems"]]
if failed:
    fail(f"{len(failed)} of {len(outcomes)} runs failed, first {failed[0]['entry']}, see {failed[0]['log']}")
most = max(int(outcome["summary"].group(3)) for outcome in outcomes)
if most != rounds:
    fail(f"no run reached ROUNDS={rounds}, the most was {most}")
bit3 = any(outcome["summary"].group(7) == "set" for outcome in outcomes)
total = sum(outcome["seconds"] for outcome in outcomes)
print(f"round check: pass, {len(outcomes)} runs in {total:.0f} s at LANES={lanes}, most {most} of {rounds} rounds, "
      f"bit 3 {'set' if bit3 else 'never set'}")
