#!/usr/bin/env python3
"""The level's bench runs on the RTL and on a gate netlist at zero delay, with every output pin traced at
each clk and tck edge and the traces compared, or on a copy of the netlist with one gate inverted, which
must fail."""
import argparse
import bisect
import concurrent.futures
import hashlib
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "rtl_compare")
TB = os.path.join(ROOT, "tb")
MODELS = os.path.join(TB, "models")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="gate netlist of the level: synth.v, stitch.v or final.v")
parser.add_argument("--design", default="design.json", help="design file of the level")
parser.add_argument("--out", required=True, help="build, trace and log folder")
parser.add_argument("--jobs", type=int, default=4, help="cores for the builds and the runs")
parser.add_argument("--spoil", action="store_true",
                    help="invert one gate of the sd_valid cone in a copy of the netlist; the compare must fail")
parser.add_argument("--only", nargs="*", help="bench runs to compare, by test name (default: all)")
parser.add_argument("--timeout", type=float, default=1800.0, help="seconds per simulation")
args = parser.parse_args()

out = os.path.abspath(args.out)
netlist = os.path.abspath(args.netlist)
jobs = max(1, args.jobs)


def log(message):
    print(f"rtl compare: {message}", flush=True)


def fail(message):
    print(f"rtl compare: FAIL, {message}", flush=True)
    sys.exit(1)


# level
design_path = os.path.join(ROOT, args.design)
if not os.path.isfile(design_path):
    fail(f"{design_path} is missing")
if not os.path.isfile(netlist):
    fail(f"{netlist} is missing")
with open(design_path) as handle:
    design = json.load(handle)
top = design["top"]
bench = design["bench"]
define_args = [f"-D{name}={value}" for name, value in (design.get("defines") or {}).items()]
period = design["clocks"][0]["period_ns"]
rtl_files = [os.path.join(ROOT, path) for path in design["files"]]
bench_files = [os.path.join(ROOT, path) for path in bench["files"]]
trace_file = os.path.join(HERE, "rtl_trace.sv")
sram_models = [os.path.join(MODELS, f"{macro}.v") for macro in design["macros"]]
sram_models += [os.path.join(MODELS, "sram_1p_model.sv")]
for path in rtl_files + bench_files + sram_models + [trace_file]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
os.makedirs(out, exist_ok=True)
log(" ".join(define_args) + f" from {args.design}, netlist {netlist}")

# Least activity for a trace to count: sd_valid beats on the bus and tdo toggles, for each test.
LEAST_BEATS = {"workload": 256, "soundings": 256, "review": 256, "pings": 256, "replica_lengths": 128,
               "resets": 64, "mbist_pass": 16, "mbist_abort": 16, "tap": 8}
LEAST_TDO_TOGGLES = {"tap": 128, "mbist_reset": 32, "mbist_abort": 16, "mbist_tck_stop": 8, "bsr_tap_reset": 8}
LEAST_LINES = 1000

runs = []
for entry in bench.get("plusargs", []):
    words = entry.split()
    test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), "workload")
    if not args.only or test in args.only:
        runs.append((test, words))
left_out = [entry for entry in bench.get("plusargs", []) if not any(entry.split() == words for _, words in runs)]
missing_tests = sorted(set(args.only or []) - {test for test, _ in runs})
if args.only and missing_tests:
    fail(f"{args.design} has no bench run {', '.join(missing_tests)}")
if not runs:
    fail(f"{args.design} has no bench run")
log(f"{len(runs)} bench runs: {', '.join(test for test, _ in runs)}; left out: {', '.join(left_out) or 'none'}")


def digest(*items):
    hasher = hashlib.sha256()
    for item in items:
        if os.path.isfile(item):
            stat = os.stat(item)
            hasher.update(f"{item}:{stat.st_size}:{stat.st_mtime_ns}".encode())
        else:
            hasher.update(item.encode())
    return hasher.hexdigest()


def write_if_changed(path, text):
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


# pins of the top, from the RTL and from the netlist
DIRECTION = re.compile(r"(?m)^\s*(input|output|inout)\b\s*(?:wire\s+|logic\s+|reg\s+)?(?:signed\s+)?"
                       r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\\?[\w$]+)")


