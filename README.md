# Spirula-SBP

Spirula-SBP is the bathymetry processor of a phase-measuring sidescan sonar, built as one flat
chip, `spirula`, on IHP SG13G2 at 115.2 MHz. It takes eight staves of 16-bit complex baseband
(four a side) from a sample bus, pulse-compresses each stave against a replica of the
transmitted pulse, measures the phase between stave pairs, resolves the arrival angle of every
range cell by vernier against the previous ping's phase history, and sends binned soundings
(across-track distance and depth) on an 8-bit sounding bus. The chip has 64 pads, eleven SRAM
macros and an IEEE 1149.1 TAP with boundary scan, memory BIST and scan access through the bus
pads.

![routed chip, r13](doc/images/spirula_routed_r13.png)

*The routed chip of run r13: pad ring with bond pads, the delay-line and replica rows at the top with the compression lane between them, the echo and phase-history rows at the bottom with the engines in the 430 um channel between them, and the binner above row D.*

## State

The RTL, the reference model, the testbench and the whole flow run on the full chip, and CI holds
the part up to placement. The design is **not signed off**.

The last whole sign-off run (`signoff run signoff/spirula.toml -j 10 --record`) was made on run
r12 and ended `SIGNOFF OPEN`: 22 checks pass, and gatesim, rtl, drc, slack, clocks, electrical and
sdc are open, every miss a row of `signoff/pending` with its figure. Run r13 then took the same
RTL through the flow of commits 20e1f7f and d9a1920 (a taller engine channel, synthesis without
FSM recoding, a clock-slew and margin ECO, a bench that waits for reset to act, and the
window-by-window metal fill). Checked by `signoff run --only` (every check but mutants, DRC and LVS), r13 meets hold in every mode and corner, passes the gate-level runs and the RTL comparison, and misses setup at the slow corner by 0.956 ns (from 1.900 ns) and recovery by 0.449 ns; clock slew, electrical limits and the capture mode's constraint items are still open. No whole run has been made on r13.

The RTL is frozen at commit 27f4cf2, the RTL of runs r12 and r13. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

The r12 column is the whole sign-off run on r12 (database and GDS of run r12, repository at
85f98e4), summarised in `runs/r12_full_pass.rst`. The r13 column is the flow's own figures and
`signoff run --only` with every check but mutants, drc and lvs on the r13 database
(`runs/r13_engine_channel.rst`); mutants come from CI's clone, and DRC and LVS were not run on r13.

