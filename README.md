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

<img src="doc/images/spirula_routed_r29.png" width="560" alt="routed chip of release 1.0's part, run r29">

*`spirula` routed in run r29: the delay-line and replica SRAMs along the north edge (row A) with
the second delay-line row (B) below them, the echo and phase-history rows (D and C) in the south
half, standard cells between the rows, inside the pad ring with its bond pads. Drawn by
`flow/scripts/image.py` from the final DEF; the congestion of its global routes is in
`doc/images/spirula_congestion_r29.png`, the derivative's layout of run d11 in
`doc/images/spirula_two_lane_routed_d11.png`.*

## State

The RTL of both parts was repaired at commit 4546862 (design faults in the MBIST start with `tck`
stopped, the boundary-scan reset by TMS and `A_BIST_EN` at `rst_n`, each with a bench run that
fails before the mend; the scan enable and the test-mode reset are timed in mode capture; CI runs
coverage), and again at ded8145 (the sounding output register on the rising edge of `clk` in test
mode). The flow of 7a6c472 takes the sample domain's test clock from the point of `clk`'s tree
that brings its registers to `clk`'s mean arrival, and that of 307c7b0 takes out chains of buffers
that the ECO's setup repair strings (`runs/r29_d11_test_clock_tap.rst`). Earlier states are in
`runs/history.rst`; each run that decided something has a record in `runs/`.

**Both parts are signed off on the repaired design.** Runs r29 and d11 are one `make signoff
SIGNOFF_ARGS="-j 6 --record"` on a clean clone of 7a6c472 with an empty build folder; d11 was
restarted from its ECO setup pass at 307c7b0 in the same clone (r29's ECO has no such chain, so
307c7b0 leaves `spirula` unchanged), and the clone was brought to ca9ce7a, which changes only
`signoff/pending`, before either sign-off step:

- r29: `SIGNOFF PASS spirula: 29 passed`, and `signoff run signoff/spirula.toml --release`
  on the same build: `SIGNOFF PASS spirula: 30 passed`.
- d11: `SIGNOFF PASS spirula_two_lane: 29 passed`. Its RTL comparison, which had failed inside the
  whole runs d06 and d07, passed, and its `tool:` row is gone from `signoff/pending`.

The project's own checks passed on both builds in the same `make signoff`.
CI (`.ci/run` on a clean clone of fdbae79, empty HOME) exited 0 in 580 s. On a clean clone of
11bf475 (the flow of a81a3ae) it exited 0 in 52 min, run at low priority beside the two layout
runs r30 and d12.

**Release 1.1 (`spirula`)** is r29's build, signed off at commit ca9ce7a (flow of 7a6c472).
Release 1.0 is commit 306f24a (run r22), on the RTL before the repairs; it carries the three
design faults above.

