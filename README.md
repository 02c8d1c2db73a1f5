# Spirula-SBP

Spirula-SBP is the bathymetry processor of a phase-measuring sidescan sonar, built as one flat
chip, `spirula`, on IHP SG13G2 at 115.2 MHz. It takes eight staves of 16-bit complex baseband
(four a side) from a sample bus, pulse-compresses each stave against a replica of the
transmitted pulse, measures the phase between stave pairs, resolves the arrival angle of every
range cell by vernier against the previous ping's phase history, and sends binned soundings
(across-track distance and depth) on an 8-bit sounding bus. The chip has 64 pads, eleven SRAM
macros and an IEEE 1149.1 TAP with boundary scan, memory BIST and scan access through the bus
pads.

![routed chip, r22](doc/images/spirula_routed_r22.png)

*The routed chip of run r22: pad ring with bond pads, the delay-line and replica rows at the top with the compression lane between them, the echo and phase-history rows at the bottom with the engines in the 430 um channel between them, and the binner above row D. Drawn by `flow/scripts/image.py` from the final DEF.*

## State

**Signed off.** Run r22, the whole `make signoff` from a clean checkout, ends
`SIGNOFF PASS spirula: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`
(`signoff`, this machine's sign-off command, at version 1.6d), and the project's own checks that
the same make target runs after it pass: scan shift through all eight chains and the BSR, the
four-state reset run, utilisation (50.78% against 52%) and current density (17.42% of the DC limit
against 56%), the BSDL through the TAP, and the netlist runs of memory BIST and the TAP (20 runs,
MBIST passing on every macro at 115.2 MHz with slow and with fast delays); each spoiled copy
fails as it must. `make signoff` took 2 h 46 min and exited 0. Release 1.0 is declared below.

The RTL is frozen at commit 27f4cf2 (LANES = 1). Run r22 is `make signoff SIGNOFF_ARGS="-j 10
--record"` on a clean clone of commit d53a3a3 with an empty build folder: every stage from
synthesis to the GDS and the hand-off views, the whole sign-off run, then the project's own
checks. The clone was brought to 306f24a before its sign-off step; the two commits after it
change the pending list, the IR map script and the PNG writer that the congestion map shares,
and no input of a stage before the congestion map (the map came out byte for byte the same).
Its final database is byte for byte that of r21 (r20's build with the ECO's last stage taken
again at d53a3a3), which shows that the flow repeats exactly at its pinned thread counts. The
record is `runs/r21_port_skew_signoff.rst`; `runs/signoff.csv` holds r22's figures.

A later RTL change needs a reason from a report, a review or a failing test.

## Release

**Release 1.0 is commit 306f24a**, the checkout that run r22's sign-off step judged (the flow of
r22 started on a clean clone of d53a3a3; the commits between change no stage input before the
congestion map, see State). RTL freeze: commit 27f4cf2.

- Sign-off: `signoff run signoff/spirula.toml --release -j 4` on r22's build, beside the main
  run: `SIGNOFF PASS spirula: 30 passed; not applicable: frozen, rebuilt, levels, faults`
  (its `record` check compares 19 of 19 figures with `runs/signoff.csv`), exit 0. The main run:
  `SIGNOFF PASS spirula: 29 passed` (`make signoff SIGNOFF_ARGS="-j 10 --record"`).
- Hand-off views: `make -C flow all handoff` (also the first step of `make signoff`) writes them
  into `build/flow/handoff/`: the GDS with seal ring and fill, the netlist with and without the
  physical-only cells, the SDC of each of the five modes, SPEF and Liberty at the three corners
  and the LEF abstract; `make bsdl` writes the BSDL into `build/bsdl/`. None is committed; they
  are listed in `doc/integration.rst` (Hand-off views).
- Open with the release: the 256-tap peak-power workload, which one lane cannot run (row
  `workload_256_taps`); see Open items.
- A checkout of the release builds every result with `make signoff` (2 h 46 min in r22: 2 h of
  flow, 32 min of sign-off, then the own checks).

## Targets and results

