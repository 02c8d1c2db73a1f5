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

<img src="doc/images/spirula_two_lane_routed_d07.png" width="560" alt="routed two-lane chip, run d07">

*The derivative's routed chip in run d07: the delay-line and replica SRAMs along the north edge
(row A) with the second delay-line row (B) below them, the echo and phase-history rows (D and C)
in the south half, standard cells between the rows, inside the pad ring with its bond pads.
Drawn by `flow/scripts/image.py` from the final DEF.*

## State

The RTL of both parts was repaired at commit 4546862 (design faults in the MBIST start with `tck`
stopped, the boundary-scan reset by TMS and `A_BIST_EN` at `rst_n`, each with a bench run that
fails before the mend; the scan enable and the test-mode reset are now timed in mode capture; CI
runs coverage). The flow needed six more commits to lay the repaired design out (the delay lines
of the test controls, `rst_n`'s release bound, the ECO test pass's last fixes, the supply pins of
the delay cells); `runs/r26_d08_repairs.rst` gives them with what stopped each attempt.

**The repaired design is not signed off yet.** Runs r26 (`spirula`) and d08 (`spirula_two_lane`)
lay both parts out from an empty build folder with the flow of commit 349092f; the state of each
when this was written is in `runs/r26_d08_repairs.rst`. No whole sign-off run and no layout check has
been made on the repaired design; of the netlist runs, only the MBIST length was measured, on
r26's routed netlist before its ECO (3,784 `tck` cycles, as on r22). Scan shift and the
four-state reset pass on both parts' repaired design; CI passes on f9f9b58.

**Release 1.0 (`spirula`)** is commit 306f24a, signed off in run r22 (`make signoff` on a clean
checkout: `SIGNOFF PASS spirula: 29 passed`, and `SIGNOFF PASS spirula: 30 passed` with
`--release`), on the RTL before the repairs. It carries the three design faults above.

**Derivative (`spirula_two_lane`)**: on the RTL before the repairs, run d07 ended
`SIGNOFF FAIL spirula_two_lane (not signed off): 28 passed; failed: rtl`, the RTL comparison
failing inside the whole run and passing alone on the same database (a `tool:` row in
`signoff/pending`).

The table below gives the figures of runs r25 and d07, on the RTL before the repairs. Earlier
states of both parts, with the figures of runs r22 to d06, are kept in `runs/history.rst`; each
run that decided something has a record in `runs/`.

## Targets and results

Figures of runs r25 and d07, on the RTL before the repairs: the ECO of commit f5f1c77 on the
routed databases of r24 and d06 (built from an empty build folder at e59d3c3), each part's whole
sign-off run (`report.json`) and its own checks. Bold marks a miss. The coverage row is of the
repaired RTL (commit a2678c6, `make test`).

