# Spirula-SBP

Spirula-SBP is the bathymetry processor of a phase-measuring sidescan sonar, built as one flat
chip, `spirula`, on IHP SG13G2 at 115.2 MHz. It takes eight staves of 16-bit complex baseband
(four a side) from a sample bus, pulse-compresses each stave against a replica of the
transmitted pulse, measures the phase between stave pairs, resolves the arrival angle of every
range cell by vernier against the previous ping's phase history, and sends binned soundings
(across-track distance and depth) on an 8-bit sounding bus. The chip has 64 pads, eleven SRAM
macros and an IEEE 1149.1 TAP with boundary scan, memory BIST and scan access through the bus
pads.

![routed chip, r12](doc/images/spirula_routed_r12.png)

*The routed chip of run r12: pad ring with bond pads, the delay-line and replica rows at the top
with the compression lane between them, the echo and phase-history rows at the bottom with the
back end between and above them.*

## State

The RTL, the reference model, the testbench and the whole flow run on the full chip, and CI holds
the part up to placement. Run r12 took the current RTL through every stage to a sealed and filled
GDS with the hand-off views, and the whole sign-off run was started on it. Every check of that run
finished within the session except DRC, whose deck was still running, and the goals and record
that the run judges last. The design is **not signed off**: the routed chip misses setup at the
slow corner by 1.90 ns (1.42 ns in the flow's own timing) on nets that detour round a macro row,
and every other miss stands in `signoff/pending` with its figure.

The RTL is frozen at commit 27f4cf2, the RTL of run r12. A later RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

Figures are from run r12 (RTL of 27f4cf2, flow of commit 08f8298) and from the whole sign-off
run on its database (`signoff run signoff/spirula.toml -j 13 --record`, summarised in
`runs/r12_full_pass.rst`), unless a row says otherwise.

| target | requirement | result | source |
|---|---|---|---|
| core clock | 115.2 MHz (8.680 ns) at slow_1p08V_125C, 5% OCV, 260 ps | **missed**: setup -1.416 ns, TNS -8.651 ns in func at the slow corner on the angle solver's detours round row D; +2.690 ns at the fast corner | `make -C flow timing-final`, r12 |
| hold | every mode, every corner | func met: +0.047 ns slow, +0.021 ns fast; sign-off: met in func, mbist and bscan; shift and capture miss by 0.120 ns at the fast corner on two scan-input paths | r12, sign-off run |
| TDO | 45 ns each way against `tck`, 3 pF | +0.108 ns at the slow corner (plain flop beside abutting `tck` and `tdo` pads) | r12 |
| sounding outputs | 13.9 ns into 10 pF against `sd_clk` | +2.057 ns (`sd_clk` group, slow corner) | r12 |
| timing, all modes | func, mbist, shift, bscan, capture at slow, typical and fast | sign-off: setup -1.900 ns at the slow corner in func, mbist and bscan (maximum RC, 25 endpoints); shift and capture meet setup and miss hold as above | sign-off run |
| routing | no router violation, no antenna violation | 0 router violations, 0 antenna nets by the router's check; sign-off: pass (no marker, open or short, nothing above TopMetal1); antenna pass | r12, sign-off run |
| DRC, LVS | the kit's decks find nothing | LVS pass (every pin and port on its net; the SRAMs, pads and bond pads as black boxes); DRC not finished: the kit's deck with its extra rules ran for over an hour on this die and the session ended first | sign-off run |
| static IR drop | under 2% per rail at 1.25 x peak (1.6% at peak) | 0.14% on VDD (1.70 mV) and VSS (1.66 mV), fed at the six pads of each rail; pass | sign-off run |
| current density | under 70% of the LEF DC limit at 1.25 x peak (56% at peak) | 21.2% of the limit at most (Via1 to Via4, each via row taken as one cut); 15.4% on Metal1; pass, and fails at five times the current | `make layout-checks` |
| power | at the sustained workload | pass (the workload's activity on 95% of pins, the clock at 8.68 ns) | sign-off run |
| utilisation | 52% of the routed design | 51.17% (sign-off's figure on the r12 database) | `make layout-checks` |
| die | 34 south pads set the width | 3,405 x 2,408 um die, 2,685 x 1,682 um core (growth 1.6) | r12 |
| cells | about 32,000 (ceiling 64,000 in the limits) | 41,769 synthesised without ABC's buffers at LANES = 1, the nearest of one to three lanes; 61,753 routed with scan, tree, repair and 3,316 macro diodes | `runs/lanes.rst`, r12 |
| lane cycles a sample | at most 1,024 | 1,024 | sign-off run, figure bench_lane_cycles |
| bench | self-checking, from the specification | 8 of 8 runs pass on the RTL; gate level: the 8 runs pass from two of three random starts and from all ones on both netlists, and fail from seed 2 at time 0 (listed) | sign-off run |
| coverage | 90% of lines and branches | pass: at least 90% of lines and branches (3 of 3 items) | sign-off run |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 in control (90%) | `make mutants` on 08f8298 (CI's clone) |
| scan | eight chains from `sb_data` to `sd_data`, BSR in Shift-DR | 8 chains of 1,059 to 1,060 flops; 0011 shifts through every chain and the BSR | `make scan-shift`, r12 |
| reset | no control output unknown after reset | 0 unknown of 2,396 samples | `make reset-x` |
| layers | signals Metal1 to TopMetal1, TopMetal2 for power | pass: no signal above TopMetal1, no supply above TopMetal2 (ports drawn on the bond pads' TopMetal1) | sign-off run |
| peak-power workload | 256-tap replica over 40 samples | open: one lane takes at most 128 taps; the workload runs the full 128-tap replica | `doc/plan.rst`, Data flow |

## Building and testing
## Building and testing

The project needs the `signoff` command of this machine (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator and Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT`. Build output goes to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, flow through placement, early checks, floorplan checks (`.ci/run` calls it) |
| `make test` | `signoff run signoff/spirula.toml --only lock,design,bench` |
| `make cases` | regenerates the bench's stimulus and expected results from the model into `tests/cases/` |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement (`flow/Makefile`) |
| `make early` | `signoff run --early` on the placed database |
| `make checks` | the floorplan and scan check, and the same check on spoiled copies, which must fail |
| `make signoff` | every stage to the GDS and hand-off views, the whole sign-off run, then the project's own checks |
| `make scan-shift`, `make reset-x` | the project's own scan shift and four-state reset simulations, each with a spoiled copy that must fail |
| `make layout-checks` | utilisation of the routed chip against 52% and current density of the grid against 56% of the DC limit, from the whole sign-off run's reports, each with a spoiled input that must fail |
| `make -C flow all handoff` | the flow alone, from synthesis to the GDS, the layout picture and the hand-off views in `build/flow/handoff/` |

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
shift simulation, and a whole sign-off run on the routed chip. Open, each a row of
`signoff/pending` with its figure:

- Setup at the slow corner misses by 1.90 ns (sign-off's maximum RC) on 25 endpoints of the angle
  solver, whose nets cross macro row D round the macros. Most of the angle solver is placed above
  the row and about a hundred of its cells below it. The fix is in placement (one region for the
  angle solver) and is not in run r12. The same nets put 68 pins over Liberty's slew and several
  drivers over 300 fF.
- Hold in modes shift and capture misses by 0.12 ns at the fast corner on two paths from a scan
  input to a chain head behind the sample domain's test clock mux. A lockup latch at such a chain
  head, or a longer delay line on the scan input, is the fix.
- 28 clock pins exceed 150 ps of slew at the typical corner.
- The gate-level runs fail from one of three random starts at time 0 (sd_valid high at the first
  sd_clk edge while rst_n is low, before the two-state simulation has applied the asynchronous
  reset), on both netlists. They pass from the other starts.
- Capture mode is timed at its 40 ns clock, but the locked limits name no such mode and hold its
  clock to the functional period, so its four constraint items fail.
- The kit's DRC deck had not finished on the r12 GDS when the session ended, so DRC is not known.
- The RTL check leaves 107 registers whose next states differ in random runs and 322 registers and
  596 macro inputs unmatched, nearly all in the MBIST sequencer's paths; its state register was
  re-encoded by synthesis, which is the first suspect and is not proved.
- The requirements' peak-power workload names a 256-tap replica, which needs two lanes; the chip
  is built with one lane, the count nearest 32,000 cells, and its workload runs the full 128-tap
  replica.
- The time MBIST_RUN takes is bounded by the bench (48,000 cycles) but not measured at the pins.
- Mutation survivors without a better test yet: the angle solver's result handshake held ready
  (the binner is never busy when a result arrives), the test clock of the sample domain held high
  (seen only in scan capture), the boundary-scan capture of the `sd_clk` cell held low (the divider
  phase is not predictable from `tck`), a CORDIC normalisation bit, and the TAP's clear-request
  edge inverted.