The r22 column is the whole sign-off run of r22 (repository as above); own checks are named
where they give the figure. The r13 column is `signoff run --only` on r13's database, for
comparison (`runs/r13_engine_channel.rst`).

| target | requirement | r13 | r22 |
|---|---|---|---|
| core clock | 115.2 MHz (8.680 ns) at slow_1p08V_125C, 5% OCV, 260 ps | **missed**: setup -0.956 ns (49 endpoints) and recovery -0.449 ns (23 endpoints) | met in every mode: setup +0.012 ns (func, mbist, bscan), +0.103 ns (shift, capture); recovery +2.487 ns |
| hold | every mode, every corner | met (+0.0002 ns at fast) | met in every mode and corner: +0.003 ns at fast, +0.024 ns at typical, +0.025 ns at slow |
| TDO | 45 ns each way against `tck`, 3 pF | met (flow: +0.108 ns) | met in every mode: +0.103 ns at slow_1p08V_125C, maximum RC (`tdo_o` to `tdo`) |
| clock slew | 150 ps at typ_1p20V_25C | **missed**: 4 pins over, worst 263 ps | met: 93 ps at most |
| clock port skew | port registers within 0.5 ns of their clock's mean (`clk`) | met | met: 0.403 ns at slow (`trig_done_func` at 2.732 ns, mean 3.134), 0.235 at typical, 0.136 at fast |
| electrical | Liberty's slew, capacitance and fanout | **missed**: 103 slew pins, 44 drivers over 300 fF | pass at every corner in every mode |
| RTL against netlist | every register and macro input equal | pass | pass (rtl, equiv) |
| gate-level runs | every run on both netlists from three random starts and all ones | pass | pass (16 of 16 items) |
| routing | no router violation, no antenna violation, signals up to TopMetal1 | pass | pass (0 router violations, 0 opens, 0 shorts) |
| DRC | the kit's decks, extra rules and density included | not run | main deck and density: pass (3 of 3 items; 876 Pad.fR markers of the kit's bond pad against its I/O cell noted and not counted). Extra rules: left out of the sign-off run from r22 on, as at a release, and run apart on r22's own GDS (`signoff run --only drc` with them, in a checkout of 27e77c0, whose configuration runs them): no counted marker, 4,700 s; the only failing item there was that checkout's stale pending row |
| LVS | every pin and port on its net | not run | pass, 28 of 28 items: 226,261 instances, 60,882 nets and 42 ports compared, 0 opens, 0 shorts (SRAMs, pads and bond pads as the kit's black boxes) |
| static IR drop | 1.6% at peak (2% at 1.25 x peak) | 0.13% | 0.12%: 1.417 mV on VDD, 1.444 mV on VSS ([map](doc/images/spirula_ir_r22.png)) |
| current density | 56% of the LEF DC limit at peak | 16.9% | 17.42% (Metal1 of VSS), `make layout-checks` |
| power | at the sustained workload | 40.69 mW | 34.08 mW at typ_1p20V_25C |
| utilisation | 52% of the routed design | 51.14% | 50.77% (`make layout-checks`) |
| die | at most 8,200,000 um2 (goal) | 3,405 x 2,408 um | 3,405 x 2,407.86 um, 8,198,763 um2; core 2,684.64 x 1,682.10 um, 445 rows fixed |
| cells | about 32,000 (ceiling 64,000) | 41,802 synthesised; 62,085 routed | 52,766 in the synthesised netlist (sign-off's count); 63,737 placed and routed |
| lane cycles a sample | at most 1,024 (goal) | 1,024 | 1,024 |
| coverage | 90% of lines and branches | 97.3%, 93.9% | 97.85% of lines (1,911 of 1,953), 94.45% of branches (732 of 775) |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | 30 of 30, 20 of 20 (2 others proved equivalent in each) |
| scan | eight chains from `sb_data` to `sd_data`, BSR in Shift-DR | 8 chains of 1,058 to 1,059 flops | 8 chains of 1,058 to 1,059 flops, 8,468 in all; 0011 through every chain and the 33-cell BSR (`make scan-shift`), both spoiled copies fail |
| reset | no control output unknown after reset | 0 unknown of 2,396 samples | 0 unknown of 2,396 samples (`make reset-x`); the spoiled copy fails with 102 |
| MBIST and TAP on the netlist | every macro passing at 115.2 MHz, planted fault read back | five macros failing with slow delays | pass with slow and fast SDF and at zero delay (`make netlist-sims`, 20 runs, 7 spoiled ones failing); MBIST_RUN 3,784 `tck` = 43,594 `clk` cycles at the pins; `tdo` 4.416 ns after `tck` falls (slow), 1.934 ns (fast) |
| peak-power workload | 256-tap replica | open: one lane takes at most 128 taps | same (listed in `signoff/pending`) |

Pictures of r22: [routed chip](doc/images/spirula_routed_r22.png),
[congestion of the global routes](doc/images/spirula_congestion_r22.png) (`make -C flow
congestion-map`), [IR map](doc/images/spirula_ir_r22.png) (`tests/layout/ir_map.py`).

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
| `make signoff` | every stage to the GDS and hand-off views, the whole sign-off run (`SIGNOFF_ARGS`, default `-j 10`; add `--record` to write `runs/signoff.csv`), then the project's own checks, the BSDL check and the netlist runs |
| `make scan-shift`, `make reset-x` | the project's own scan shift and four-state reset simulations, each with a spoiled copy that must fail |
| `make layout-checks` | utilisation of the routed chip against 52% and current density of the grid against 56% of the DC limit, from the whole sign-off run's reports, each with a spoiled input that must fail, and the IR map of both rails (`build/signoff/spirula_ir.png`) |
| `make -C flow all handoff` | the flow alone, from synthesis to the GDS, the layout picture and the hand-off views in `build/flow/handoff/` (GDS, LEF, two netlists, the SDC of each mode, SPEF and Liberty at each corner) |
| `make netlist-sims` | memory BIST (every macro passing, then a planted fault read back through the TAP) and the TAP runs on the routed netlist, at zero delay and with SDF at the slow and fast corners, then spoiled runs that must fail |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/cells/` holds the wrappers of kit cells |
| `model/` | bit-accurate Python model and the scenario generator of the bench |
| `tb/`, `tests/cases/` | the testbench, SRAM models with a fault plusarg, generated stimulus |
| `tests/scan/`, `tests/reset/`, `tests/layout/`, `tests/bsdl/`, `tests/netlist/` | the project's own checks: scan shift, four-state reset, utilisation, current density and the IR map, the BSDL through the TAP, netlist runs of MBIST and the TAP |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift`, `bscan`, `capture` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/Makefile` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification: plan, interface, compression, sounding, test, verification, review |
| `runs/` | table of runs and a record of each run that decided something |

## Open items

Closed: the specification and review table, the reference model, the RTL of every unit at full
size (frozen), the self-checking bench with coverage and every mutant caught, constraints by
mode with capture beside shift, the flow from synthesis to a sealed and filled GDS with the
hand-off views, and every check of the whole sign-off run on r22 (timing in five modes at three
corners, clocks, electrical limits, power, IR drop, routing, antennas, DRC, LVS, the RTL
comparison, gate-level runs and both goals), with the project's own scan, reset, utilisation,
current density, BSDL and netlist checks.

Open, or not run:

- The requirements' peak-power workload names a 256-tap replica, which needs two lanes; the chip
  is built with one lane, the count nearest 32,000 cells, and its workload runs the full 128-tap
  replica (row `workload_256_taps` of `signoff/pending`, the project's own key, which sign-off
  does not match to a check).
- The kit's extra DRC rules are left out of the sign-off run from r22 on, as a release run leaves
  them out above 10,000 cells, so the recorded run does not hold them. They were run apart on
  r22's GDS (and before on r20's) and found no marker; a change of the layout needs that run
  again by hand.
- Hold at the fast corner is met by 3 ps, on a scan link from a register behind a clock gate to
  one on the ungated branch of `clk` (clocked 0.18 ns apart). The tree builder balances gated
  against ungated branches only coarsely, and the ECO mends the paths that this leaves (the hold
  paths and the early port register) rather than the tree.
- No ATPG patterns exist; the scan capture pulse has not been simulated.