**Layout faults that the whole run does not show** were found on the GDS of r29 and d11 after
their sign-off (Known issues below): the kit's recommended rule TM2.bR between the TopMetal2 core
rings in r29 (d11's grid has the same gap), and an antenna ratio over the rule at an SRAM input
of the derivative, with the gate and wire inside the SRAM. The flow from c6a4612 mends both causes: the rings stand 5 um
apart, and every macro input pin and every gate that a macro drives gets a diode of its own on
its own net after each repair (`flow/scripts/macro_diodes.tcl`). `make antenna-gds` measures the
final GDS with the kit's antenna deck in a stricter copy.

The hold pass of 0e1fe95 also gives a new global route to each net that the previous detailed
route left with a violation: in r30 a clock net had kept, from the route stage on, a global route
over the east edge of `u_hist1`, where the router left Metal4 shorts in every reroute.

Run r30 of this flow (`runs/r30_d12_antenna_rings.rst`; commit a81a3ae to the ECO's test pass,
917d68d from its hold pass) ended `SIGNOFF FAIL spirula (not signed off): 28 passed; failed:
electrical`: five BIST data inputs of `u_echo2`'s SRAM at 0.5977 ns of slew against 0.5952 at
slow, left when the ECO's last rounds stopped at their limit of three. Routing, antenna, DRC and
LVS passed, setup +0.103 ns at slow, hold +0.022 ns at fast. `make antenna-gds` passed on its GDS
(no gate over 220; two at 200.7 and 200.4; none in a macro). The kit's extra rules had not ended
on it (no TM2.bR marker in the part that had), and the other own checks did not run. d12 (`spirula_two_lane`) was in the ECO's hold pass
at the landing and has no GDS. The figures below are therefore still r29's and d11's, the signed-off
builds.

## Targets and results

From the whole sign-off runs r29 (`spirula`) and d11 (`spirula_two_lane`) of the repaired design
(`report.json` of each, and the own checks on the same builds). Bold marks a miss.

| target | requirement | release 1.0's part (r29) | derivative (d11) |
|---|---|---|---|
| core clock | 115.2 MHz (8.680 ns) at slow_1p08V_125C, 5% OCV, 260 ps | pass (102 of 102): setup +0.024 ns at slow (func, mbist, bscan), +0.103 ns (shift, capture) | pass (102 of 102): setup +0.013 ns at slow (func, mbist, bscan), +0.103 ns (shift, capture) |
| hold | every mode, every corner | met in every mode: +0.021 ns at fast, +0.027 ns at typical, +0.026 ns at slow | met: +0.021 ns at fast, +0.036 ns at typical, +0.028 ns at slow |
| TDO | 45 ns each way against `tck`, 3 pF | met: +0.103 ns at slow | met: +0.103 ns at slow |
| clock slew | 150 ps at typ_1p20V_25C | met: 70 ps at most | met: 76 ps at most |
| clock port skew | port registers near their clock's mean (0.5 ns for `clk` in func) | pass (52 of 52): `clk` 0.515 ns in shift and 0.829 ns in capture at slow (1.2 allowed), 0.039 ns in func (0.5) | pass (52 of 52): `clk` 0.672 ns in shift and 1.123 ns in capture at slow (1.2 allowed), 0.092 ns in func (0.5) |
| electrical | Liberty's slew, capacitance and fanout in every mode and corner | pass (46 of 46) | pass (46 of 46) |
| RTL against netlist | every register and macro input equal | rtl pass (7 of 7), equiv pass (6 of 6) | rtl pass (7 of 7), equiv pass (6 of 6) |
| gate-level runs | every run on both netlists from three random starts and all ones | pass (22 of 22) | pass (24 of 24) |
| routing | no router or antenna violation, signals up to TopMetal1 | pass (6 of 6), antenna pass (1 of 1) | pass (6 of 6), antenna pass (1 of 1) |
| DRC | the kit's decks and density (extra rules apart) | pass (3 of 3) | pass (3 of 3) |
| LVS | every pin and port on its net | pass (28 of 28): 226135 instances, 61003 nets and 42 ports | pass (28 of 28): 254346 instances, 75106 nets and 42 ports |
| static IR drop | 1.6% at peak | 0.125% (1.495 mV) | 0.183% (2.194 mV) |
| current density | 56% of the LEF DC limit | 15.84% (`make layout-checks`) | 37.00% (`make layout-checks`) |
| power | at the sustained workload | 34.11 mW | 48.85 mW |
| utilisation | 52% of the routed design | 50.89% (`make layout-checks`: pass) | 51.60% (`make layout-checks`: pass) |
| die | release 1.0: 8,200,000 um2; derivative: 8,550,000 um2 (goals) | 3,405 x 2,407.86 um, 8,198,763 um2 | 3,405 x 2,509.92 um, 8,546,278 um2 |
| cells | at most 96,000 synthesised without buffers and ties at both levels (1.5 times the plan of 64,000); the requirements' estimate is about 32,000 | 52,870 synthesised (41,722 without buffers and ties); 63,869 placed | 66,512 synthesised (52,371 without buffers and ties); 78,025 placed |
| lane cycles a sample | at most 1,024 (goal) | 1,024 | 1,024 |
| replica taps in the workload | at least 256 (derivative's goal) | 128, the most one lane takes | 256 |
| coverage | 90% of lines and branches | 97.85% of lines, 94.48% of branches | 97.85% of lines, 94.48% of branches |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control; the survivor is equivalent (`median_bin.sv:250`, `across_in` loaded in every idle cycle) | 29 of 30, 20 of 20 in control; the survivor is equivalent at two lanes (`pc_sched.sv:187`) |
| scan | eight chains from `sb_data` to `sd_data`, BSR in Shift-DR | 8 chains of 1,058 to 1,059 flops (8,468 flops), 14 lockup latches, none on the falling edge; `make scan-shift` passes | 8 chains (9,194 flops), 14 lockup latches; `make scan-shift` passes |
| reset | no control output unknown after reset | 0 unknown of 2,396 samples | 0 unknown of 2,396 samples |
| MBIST and TAP on the netlist | every macro passing at 115.2 MHz, planted fault read back | pass: 20 runs with zero delay and slow and fast SDF, 7 of them spoiled and failing; MBIST_RUN 3,784 `tck` = 43,594 `clk` cycles | pass: 20 runs with zero delay and slow and fast SDF, 7 of them spoiled and failing; MBIST_RUN 3,784 `tck` |
| round count | `result_round` at most 8 / LANES | 8 of 8 rounds at most in every run; the bound lowered to 7 fails | 4 of 4 rounds at most in every run, bit 3 never set; the bound lowered to 3 fails |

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
| `make antenna-gds` | the kit's antenna deck in a stricter copy written at run time, which counts a driver or diode only from the metal that joins it: first on two small layouts, of which the one without a diode must fail, then on the final GDS with the macros' gates and wires, failing on a gate over 1.1 times the rule's figure (about an hour a part) |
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

## Known issues

Faults of the signed-off layouts that the whole sign-off run does not show, by the name that they
have there:

- `spirula:drc:rule/TM2.bR`: two markers in r29's GDS (release 1.1), at (1702.32, 347.38) and
  (1702.32, 2060.48) in `spirula`, where the 10 um TopMetal2 rings of the south and north core
  sides stand 2 um apart over the core's width (5 um asked). d11's grid has the same gap. The grid
  of c6a4612 sets them 5 um apart (r30's power grid: 333.38 to 343.38 and 348.38 to 358.38 um in
  the south). On r30's GDS, `make extra-drc` had not ended at the landing; the report of its
  back-end table, which runs TM2.bR, has no TM2.bR marker, and 876 markers of Pad.fR (recommended
  metal exit length of 7 um at the pads), which that run had not yet judged.
- Antenna in the GDS: on d11's GDS the stricter copy of the kit's antenna deck reads 226 on Metal4
  against 200 at `u_core.u_echo3.u_macro/A_ADDR[6]` (net `net13162`), by its name a net that a
  repair made ahead of the SRAM input after the diodes had been placed (d11's database was not at
  hand to trace it). r29's GDS has not been measured so.
  The flow now gives each macro input pin and each gate that a macro drives a diode of its own
  after every repair. On r30's final GDS (`spirula`, not signed off) `make antenna-gds` passed: no
  gate over 220, two at 200.7 and 200.4, none in a macro. The derivative has no GDS of the new
  flow yet.

## Open items

Both parts:

- The thinnest margins of the signed-off builds: setup +0.024 ns (r29) and +0.013 ns (d11) at
  slow, hold +0.021 ns at fast on a scan link into the sample buffer, and the derivative's `clk`
  registers 1.123 ns from the mean in mode capture against 1.2.
- Mode capture bounds `sb_valid`'s path to the boundary-scan register's capture select by the
  `clk`-to-`tck` crossing bound and does not check its hold against `tck`
  (`doc/integration.rst`, Scan chains).
- Most hold cells sit on scan links between neighbours whose clocks arrive apart. The chains are
  stitched before the clock tree and are not reordered after it.
- The tree stage's hold repair loads both corners and so mends false hold misses of the divided
  clock `sd_clk_div` at the fast corner with real delay cells. They cost area and no timing.
- OpenROAD's global router writes congestion reports under a name taken from freed memory; each
  stage therefore runs in its own folder of the build (`build/.../work/STAGE`), where such files
  stay.
- The kit's extra DRC rules, which the whole run leaves out above 10,000 cells as a release does,
  passed on r22's GDS; on r29's GDS they found TM2.bR (Known issues). On r30's GDS they had not
  ended at the landing (Known issues: no TM2.bR marker so far, Pad.fR markers not yet judged).
- r30's whole run fails electrical: the ECO's last rounds buffer only the SRAM inputs over their
  slew, with no margin, and the next round finds others of the same SRAM just over it (4, then 5
  BIST data inputs of `u_echo2`) until the limit of three rounds. d12's hold pass shows the same
  pattern (5 in its third round).
- No ATPG patterns exist; the scan capture pulse has not been simulated.

Release 1.0 (`spirula`):

- The requirements' peak-power workload names a 256-tap replica, which needs two lanes. The part
  has one lane, the count nearest 32,000 cells, and its workload runs the full 128-tap replica
  (row `workload_256_taps` of `signoff/pending`, the project's own key). The derivative runs it.
- One control mutant survives (`median_bin.sv:250`, `result_valid` held at 1 for `across_in`).
  It is equivalent, because `across_in` is read only after the idle state has been left through a
  cycle that takes a result (`doc/verification.rst`).

Derivative (`spirula_two_lane`):

- The clock-tree balancing adds buffers and about 0.4 ns of insertion delay against release
  1.0's tree; a lower balancing percentile has not been tried.
- One mutant survives (`pc_sched.sv:187`, bit 3 of `result_round` held at 0). It is equivalent at
  two lanes, where the count never passes 4 (`make rounds`, `doc/verification.rst`).
