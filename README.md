# Spirula-SBP

Spirula-SBP is the bathymetry processor of a phase-measuring sidescan sonar, built as one flat
chip on IHP SG13G2 at 115.2 MHz. It takes eight staves of 16-bit complex baseband (four a side)
from a sample bus, pulse-compresses each stave against a replica of the transmitted pulse,
measures the phase between stave pairs, resolves the arrival angle of every range cell by vernier
against the previous ping's phase history, and sends binned soundings (across-track distance and
depth) on an 8-bit sounding bus. The chip has 64 pads, eleven SRAM macros and an IEEE 1149.1 TAP
with boundary scan, memory BIST and scan access through the bus pads.

Two parts are built from the same RTL and top module. Release 1.0, `spirula`, has one
compression lane and takes replicas of up to 128 taps. The derivative, `spirula_two_lane`, has two
lanes and takes the requirements' 256-tap replica in the same 1,024 cycles a sample. Each part's
design file sets the lane count and the IDCODE part number as defines (`design.json`: one lane,
IDCODE 0x15B50001; `designs/spirula_two_lane.json`: two lanes, 0x15B52001).

<img src="doc/images/spirula_routed_r28.png" width="560" alt="routed chip of release 1.0's part, run r28">

*`spirula` routed in run r28: the delay-line and replica SRAMs along the north edge (row A) with
the second delay-line row (B) below them, the echo and phase-history rows (D and C) in the south
half, standard cells between the rows, inside the pad ring with its bond pads. Drawn by
`flow/scripts/image.py` from the final DEF; the congestion of its global routes is in
`doc/images/spirula_congestion_r28.png`.*

## State

The RTL of both parts was repaired at commit 4546862 (design faults in the MBIST start with `tck`
stopped, the boundary-scan reset by TMS and `A_BIST_EN` at `rst_n`, each with a bench run that
fails before the mend; the scan enable and the test-mode reset are timed in mode capture; CI runs
coverage), and again at ded8145: in test mode the sounding output register takes the rising edge
of `clk` like every other scan flop. Run r27, the first whole sign-off run of the repaired design
(`make signoff` on a clean clone of 9f113bd), failed only in mode capture, on that register's
setup and recovery and on four crossings (`runs/r27_r28_capture_edge.rst`); ded8145 and 4eaa90c
mend both, and run r28 lays out `spirula` again with them. Release 1.0's figures before the repairs
(run r25) and earlier states are kept in `runs/history.rst`, and each run that decided something
has a record in `runs/`.

**Run r28 (`spirula`, the repaired design)**: `make signoff-spirula SIGNOFF_ARGS="-j 6 --record"`
on a clean clone of ded8145, brought to 4eaa90c (the crossing entries) before its sign-off step,
ended `SIGNOFF FAIL spirula (not signed off): 28 passed; failed: clocks`. The one miss is the skew
of `clk`'s port registers in the test modes at slow, 1.265 ns in shift and 1.280 ns in capture
against 1.2 ns: the sample FIFO's flops, which take `clk` in test mode through their domain's clock
multiplexer hung on a leaf of `clk`'s tree. It now stands as the row `spirula:clocks`
in `signoff/pending`, added after the run had read the list. Every other check passes, mode capture
included (setup +0.103 ns at slow, hold +0.021 ns at fast). **The repaired design is not signed
off, and release 1.1 is not made.**

**Release 1.0 (`spirula`)** is commit 306f24a, signed off in run r22 (`make signoff` on a clean
checkout: `SIGNOFF PASS spirula: 29 passed`, and `SIGNOFF PASS spirula: 30 passed` with
`--release`), on the RTL before the repairs. It carries the three design faults above.