def ports(text, ansi):
    match = re.search(r"(?s)\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text)
    if not match:
        return None
    body = match.group(1)
    if ansi:
        body = body[:body.index(");") + 2]
    found = []
    for direction, msb, lsb, name in DIRECTION.findall(body):
        found.append((name, direction, int(msb) if msb else None, int(lsb) if lsb else None))
    return found


rtl_top = next((path for path in rtl_files if re.search(r"\bmodule\s+" + re.escape(top) + r"\b", open(path).read())),
               None)
if rtl_top is None:
    fail(f"no module {top} in the files of {args.design}")
rtl_ports = ports(open(rtl_top).read(), ansi=True)
with open(netlist) as handle:
    netlist_text = handle.read()
netlist_ports = ports(netlist_text, ansi=False)
if not netlist_ports:
    fail(f"no module {top} in {netlist}")
if sorted(rtl_ports) != sorted(netlist_ports):
    fail(f"the pins of {top} differ: RTL {sorted(set(rtl_ports) - set(netlist_ports))}, "
         f"netlist {sorted(set(netlist_ports) - set(rtl_ports))}")
traced = [(name, msb, lsb) for name, direction, msb, lsb in rtl_ports if direction in ("output", "inout")]
bit_names = []
for name, msb, lsb in traced:
    if msb is None:
        bit_names.append(name)
    else:
        step = -1 if msb >= lsb else 1
        bit_names += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
for needed in ("sd_clk", "sd_valid", "tdo"):
    if needed not in bit_names:
        fail(f"{top} has no output {needed}")

# Verilator reads a released pin as 0, so the enable of each tristate pad is traced beside its pin.
PAD = re.compile(r"(?s)\b(sg13g2_IOPad\w+)\s+(\w+)\s*\((.*?)\);")


def tristate_pads(text):
    found = {}
    for celltype, name, body in PAD.findall(text):
        pad = re.search(r"\.pad\s*\(\s*([^()]*?)\s*\)", body)
        if pad and re.match(r"sg13g2_IOPad(Tri|InOut)", celltype):
            found[pad.group(1).replace(" ", "")] = name
    return found


enables = tristate_pads(open(rtl_top).read())
if tristate_pads(netlist_text) != enables:
    fail(f"the tristate pads of {netlist} are not those of the RTL, {enables}")
pin_signals = [f"spirula_tb.dut.{name}" for name, _, _ in traced]
for bit in list(bit_names):
    if bit in enables:
        pin_signals.append(f"spirula_tb.dut.{enables[bit]}.c2p_en")
        bit_names.append(f"{bit} enable")
tck_names = ["tdo"] + (["tdo enable"] if "tdo" in enables else [])
tck_signals = ["spirula_tb.dut.tdo"] + ([f"spirula_tb.dut.{enables['tdo']}.c2p_en"] if "tdo" in enables else [])
trace_defines = [f"-DTRACE_WIDTH={len(bit_names)}", "-DTRACE_PINS={" + ", ".join(pin_signals) + "}",
                 f"-DTRACE_TCK_WIDTH={len(tck_names)}", "-DTRACE_TCK_PINS={" + ", ".join(tck_signals) + "}"]
log(f"{len(bit_names)} bits traced at clk edges: {', '.join(name for name, _, _ in traced)}"
    + "".join(f", {name}" for name in bit_names if name.endswith(" enable"))
    + f"; at tck edges: {', '.join(tck_names)}")

# The RTL has no scan chains, so its outputs in SCAN_MODE are not those of a stitched netlist, and the
# shifting leaves the clk domain in another state. On a stitched netlist, lines are therefore compared
# out of SCAN_MODE only, and after each SCAN_MODE window once rst_n has been low again.
stitched = re.search(r"(?m)^\s*sg13g2_sdfrbp\w* ", netlist_text) is not None
log("scan flops in the netlist: SCAN_MODE left out of the compare" if stitched
    else "no scan flops in the netlist: SCAN_MODE compared as well")


# cell models of the netlist, as netlist sims has them: functions from the kit's Liberty, our
# clock gate latch, pad and SRAM stand-ins, and empty modules for the physical-only pad ring cells
models_dir = os.path.join(out, "models")
os.makedirs(models_dir, exist_ok=True)
liberty = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
functional = os.path.join(models_dir, "cells_functional.v")
if not os.path.isfile(liberty):
    fail(f"{liberty} is missing")
if not os.path.isfile(functional) or os.path.getmtime(functional) < os.path.getmtime(liberty):
    raw = os.path.join(models_dir, "cells_raw.v")
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {raw}"
    result = subprocess.run(["yosys", "-q", "-p", script], env=dict(os.environ, TMPDIR="/tmp"),
                            capture_output=True, text=True)
    if result.returncode:
        fail(f"Yosys could not read {liberty}: {result.stderr.strip()[-300:]}")
    with open(raw) as source:
        text = "".join(module for module in re.split(r"(?m)^(?=module )", source.read())
                       if not module.startswith("module sg13g2_slgcp_1("))
    with open(functional + ".part", "w") as target:
        target.write(text)
    os.replace(functional + ".part", functional)
with open(functional) as handle:
    cell_outputs = {}
    for module in re.split(r"(?m)^(?=module )", handle.read())[1:]:
        name = module.split("(")[0].split()[1]
        cell_outputs[name] = set(re.findall(r"(?m)^\s*output\s+(\w+);", module))
cell_outputs["sg13g2_slgcp_1"] = {"GCLK"}


def ring_stubs(text, directory):
    physical = sorted(set(re.findall(r"(?m)^\s*(bondpad_\w+|sg13g2_Corner\w*|sg13g2_Filler\w*) ", text)))
    path = os.path.join(directory, "ring_stubs.v")
    write_if_changed(path, "".join(f"module {name}({'input wire pad' if name.startswith('bondpad') else ''});\n"
                                   "endmodule\n" for name in physical))
    return path


# The bench raises trig_ping right after a clk edge, and Verilator lets the RTL and the netlist
# take it at that edge or the next one. Data inputs therefore reach the core 1 ps after their pin in
# both builds, through this input pad stand-in, so that both take them at the next edge; the clock
# inputs pass at once.
def clock_pads(text, source):
    found = {}
    for name, body in re.findall(r"(?s)\bsg13g2_IOPadIn\s+(\w+)\s*\((.*?)\);", text):
        pad = re.search(r"\.pad\s*\(\s*([^()\s]+)\s*\)", body)
        if pad and pad.group(1) in [clock["port"] for clock in design["clocks"]]:
            found[name] = pad.group(1)
    if sorted(found.values()) != sorted(clock["port"] for clock in design["clocks"]):
        fail(f"the input pads of the clocks {sorted(found.values())} in {source} are not the clocks of {args.design}")
    return found


rtl_clock_pads = clock_pads(open(rtl_top).read(), rtl_top)
if clock_pads(netlist_text, netlist) != rtl_clock_pads:
    fail(f"the clock pads of {netlist} are not those of the RTL, {sorted(rtl_clock_pads)}")
input_pad = os.path.join(models_dir, "sg13g2_IOPadIn.v")
write_if_changed(input_pad, f"""`timescale 1ns / 1ps
module sg13g2_IOPadIn (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  input  wire pad,
  output wire p2c
);

  bit clock_pin = 1'b0;
  logic late;

  initial
    clock_pin = {" || ".join(f'$sformatf("%m") == "spirula_tb.dut.{name}"' for name in sorted(rtl_clock_pads))};

  always @(pad)
    late <= #0.001 pad;

  assign p2c = clock_pin ? pad : late;

endmodule
""")
pad_models = [input_pad] + sorted(os.path.join(MODELS, name) for name in os.listdir(MODELS)
                                  if name.startswith("sg13g2_IOPad") and name != "sg13g2_IOPadIn.v")
rtl_cell_models = [input_pad] + sorted(os.path.join(MODELS, name) for name in os.listdir(MODELS)
                                       if name.startswith("sg13g2_") and name.endswith(".v")
                                       and name != "sg13g2_IOPadIn.v")


# spoiled copy: one two-input gate of the sd_valid cone swapped for its inverse
SWAPS = {"nand2": "and2", "and2": "nand2", "nor2": "or2", "or2": "nor2", "xor2": "xnor2", "xnor2": "xor2"}
INSTANCE = re.compile(r"(?ms)^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def spoil(text):
    instances = []
    driver = {}
    for match in INSTANCE.finditer(text):
        celltype, name, body = match.group(1), match.group(2), match.group(3)
        pins = dict(CONNECTION.findall(body))
        instances.append((celltype, name, pins, match))
        for pin in cell_outputs.get(celltype, ()):
            if pins.get(pin):
                driver[pins[pin]] = len(instances) - 1
    pad = next((index for index, (celltype, _, pins, _) in enumerate(instances)
                if celltype.startswith("sg13g2_IOPadOut") and pins.get("pad") == "sd_valid"), None)
    if pad is None:
        fail("no output pad drives sd_valid in the netlist")

    # registers behind the pad, through buffers and the boundary-scan and test multiplexers; the
    # functional one from sd_tx is preferred
    frontier = [instances[pad][2]["c2p"]]
    seen = set(frontier)
    registers = []
    while frontier:
        following = []
        for net in frontier:
            index = driver.get(net)
            if index is None:
                continue
            celltype, name, pins, _ = instances[index]
            if "CLK" in pins and "D" in pins:
                registers.append(index)
                continue
            for pin, source in sorted(pins.items()):
                if pin not in cell_outputs.get(celltype, ()) and source and source not in seen:
                    seen.add(source)
                    following.append(source)
        frontier = following
    if not registers:
        fail("no register found behind the sd_valid pad")
    register = next((index for index in registers if instances[index][2].get("Q", "").strip("\\ ").endswith(
        "sd_valid_func")), registers[0])

    # the nearest swappable gate in the cone of its D input, through the D inputs of the registers
    # before it
    frontier = [instances[register][2]["D"]]
    seen = set(frontier)
    path = {frontier[0]: instances[register][1]}
    while frontier:
        following = []
        for net in frontier:
            index = driver.get(net)
            if index is None:
                continue
            celltype, name, pins, match = instances[index]
            if "CLK" in pins:
                inputs = ["D"] if "D" in pins else []
            else:
                inputs = sorted(pin for pin in pins if pin not in cell_outputs.get(celltype, ()))
                kind = re.fullmatch(r"sg13g2_(\w+?)_(\d+)", celltype)
                swapped = f"sg13g2_{SWAPS[kind.group(1)]}_{kind.group(2)}" if kind and kind.group(1) in SWAPS else ""
                if swapped in cell_outputs:
                    old_pin = next(iter(cell_outputs[celltype]))
                    new_pin = next(iter(cell_outputs[swapped]))
                    body = re.sub(r"\." + old_pin + r"\s*\(", f".{new_pin}(", match.group(3))
                    copy = text[:match.start(1)] + swapped + text[match.end(1):match.start(3)] + body \
                        + text[match.end(3):]
                    return copy, f"{name} {celltype} -> {swapped}, driving {pins[old_pin]}, " \
                                  f"in the D cone of {path[net]}"
            for pin in inputs:
                source = pins.get(pin)
                if source and source not in seen:
                    seen.add(source)
                    path[source] = name if "CLK" in pins else path[net]
                    following.append(source)
        frontier = following
    fail(f"no two-input AND, OR or XOR gate in the D cone of {instances[register][1]}")


netlist_dir = os.path.join(out, "netlist_spoiled" if args.spoil else "netlist")
os.makedirs(netlist_dir, exist_ok=True)
simulated_netlist = netlist
if args.spoil:
    spoiled_text, change = spoil(netlist_text)
    simulated_netlist = os.path.join(netlist_dir, "spoiled.v")
    write_if_changed(simulated_netlist, spoiled_text)
    log(f"spoiled copy: {change}")


# builds
rtl_dir = os.path.join(out, "rtl")
os.makedirs(rtl_dir, exist_ok=True)


def verilator_command(directory, sources, threads):
    test_mode = "spirula_tb.dut.u_core.test_mode" if directory == rtl_dir else "1'b0"
    return ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
            "-Wno-UNOPTFLAT", "--top-module", "spirula_tb", "-j", str(threads), "--output-groups", str(threads),
            "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
            "-Mdir", os.path.join(directory, "obj")] + define_args + trace_defines \
        + [f"-DTRACE_TEST_MODE={test_mode}"] + sources


def build_key(directory, sources):
    return digest(*verilator_command(directory, sources, 1), *sources)


def up_to_date(directory, sources):
    stamp = os.path.join(directory, "stamp")
    return os.path.isfile(stamp) and open(stamp).read() == build_key(directory, sources) \
        and os.path.isfile(os.path.join(directory, "obj", "Vspirula_tb"))


def verilator_build(directory, sources, threads):
    stamp = os.path.join(directory, "stamp")
    shutil.rmtree(os.path.join(directory, "obj"), ignore_errors=True)
    if os.path.isfile(stamp):
        os.remove(stamp)
    command = verilator_command(directory, sources, threads)
    build_log = os.path.join(directory, "build.log")
    started = time.time()
    with open(build_log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    if code != 0 or not os.path.isfile(os.path.join(directory, "obj", "Vspirula_tb")):
        return f"failed, see {build_log}"
    with open(stamp, "w") as handle:
        handle.write(build_key(directory, sources))
    return f"built in {time.time() - started:.0f} s"


rtl_sources = bench_files + [trace_file] + rtl_files + rtl_cell_models + sram_models
netlist_sources = bench_files + [trace_file, simulated_netlist, functional, ring_stubs(netlist_text, netlist_dir),
                                 os.path.join(MODELS, "sg13g2_slgcp_1.v")] + pad_models + sram_models
builds = {"RTL": (rtl_dir, rtl_sources), "netlist": (netlist_dir, netlist_sources)}
stale = [side for side, (directory, sources) in builds.items() if not up_to_date(directory, sources)]
for side in builds:
    if side not in stale:
        log(f"{side} image reused")
if stale:
    threads = max(1, jobs // len(stale))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(stale)) as pool:
        outcomes = {side: pool.submit(verilator_build, *builds[side], threads) for side in stale}
        for side, outcome in outcomes.items():
            log(f"{side} image {outcome.result()}")
            if outcome.result().startswith("failed"):
                fail(f"{side} build {outcome.result()}")
images = {side: os.path.join(directory, "obj", "Vspirula_tb") for side, (directory, _) in builds.items()}


# runs
case_files = sorted(os.path.join(folder, name) for data in bench.get("data", [])
                    for folder, _, names in os.walk(os.path.join(ROOT, data)) for name in names)


def limits():
    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))


class Simulation:
    def __init__(self, side, test, words):
        self.side = side
        self.test = test
        self.words = words
        name = ",".join(word.lstrip("+").replace(":", "_") for word in words)
        folder = rtl_dir if side == "RTL" else netlist_dir
        os.makedirs(os.path.join(folder, "runs"), exist_ok=True)
        self.trace = os.path.join(folder, "runs", f"{name}.trace")
        self.log = os.path.join(folder, "runs", f"{name}.log")
        self.command = [images[side]] + words + [f"+period_ns={period:g}", f"+trace={self.trace}"]
        self.stamp = self.log + ".stamp"
        self.key = digest(images[side], *self.command, *case_files)
        self.seconds = 0.0
        self.reused = False
        self.problems = []

    def execute(self):
        if self.side == "RTL" and os.path.isfile(self.stamp) and open(self.stamp).read() == self.key \
                and os.path.isfile(self.trace):
            self.reused = True
            with open(self.stamp + ".seconds") as handle:
                self.seconds = float(handle.read())
        else:
            for path in (self.stamp, self.trace):
                if os.path.isfile(path):
                    os.remove(path)
            started = time.time()
            code = None
            with open(self.log, "w") as handle:
                handle.write(f"cd {ROOT} && {' '.join(self.command)}\n")
                handle.flush()
                try:
                    code = subprocess.run(self.command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                          timeout=args.timeout, preexec_fn=limits).returncode
                except subprocess.TimeoutExpired:
                    handle.write(f"\ntime limit of {args.timeout:g} s reached\n")
            self.seconds = time.time() - started
            with open(self.log, "a") as handle:
                handle.write(f"\nexit status {code}\n")
        self.judge()
        if self.side == "RTL" and not self.problems and not self.reused:
            with open(self.stamp + ".seconds", "w") as handle:
                handle.write(f"{self.seconds:.1f}")
            with open(self.stamp, "w") as handle:
                handle.write(self.key)
        return self

    def judge(self):
        with open(self.log, errors="replace") as handle:
            text = handle.read()
        lines = [line.strip() for line in text.splitlines()]
        status = re.findall(r"(?m)^exit status (\S+)$", text)
        if "time limit of" in text:
            self.problems.append(f"no end within {args.timeout:g} s")
        elif not status or status[-1] != "0":
            self.problems.append(f"exit status {status[-1] if status else 'unknown'}")
        if "BENCH FAIL" in lines:
            self.problems.append("BENCH FAIL")
        errors = [line for line in lines if line.startswith(("%Error", "%Fatal")) or "Assertion failed" in line]
        if errors:
            self.problems.append(errors[0])
        # Verilator's own report and our exit status line follow the bench's last line.
        bench_lines = [line for line in lines[1:] if line and not line.startswith(("- ", "exit status", "time limit"))]
        if not bench_lines or bench_lines[-1] != "BENCH PASS":
            self.problems.append("last line not BENCH PASS")
        if not os.path.isfile(self.trace):
            self.problems.append("no trace written")


# netlist runs first, as the longest
tasks = [Simulation(side, test, words) for side in ("netlist", "RTL") for test, words in runs]
started = time.time()
with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
    for simulation in pool.map(Simulation.execute, tasks):
        verdict = "; ".join(simulation.problems) if simulation.problems else "BENCH PASS"
        timing = f"{simulation.seconds:.1f} s" + (", reused from the last compare" if simulation.reused else "")
        log(f"{simulation.test} on the {simulation.side}: {verdict}, {timing}")
log(f"simulations took {time.time() - started:.0f} s")


# compare
LINE = re.compile(r"(\d+\.\d{3}) ([ct]) ([01xz]{3}) ([01xz]+)")


def read_trace(path):
    """Lines at clk and at tck edges, in ps, and whether the run closed the trace; a cut line ends it."""
    samples = {"c": [], "t": []}
    widths = {"c": len(bit_names), "t": len(tck_names)}
    with open(path) as handle:
        for line in handle:
            match = LINE.fullmatch(line.strip())
            if match and len(match.group(4)) == widths[match.group(2)]:
                samples[match.group(2)].append((round(float(match.group(1)) * 1000), match.group(3), match.group(4)))
                continue
            return samples["c"], samples["t"], re.fullmatch(r"end \d+\.\d{3}", line.strip()) is not None
    return samples["c"], samples["t"], False


def windows(samples):
    """Spans of time compared: both resets have acted (rst_n low at four clk edges, trst_n low once),
    and on a stitched netlist the RTL is out of SCAN_MODE."""
    spans = []
    rst_low = 0
    trst_seen = False
    begin = None
    for when, situation, _ in samples:
        rst_n, trst_n, test_mode = situation
        if stitched and test_mode == "1":
            if begin is not None:
                spans.append((begin, when))
                begin = None
            rst_low = 0
            continue
        rst_low += rst_n == "0"
        trst_seen = trst_seen or trst_n == "0"
        if begin is None and rst_low >= 4 and trst_seen:
            begin = when
    if begin is not None:
        spans.append((begin, float("inf")))
    return spans


def inside(when, spans):
    index = bisect.bisect_right(spans, (when, float("inf"))) - 1
    return index >= 0 and spans[index][0] <= when < spans[index][1]


def differences(rtl, gates, names, spans, found):
    compared = 0
    for index in range(max(len(rtl), len(gates))):
        if index >= len(rtl) or index >= len(gates):
            shorter = "RTL" if index >= len(rtl) else "netlist"
            when = (gates if shorter == "RTL" else rtl)[index][0]
            found.append((when, "(trace)", f"{len(rtl)} lines", f"{len(gates)} lines, the {shorter} one ends first"))
            break
        when, _, expected = rtl[index]
        other, _, actual = gates[index]
        if other != when:
            found.append((when, "(time)", str(when), f"{other}, the traces part"))
            break
        if not inside(when, spans):
            continue
        compared += 1
        if expected == actual:
            continue
        for bit, name in enumerate(names):
            if expected[bit] in "01" and actual[bit] != expected[bit]:
                found.append((when, name, expected[bit], actual[bit]))
    return compared


def toggles(samples, names, spans):
    counts = dict.fromkeys(names, 0)
    previous = None
    for when, _, values in samples:
        if not inside(when, spans):
            previous = None
            continue
        if previous is not None:
            for bit, name in enumerate(names):
                counts[name] += values[bit] != previous[bit]
        previous = values
    return counts


def beats(samples, names, spans):
    """Bytes on the sounding bus: rising edges of sd_clk with sd_valid high."""
    sd_clk = names.index("sd_clk")
    sd_valid = names.index("sd_valid")
    count = 0
    previous = None
    for when, _, values in samples:
        if inside(when, spans) and previous is not None and previous[sd_clk] == "0" and values[sd_clk] == "1" \
                and values[sd_valid] == "1":
            count += 1
        previous = values
    return count


failures = []
total_compared = 0
total_differences = 0
by_test = {}
for simulation in tasks:
    by_test.setdefault(simulation.test, {})[simulation.side] = simulation
for test, words in runs:
    pair = by_test[test]
    reasons = [f"bench on the {side}" for side, simulation in pair.items() if simulation.problems]
    if not all(os.path.isfile(simulation.trace) for simulation in pair.values()):
        failures.append(f"{test} ({', '.join(reasons + ['no trace'])})")
        continue
    rtl_clk, rtl_tck, rtl_ended = read_trace(pair["RTL"].trace)
    net_clk, net_tck, net_ended = read_trace(pair["netlist"].trace)
    if not rtl_ended or not net_ended:
        reasons.append("unfinished trace")
    spans = windows(rtl_clk)
    if not spans:
        failures.append(f"{test} ({', '.join(reasons + ['no reset in the RTL trace'])})")
        continue

    found = []
    compared = differences(rtl_clk, net_clk, bit_names, spans, found)
    compared += differences(rtl_tck, net_tck, tck_names, spans, found)
    total_compared += compared
    bus_beats = beats(rtl_clk, bit_names, spans)
    pin_toggles = toggles(rtl_clk, bit_names, spans)
    tdo_toggles = toggles(rtl_tck, tck_names, spans)["tdo"]
    test_mode_lines = sum(situation[2] == "1" for _, situation, _ in rtl_clk + rtl_tck) if stitched else 0
    busy = ", ".join(f"{name} {count}" for name, count in pin_toggles.items() if count and name != "sd_clk")
    log(f"{test}: {compared} of {len(rtl_clk)} + {len(rtl_tck)} trace lines (clk + tck edges) compared, "
        f"from {spans[0][0] / 1000.0:.1f} ns, {test_mode_lines} left out in SCAN_MODE; {bus_beats} sd_valid beats, "
        f"{tdo_toggles} tdo toggles at tck edges; toggles: {busy or 'none'}")

    thin = []
    if compared < LEAST_LINES:
        thin.append(f"{compared} trace lines, fewer than {LEAST_LINES}")
    if bus_beats < LEAST_BEATS.get(test, 0):
        thin.append(f"{bus_beats} sd_valid beats, fewer than {LEAST_BEATS[test]}")
    if tdo_toggles < LEAST_TDO_TOGGLES.get(test, 0):
        thin.append(f"{tdo_toggles} tdo toggles, fewer than {LEAST_TDO_TOGGLES[test]}")
    if not any(count for name, count in pin_toggles.items() if name != "sd_clk") and not tdo_toggles:
        thin.append("no output but sd_clk toggles")
    if thin:
        reasons.append("thin trace")
        log(f"{test}: trace too thin: {'; '.join(thin)}")

    if found:
        total_differences += len(found)
        reasons.append(f"{len(found)} differences")
        counts = {}
        first = []
        for difference in sorted(found):
            counts[difference[1]] = counts.get(difference[1], 0) + 1
            if counts[difference[1]] == 1:
                first.append(difference)
        log(f"{test}: {len(found)} differences ({', '.join(f'{name} {count}' for name, count in counts.items())}), "
            "the first of each signal (time ns, signal, RTL, netlist):")
        for when, name, expected, actual in first[:8]:
            log(f"  {when / 1000.0:.3f} {name} {expected} {actual}")
    if reasons:
        failures.append(f"{test} ({', '.join(reasons)})")

if failures:
    log(f"FAIL, {len(failures)} of {len(runs)} runs: {', '.join(failures)}; {total_differences} differences "
        f"in {total_compared} trace lines; logs and traces in {out}")
    sys.exit(1)
log(f"PASS, {len(runs)} runs, {total_compared} trace lines compared, no difference")