| target | requirement | release 1.0 (r25) | derivative (d07) |
|---|---|---|---|
| core clock | 115.2 MHz (8.680 ns) at slow_1p08V_125C, 5% OCV, 260 ps | pass (99 of 99): setup +0.012 ns at slow (func, mbist, bscan), +0.103 ns (shift, capture) | pass (99 of 99): setup +0.025 ns at slow (func, mbist, bscan), +0.103 ns (shift, capture) |
| hold | every mode, every corner | met: +0.022 ns at fast, +0.039 ns at typical, +0.059 ns at slow | met: +0.021 ns at fast, +0.021 ns at typical, +0.023 ns at slow |
| TDO | 45 ns each way against `tck`, 3 pF | met: +0.103 ns at slow | met: +0.103 ns at slow |
| clock slew | 150 ps at typ_1p20V_25C | met: 93 ps at most | met: 83 ps at most |
| clock port skew | port registers near their clock's mean (0.5 ns for `clk` in func) | pass (52 of 52): `clk` in func 0.405 ns at slow | pass (52 of 52): `clk` in func 0.288 ns at slow |
| electrical | Liberty's slew, capacitance and fanout in every mode and corner | pass (46 of 46) | pass (46 of 46) |
| RTL against netlist | every register and macro input equal | rtl pass (7 of 7), equiv pass (6 of 6) | **rtl fail (4 of 6) in the whole run**, pass (7 of 7) alone on the same database (`tool:` row); equiv pass (6 of 6) |
| gate-level runs | every run on both netlists from three random starts and all ones | pass (16 of 16) | pass (18 of 18) |
| routing | no router or antenna violation, signals up to TopMetal1 | pass (6 of 6), antenna pass (1 of 1) | pass (6 of 6), antenna pass (1 of 1) |
| DRC | the kit's decks and density (extra rules apart) | pass (3 of 3) | pass (3 of 3) |
| LVS | every pin and port on its net | pass (28 of 28): 226260 instances, 60895 nets and 42 ports | pass (28 of 28): 254599 instances, 74809 nets and 42 ports |
| static IR drop | 1.6% at peak | 0.120% (1.444 mV) | 0.168% (2.016 mV) |
| current density | 56% of the LEF DC limit | 17.42% (`make layout-checks`) | 20.25% (`make layout-checks`) |
| power | at the sustained workload | 34.08 mW | 49.18 mW |
| utilisation | 52% of the routed design | 50.78% (`make layout-checks`: pass) | 51.44% (`make layout-checks`: pass) |
| die | release 1.0: 8,200,000 um2; derivative: 8,550,000 um2 (goals) | 3,405 x 2,407.86 um, 8,198,763 um2 | 3,405 x 2,509.92 um, 8,546,278 um2 |
| cells | at most 96,000 synthesised without buffers and ties at both levels (1.5 times the plan of 64,000); the requirements' estimate is about 32,000 | 52,766 synthesised (41,784 without buffers and ties); 63,750 routed | 66,578 synthesised (52,457 without buffers and ties); 77,745 routed |
| lane cycles a sample | at most 1,024 (goal) | 1,024 | 1,024 |
| replica taps in the workload | at least 256 (derivative's goal) | 128, the most one lane takes | 256 |
| coverage | 90% of lines and branches | 97.86% of lines, 94.48% of branches | 97.86% of lines, 94.48% of branches |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 in control (also on the repaired RTL, CI of f9f9b58) | 29 of 30, 20 of 20 in control, also on the repaired RTL; the survivor is equivalent at two lanes (`pc_sched.sv:187`) |
| scan | eight chains from `sb_data` to `sd_data`, BSR in Shift-DR | 8 chains of 1,058 to 1,059 flops (8,468 flops); `make scan-shift` passes | 8 chains of 1,149 to 1,150 flops (9,194 flops); `make scan-shift` passes |
| reset | no control output unknown after reset | 0 unknown of 2,396 samples | 0 unknown of 2,396 samples |
| MBIST and TAP on the netlist | every macro passing at 115.2 MHz, planted fault read back | pass: 20 runs with zero delay and slow and fast SDF, 7 of them spoiled and failing | pass: 20 runs with zero delay and slow and fast SDF, 7 of them spoiled and failing |
| round count | `result_round` at most 8 / LANES | 8 of 8 rounds at most in every run | 4 of 4 rounds at most in every run, bit 3 never set |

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
| `tests/` | the project's own checks: scan shift, four-state reset, layout, BSDL, netlist runs, round count |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift`, `bscan`, `capture` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/Makefile`; settings of each part |
| `signoff/` | sign-off configuration and locked limits of each part, and the pending list |
| `doc/` | specification: plan, interface, compression, sounding, test, verification, integration, review |
| `runs/` | table of runs, sign-off figures, a record of each run that decided something, and the history |

## Open items

Both parts:

- The repaired design (from commit 4546862) is not signed off: runs r26 and d08 had not finished
  their layout when this was written, and no whole sign-off run or layout check has been made on
  it; of the netlist runs only the MBIST length. Release 1.1 (one `make signoff` from a clean
  checkout, then `signoff run --release` on each part) is not made.
- Since commit f9f9b58 the power-grid stage joins the delay cells' supply pins, which r26 and d08
  (flow of 349092f) join only at the ECO's end; the two differ in no other step.
- In mode capture, as in shift before, the scan links into the sample FIFO read down to -1.23 ns
  of hold at slow before the ECO test pass, which mends them with delay cells at the links (290
  endpoints in r26): the sample domain's clock comes late through its test clock multiplexer,
  and the chains are not reordered after the clock tree.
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

Derivative (`spirula_two_lane`):

- The RTL comparison fails inside the whole run (d06 and d07: 744 of 10,104 registers and 596 of
  2,730 macro inputs reported as differing, 1,377 RTL registers without a partner) and passes
  alone on the same databases (`signoff run --only rtl`, four runs). It stands in
  `signoff/pending` as a `tool:` row; no own check of the RTL against the routed netlist stands in
  for it yet, so the derivative is not signed off.
- The kit's extra DRC rules (`make extra-drc`) have not yet been run to a result on the
  derivative.
- The clock-tree balancing adds 974 buffers and about 0.4 ns of insertion delay against release
  1.0's tree; a lower balancing percentile has not been tried.
- One mutant survives (`pc_sched.sv:187`, bit 3 of `result_round` held at 0). It is equivalent at
  two lanes, where the count never passes 4 (`make rounds`, `doc/verification.rst`).