**Derivative (`spirula_two_lane`)**: not laid out on the repaired RTL. Run d09 (RTL of 9f113bd)
was stopped in its ECO once r27 showed the capture miss, and d10 (RTL of ded8145) stopped in its
ECO setup pass, where OpenROAD's `repair_timing` crashed (signal 11, after `EST-0026 Missing route
to pin` on buffers that it had just inserted). On the RTL before the repairs, run d07 ended
`SIGNOFF FAIL spirula_two_lane (not signed off): 28 passed; failed: rtl`, the RTL comparison
failing inside the whole run and passing alone on the same database (a `tool:` row in
`signoff/pending`). `make rtl-compare`, the project's trace comparison of the RTL and the netlist,
stands in for it and passes on d10's routed netlist (12 runs, 2,352,322 trace lines).

## Targets and results

Release 1.0's part from run r28 (the repaired RTL of ded8145; the whole sign-off run's
`report.json` and the own checks on the same build), the derivative from run d07 (the RTL before
the repairs, the ECO of commit f5f1c77 on d06's routed database). Bold marks a miss.

| target | requirement | release 1.0's part (r28) | derivative (d07, before the repairs) |
|---|---|---|---|
| core clock | 115.2 MHz (8.680 ns) at slow_1p08V_125C, 5% OCV, 260 ps | pass (102 of 102): setup +0.079 ns at slow (func, mbist, bscan), +0.103 ns (shift, capture) | pass (99 of 99): setup +0.025 ns at slow (func, mbist, bscan), +0.103 ns (shift, capture) |
| hold | every mode, every corner | met in every mode: +0.021 ns at fast, +0.028 ns at typical, +0.026 ns at slow | met: +0.021 ns at fast, +0.021 ns at typical, +0.023 ns at slow |
| TDO | 45 ns each way against `tck`, 3 pF | met: +0.103 ns at slow | met: +0.103 ns at slow |
| clock slew | 150 ps at typ_1p20V_25C | met: 72 ps at most | met: 83 ps at most |
| clock port skew | port registers near their clock's mean (0.5 ns for `clk` in func) | **fail (50 of 52)**: `clk` 1.265 ns in shift and 1.280 ns in capture at slow (1.2 allowed there); `clk` in func 0.022 ns | pass (52 of 52): `clk` in func 0.288 ns at slow |
| electrical | Liberty's slew, capacitance and fanout in every mode and corner | pass (46 of 46) | pass (46 of 46) |
| RTL against netlist | every register and macro input equal | rtl pass (7 of 7), equiv pass (6 of 6) | **rtl fail (4 of 6) in the whole run**, pass (7 of 7) alone on the same database (`tool:` row); equiv pass (6 of 6) |
| gate-level runs | every run on both netlists from three random starts and all ones | pass (22 of 22) | pass (18 of 18) |
| routing | no router or antenna violation, signals up to TopMetal1 | pass (6 of 6), antenna pass (1 of 1) | pass (6 of 6), antenna pass (1 of 1) |
| DRC | the kit's decks and density (extra rules apart) | pass (3 of 3) | pass (3 of 3) |
| LVS | every pin and port on its net | pass (28 of 28): 226103 instances, 61092 nets and 42 ports | pass (28 of 28): 254599 instances, 74809 nets and 42 ports |
| static IR drop | 1.6% at peak | 0.123% (1.472 mV) | 0.168% (2.016 mV) |
| current density | 56% of the LEF DC limit | 16.52% (`make layout-checks`) | 20.25% (`make layout-checks`) |
| power | at the sustained workload | 34.02 mW | 49.18 mW |
| utilisation | 52% of the routed design | 50.92% (`make layout-checks`: pass) | 51.44% (`make layout-checks`: pass) |
| die | release 1.0: 8,200,000 um2; derivative: 8,550,000 um2 (goals) | 3,405 x 2,407.86 um, 8,198,763 um2 | 3,405 x 2,509.92 um, 8,546,278 um2 |
| cells | at most 96,000 synthesised without buffers and ties at both levels (1.5 times the plan of 64,000); the requirements' estimate is about 32,000 | 52,870 synthesised (41,722 without buffers and ties); 63,951 routed | 66,578 synthesised (52,457 without buffers and ties); 77,745 routed |
| lane cycles a sample | at most 1,024 (goal) | 1,024 | 1,024 |
| replica taps in the workload | at least 256 (derivative's goal) | 128, the most one lane takes | 256 |
| coverage | 90% of lines and branches | 97.85% of lines, 94.48% of branches | 97.86% of lines, 94.48% of branches |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control; the survivor is equivalent (`median_bin.sv:250`, `across_in` loaded in every idle cycle) | 29 of 30, 20 of 20 in control, also on the repaired RTL; the survivor is equivalent at two lanes (`pc_sched.sv:187`) |
| scan | eight chains from `sb_data` to `sd_data`, BSR in Shift-DR | 8 chains of 1,058 to 1,059 flops (8,468 flops), 14 lockup latches, none on the falling edge; `make scan-shift` passes | 8 chains of 1,149 to 1,150 flops (9,194 flops); `make scan-shift` passes |
| reset | no control output unknown after reset | 0 unknown of 2,396 samples | 0 unknown of 2,396 samples |
| MBIST and TAP on the netlist | every macro passing at 115.2 MHz, planted fault read back | pass: 20 runs with zero delay and slow and fast SDF, 7 of them spoiled and failing; MBIST_RUN 3,784 `tck` = 43,594 `clk` cycles | pass: 20 runs with zero delay and slow and fast SDF, 7 of them spoiled and failing |
| round count | `result_round` at most 8 / LANES | 8 of 8 rounds at most in every run; the bound lowered to 7 fails | 4 of 4 rounds at most in every run, bit 3 never set |

## Building and testing

The project needs the `signoff` command of this machine, which is the project's sign-off, and
Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with NumPy, and
the IHP SG13G2 kit under `$PDK_ROOT`. Build output goes to `build/`. Each target works on one
part, `LEVEL=spirula` (the default) or `LEVEL=spirula_two_lane`; the derivative's settings beyond
release 1.0's are in `flow/spirula_two_lane.settings`, and its build goes to
`build/spirula_two_lane/`.

| command | what it does |
|---|---|
| `make ci` | the test command, on both parts: bench with coverage, round-count check, BSDL check, mutants, flow through placement, early checks, floorplan and scan checks (`.ci/run` runs the same steps, the two parts side by side and the mutants beside the flows, and then fails if the checkout holds a new file) |
| `make test` | `signoff run signoff/LEVEL.toml --only lock,design,bench,coverage` |
| `make signoff` | both parts side by side: every stage to the GDS and hand-off views, the whole sign-off run (`SIGNOFF_ARGS`, default `-j 6` a part; add `--record` to write `runs/signoff.csv`), then the project's own checks, the BSDL check and the netlist runs |
| `make -C flow all handoff` | the flow alone, from synthesis to the GDS, the layout pictures and the hand-off views in `build/flow/handoff/` (GDS, LEF, two netlists, the SDC of each mode, SPEF and Liberty at each corner) |
| `make place`, `make early`, `make checks` | synthesis through placement; `signoff run --early` on the placed database; the floorplan and scan check with spoiled copies that must fail |
| `make scan-shift`, `make reset-x` | scan shift through every chain and the boundary-scan register, and the four-state reset simulation, each with a spoiled copy that must fail |
| `make layout-checks` | utilisation against 52% and grid current density against 56% of the DC limit from the whole sign-off run's reports, each with a spoiled input that must fail, and the IR map of both rails |
| `make rounds` | every bench run with a checker on the lanes' result round count, then a lowered bound that must fail |
| `make rtl-compare` | every bench run on the RTL and on the routed netlist at zero delay, with every output pin traced at each `clk` and `tck` edge and the traces compared, then a netlist with one gate inverted that must fail (stands in for the derivative's RTL comparison) |
| `make bsdl`, `make netlist-sims` | the BSDL from the RTL, checked through the TAP; MBIST and TAP runs on the routed netlist with slow and fast SDF; each with spoiled runs that must fail |
| `make extra-drc` | the kit's extra DRC rules on the final GDS, which the whole run leaves out (about 80 minutes) |
| `make cases` | both parts' bench stimulus and expected results from the model |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/cells/` holds the wrappers of kit cells |
| `design.json`, `designs/` | the design file of each part, with its defines and bench runs |
| `model/` | bit-accurate Python model and the scenario generator of the bench |
| `tb/`, `tests/cases/` | the testbench, SRAM models with a fault plusarg, generated stimulus of each part |
| `tests/` | the project's own checks: scan shift, four-state reset, layout, BSDL, netlist runs, RTL-to-netlist traces, round count |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift`, `bscan`, `capture` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/Makefile`; settings of each part |
| `signoff/` | sign-off configuration and locked limits of each part, and the pending list |
| `doc/` | specification: plan, interface, compression, sounding, test, verification, integration, review |
| `runs/` | table of runs, sign-off figures, a record of each run that decided something, and the history |