| target | requirement | r12, whole sign-off run | r13 |
|---|---|---|---|
| core clock | 115.2 MHz (8.680 ns) at slow_1p08V_125C, 5% OCV, 260 ps | **missed**: setup -1.900 ns in func, mbist and bscan (maximum RC, 25 endpoints, the angle solver's detours round row D) | **missed**: setup -0.956 ns (49 endpoints, an MBIST collar control net on weak buffers) and recovery -0.449 ns (23 endpoints, the reset tree); flow: -0.327 ns at nominal RC |
| hold | every mode, every corner | func, mbist, bscan met; shift and capture -0.120 ns at fast_1p32V_m40C (2 scan-input paths) | met in every mode and corner (+0.0002 ns at fast) |
| TDO | 45 ns each way against `tck`, 3 pF | met (flow: +0.108 ns at the slow corner) | met (flow: +0.108 ns) |
| clock slew | 150 ps at typ_1p20V_25C | **missed**: 28 pins over, worst 344 ps | **missed**: 4 pins over, worst 263 ps |
| electrical | Liberty's slew, capacitance and fanout | **missed**: 68 slew pins at slow (2.953 ns against 2.507), up to 54 drivers over 300 fF, one SRAM input over its slew at typical and fast | **missed**: 103 slew pins at slow (3.243 ns against 2.507), 44 drivers over 300 fF, one SRAM address over its slew at typical |
| RTL against netlist | every register and macro input equal | **missed**: 429 registers and 596 macro inputs differ (MBIST state re-encoded) | pass (FSM encodings kept in synthesis) |
| gate-level runs | every run on both netlists from three random starts and all ones | **missed**: every run fails from start 2 at time 0, before reset acts; the other starts pass | pass on both netlists from every start (the bench waits for reset to act) |
| routing | no router violation, no antenna violation, signals up to TopMetal1 | pass | pass (0 router violations, 0 antenna nets after the ECO) |
| DRC | the kit's decks, extra rules and density included | **missed**: 11 of 14 items; metal density windows (46 markers), Metal2 at 34.98%, slits, a notch and overlapping TopVia2 at the pad straps | not run; the window fill clears the density items on r12's GDS (the kit's density deck then reports nothing); the pad-strap items remain, and the fingered straps that clear them (commit after r13) are not yet through the flow |
| LVS | every pin and port on its net | pass (SRAMs, pads and bond pads as black boxes) | not run |
| static IR drop | 1.6% at peak (2% at 1.25 x peak) | 0.14% on VDD (1.70 mV) and VSS (1.66 mV) | 0.13% on VDD (1.55 mV) and VSS (1.53 mV) |
| current density | 56% of the LEF DC limit at peak | 21.2% (`make layout-checks`) | 16.9% (Metal1), `make layout-checks` |
| power | at the sustained workload | 39.98 mW at typ_1p20V_25C | 40.69 mW |
| utilisation | 52% of the routed design | 51.17% | 51.14% |
| die | 34 south pads set the width | 3,405 x 2,408 um die, 2,685 x 1,682 um core | same |
| cells | about 32,000 (ceiling 64,000) | 41,769 synthesised without ABC's buffers at LANES = 1; 61,753 routed | 41,802 synthesised; 62,085 routed |
| lane cycles a sample | at most 1,024 | 1,024 | same RTL |
| coverage | 90% of lines and branches | 97.3% of lines, 93.9% of branches | same (97.3%, 93.9%) |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 (CI's clone of 20e1f7f) |
| scan | eight chains from `sb_data` to `sd_data`, BSR in Shift-DR | 8 chains of 1,059 to 1,060 flops; 0011 through every chain and the BSR (`make scan-shift`) | 8 chains of 1,058 to 1,059 flops; 0011 through every chain and the BSR |
| reset | no control output unknown after reset | 0 unknown of 2,396 samples (`make reset-x`) | same RTL |
| peak-power workload | 256-tap replica | open: one lane takes at most 128 taps; the workload runs the full 128-tap replica | same |

## Building and testing

The project needs the `signoff` command of this machine (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator and Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT`. Build output goes to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, BSDL check, mutants, flow through placement, early checks, floorplan checks (`.ci/run` calls it) |
| `make bsdl` | the BSDL from the RTL into `build/bsdl/`, checked through the TAP in SAMPLE/PRELOAD and EXTEST, then two spoiled copies that must fail |
| `make test` | `signoff run signoff/spirula.toml --only lock,design,bench` |
| `make cases` | regenerates the bench's stimulus and expected results from the model into `tests/cases/` |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement (`flow/Makefile`) |
| `make early` | `signoff run --early` on the placed database |
| `make checks` | the floorplan and scan check, and the same check on spoiled copies, which must fail |
| `make signoff` | every stage to the GDS and hand-off views, the whole sign-off run, then the project's own checks, the BSDL check and the netlist runs |
| `make scan-shift`, `make reset-x` | the project's own scan shift and four-state reset simulations, each with a spoiled copy that must fail |
| `make layout-checks` | utilisation of the routed chip against 52% and current density of the grid against 56% of the DC limit, from the whole sign-off run's reports, each with a spoiled input that must fail |
| `make -C flow all handoff` | the flow alone, from synthesis to the GDS, the layout picture and the hand-off views in `build/flow/handoff/` (GDS, LEF, two netlists, the SDC of each mode, SPEF and Liberty at each corner) |
| `make netlist-sims` | memory BIST (every macro passing, then a planted fault read back through the TAP) and the TAP runs on the routed netlist, at zero delay and with SDF at the slow and fast corners, then spoiled runs that must fail |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/cells/` holds the wrappers of kit cells |
| `model/` | bit-accurate Python model and the scenario generator of the bench |
| `tb/`, `tests/cases/` | the testbench, SRAM models with a fault plusarg, generated stimulus |
| `tests/scan/`, `tests/reset/`, `tests/layout/` | the project's own checks: scan shift, four-state reset, utilisation and current density |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift`, `bscan`, `capture` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/Makefile` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification: plan, interface, compression, sounding, test, verification, review |
| `runs/` | table of runs and a record of each run that decided something |

## Open items

Closed: the specification and review table, the reference model, the RTL of every unit at full
size (frozen), the self-checking bench with coverage and mutants passing, constraints by mode, the
flow from synthesis to a sealed and filled GDS with hand-off views, scan chains with their own
shift simulation, a whole sign-off run on the routed chip (r12, `SIGNOFF OPEN`), and on r13 the
gate-level runs, the RTL comparison and hold in every mode. Open, each a row of `signoff/pending`
with its figure:

- Setup at the slow corner misses by 0.956 ns on r13 (49 endpoints), worst on a control net of the
  MBIST collars that repair_design buffered at placement with `buf_1` and `buf_2` up to 529 fF,
  and recovery by 0.449 ns on the reset tree, built of `buf_1` chains after placement. The same
  trees give 103 pins over Liberty's slew and 44 drivers over 300 fF; why the ECO's repair_design
  left them is the next thing to read.
- 4 clock pins exceed 150 ps of slew at the typical corner (263 ps at most), on the angle solver's
  divider registers above row D.
- DRC (r12's GDS, whole run): the pad straps of the power grid are wider than 30 um without slits,
  leave three TopMetal2 notches and drop TopVia2 arrays onto the grid's own. `flow/scripts/pdn.tcl`
  now draws them as fingers of at most 20 um with their own vias, but that grid has only been
  checked up to the power-grid stage (the top-metal rules, by a KLayout script of its own), not
  through the flow. The density items are cleared by the GDS stage's window fill on r12's GDS; DRC
  and LVS have not been run on r13.
- Capture mode is timed at its 40 ns clock, but the locked limits name no such mode and hold its
  clock to the functional period, so its four constraint items fail.
- The requirements' peak-power workload names a 256-tap replica, which needs two lanes; the chip
  is built with one lane, the count nearest 32,000 cells, and its workload runs the full 128-tap
  replica.
- The time MBIST_RUN takes is bounded by the bench (48,000 cycles) but not measured at the pins.
- Mutation survivors without a better test yet: the angle solver's result handshake held ready
  (the binner is never busy when a result arrives), the test clock of the sample domain held high
  (seen only in scan capture), the boundary-scan capture of the `sd_clk` cell held low (the divider
  phase is not predictable from `tck`), a CORDIC normalisation bit, and the TAP's clear-request
  edge inverted.