## Open items

Both parts:

- The repaired design is not signed off: in run r28 the skew of `clk`'s port registers in modes
  shift and capture is 1.265 and 1.280 ns at slow against 1.2 ns (row `spirula:clocks`; cause in
  `runs/r27_r28_capture_edge.rst`). Release 1.1 (one `make signoff` from a clean checkout, then
  `signoff run --release`) is not made.
- In mode capture, as in shift, the scan links into the sample FIFO read down to -1.744 ns of hold
  at slow before the ECO test pass (r28), which mends them with delay cells at the links, 91 of
  them at single pins in its last fixes: the sample domain's clock comes late through its test
  clock multiplexer, and the chains are not reordered after the clock tree.
- Mode capture bounds `sb_valid`'s path to the boundary-scan register's capture select by the
  `clk`-to-`tck` crossing bound and does not check its hold against `tck`
  (`doc/integration.rst`, Scan chains).
- Most hold cells sit on scan links between neighbours whose clocks arrive apart (937 of the
  derivative's 2,166 in d06). The chains are stitched before the clock tree and are not reordered
  after it.
- The tree stage's hold repair loads both corners and so mends false hold misses of the divided
  clock `sd_clk_div` at the fast corner with real delay cells (71 cells in d06, 81 in r24). They
  cost area and no timing.
- OpenROAD's global router writes congestion reports under a name taken from freed memory; each
  stage therefore runs in its own folder of the build (`build/.../work/STAGE`), where such files
  stay.
- No ATPG patterns exist; the scan capture pulse has not been simulated.

Release 1.0 (`spirula`):

- The requirements' peak-power workload names a 256-tap replica, which needs two lanes. The part
  has one lane, the count nearest 32,000 cells, and its workload runs the full 128-tap replica
  (row `workload_256_taps` of `signoff/pending`, the project's own key). The derivative runs it.
- The kit's extra DRC rules, which the whole run leaves out above 10,000 cells as a release does,
  were run apart on r22's GDS and found no counted marker. They have not been run on a later GDS.
- One control mutant of r28's draw survives (`median_bin.sv:250`, `result_valid` held at 1 for
  `across_in`). It is equivalent, because `across_in` is read only after the idle state has been
  left through a cycle that takes a result (`doc/verification.rst`).

Derivative (`spirula_two_lane`):

- No layout of the repaired RTL: d10's ECO setup pass crashed in `repair_timing` (signal 11 after
  `EST-0026 Missing route to pin rebuffer25226/X`, a buffer of the same call). d08, on the RTL
  before ded8145, passed the same step. The cause has not been traced.
- The RTL comparison failed inside the whole run (d06 and d07: 744 of 10,104 registers and 596 of
  2,730 macro inputs reported as differing, 1,377 RTL registers without a partner) and passed
  alone on the same databases (`signoff run --only rtl`, four runs). It stands in
  `signoff/pending` as a `tool:` row and has not been retried on the repaired RTL. `make
  rtl-compare` stands in for it: every bench run's output pins traced on the RTL and on d10's
  routed netlist agree (12 runs, 2,352,322 trace lines), and the spoiled netlist fails. It
  compares pins only, so it is weaker than the command's register-by-register proof.
- The kit's extra DRC rules (`make extra-drc`) have not yet been run to a result on the
  derivative.
- The clock-tree balancing adds 974 buffers and about 0.4 ns of insertion delay against release
  1.0's tree; a lower balancing percentile has not been tried.
- One mutant survives (`pc_sched.sv:187`, bit 3 of `result_round` held at 0). It is equivalent at
  two lanes, where the count never passes 4 (`make rounds`, `doc/verification.rst`).
