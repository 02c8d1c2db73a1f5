# Spirula-SBP

Spirula-SBP is the bathymetry processor of a phase-measuring sidescan sonar, built as one flat
chip, `spirula`, on IHP SG13G2 at 115.2 MHz. It takes eight staves of 16-bit complex baseband
(four a side) from a sample bus, pulse-compresses each stave against a replica of the
transmitted pulse, measures the phase between stave pairs, resolves the arrival angle of every
range cell by vernier against the previous ping's phase history, and sends binned soundings
(across-track distance and depth) on an 8-bit sounding bus. The chip has 64 pads, eleven SRAM
macros and an IEEE 1149.1 TAP with boundary scan, memory BIST and scan access through the bus
pads.

![routed chip, r19](doc/images/spirula_routed_r19.png)

*The routed chip of run r19: pad ring with bond pads, the delay-line and replica rows at the top with the compression lane between them, the echo and phase-history rows at the bottom with the engines in the 430 um channel between them, and the binner above row D.*

## State

The RTL, the reference model, the testbench and the whole flow run on the full chip, and CI holds
the part up to placement. The design is **not signed off**: no whole sign-off run has been made
since r12.

The RTL is frozen at commit 27f4cf2. Run r19 took it through the flow of commit e26acbe (trees
for every net of over 48 loads, the 0.8 ns slew pass on Steiner estimates before global route,
tie cells shared by neighbouring loads, a clock tree of `buf_4` and `buf_8`, per-corner
parasitics scaled as sign-off scales them, and rounds of gate sizing on those parasitics in the
ECO), from synthesis to the GDS and the hand-off views. Checked by `signoff run --only` with every check but mutants, drc and lvs (`-j 10`, on the r19
database built at e26acbe), r19 passes 23 checks: setup and recovery at the slow corner in every
mode (+0.033 ns), clock slew at the typical corner (93 ps at most), gate-level runs, the RTL
comparison, routing, antennas, IR drop, power and both goals, and left hold short by 0.095 ns on
one scan link and eight SRAM pins over their limits. Run r20 is r19 with the ECO's hold pass
taken again at commit 27e77c0, which adds the last single-pin fixes (`flow/scripts/eco_last.tcl`:
one delay cell, eight buffers beside SRAM pins, 40 nets routed again). On r20's database
`signoff run --only slack,clocks,electrical,routing,antenna,placement` passes slack in every mode
and corner (setup +0.012 ns at slow, hold +0.004 ns at fast), electrical, routing, antennas and
placement. One item stays open in clocks: the two `clk` port registers are clocked 0.61 ns apart
at the slow corner, against 0.5. The kit's DRC deck, run by its own script on the GDS of r16 (the
same grid and fill), passes every main table and density but for the bond pads' Pad.fR markers,
which sign-off does not count, and 9,728 off-grid Metal1 pin shapes at the SRAM pins, not yet
traced; its extra rules had not finished. Sign-off's lvs passes on r19's GDS (28 of 28 items,
`signoff run --only lvs`, 46 min); sign-off's drc, and the checks other than those six on r20's
database, have not been run.

A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The r13 column is `signoff run --only` with every check but mutants, drc and lvs on r13's
database (`runs/r13_engine_channel.rst`). The r19 column is `signoff run --only` on r19's
database (every check but mutants, drc and lvs), with the repository at e26acbe for the flow and
the run; the flow's own figures are marked as such (`runs/r19_area_closure.rst`). Mutants are
from `signoff run --only mutants` on the same commit's RTL.

| target | requirement | r13 | r19 |
|---|---|---|---|
| core clock | 115.2 MHz (8.680 ns) at slow_1p08V_125C, 5% OCV, 260 ps | **missed**: setup -0.956 ns (49 endpoints, an MBIST collar control net on weak buffers) and recovery -0.449 ns (23 endpoints, the reset tree) | met in every mode: setup +0.033 ns (func, mbist, bscan), +0.103 ns (shift, capture); recovery +2.487 ns; r20: +0.012 ns |
| hold | every mode, every corner | met in every mode and corner (+0.0002 ns at fast) | r19: **missed** by 0.095 ns at fast_1p32V_m40C and 0.048 ns at typ_1p20V_25C, one scan link; r20: met in every mode and corner (+0.004 ns at fast, +0.024 ns at typ, +0.025 ns at slow) |
| TDO | 45 ns each way against `tck`, 3 pF | met (flow: +0.108 ns) | met in every mode: +0.103 ns at slow_1p08V_125C, maximum RC (`tdo_o` to `tdo`) |
| clock slew | 150 ps at typ_1p20V_25C | **missed**: 4 pins over, worst 263 ps | met: 93 ps at most |
| clock port skew | `clk` port registers within 0.5 ns | met | **missed**: 0.612 ns in func and mbist at slow (`stat_fault_func` clocked at 2.522 ns, the pair's mean 3.134), r19 and r20; met at typical and fast |
| electrical | Liberty's slew, capacitance and fanout | **missed**: 103 slew pins, 44 drivers over 300 fF, one SRAM address over its slew at typical | r19: **missed** on SRAM pins only (7 `u_dl0` data inputs up to 0.735 ns at slow against 0.595, one at typical, `u_dl1 A_DOUT[45]` at 75 fF against 64); r20: pass at every corner in every mode |
| RTL against netlist | every register and macro input equal | pass | pass |
| gate-level runs | every run on both netlists from three random starts and all ones | pass | pass (16 of 16 items) |
| routing | no router violation, no antenna violation, signals up to TopMetal1 | pass | pass (0 router violations, 0 opens, 0 shorts), r19 and r20 |
| DRC | the kit's decks, extra rules and density included | not run | sign-off's drc not run on r19. The kit's deck by its own `run_drc.py` on r16's GDS (same grid and fill): every main table and density pass but Pad.fR (876, the kit's bond pad against its I/O cell, not counted by sign-off) and offgrid (9,728 Metal1 pin shapes at SRAM pins, not yet traced); extra rules unfinished; the grid's TV2, TM2 and Slt tables pass |
| LVS | every pin and port on its net | not run | pass on r19's GDS, 28 of 28 items (SRAMs, pads and bond pads as the kit's black boxes); not run on r20 |
| static IR drop | 1.6% at peak (2% at 1.25 x peak) | 0.13% | 0.12% on VSS (1.44 mV) and VDD |
| current density | 56% of the LEF DC limit at peak | 16.9% | 17.4% (Metal1, VSS), `make layout-checks` |
| power | at the sustained workload | 40.69 mW | 34.08 mW at typ_1p20V_25C (clock 10.1 mW) |
| utilisation | 52% of the routed design | 51.14% | 50.77% (`make layout-checks`) |
| die | at most 8,200,000 um2 (goal) | 3,405 x 2,408 um | 3,405 x 2,407.86 um, 8,198,763 um2; core 2,684.64 x 1,682.10 um, 445 rows fixed |
| cells | about 32,000 (ceiling 64,000) | 41,802 synthesised; 62,085 routed | 52,766 in the synthesised netlist (sign-off's count); 63,726 placed and routed |
| lane cycles a sample | at most 1,024 (goal) | 1,024 | 1,024 |
| coverage | 90% of lines and branches | 97.3%, 93.9% | 97.8% of lines, 94.5% of branches |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | 30 of 30, 20 of 20 |
| scan | eight chains from `sb_data` to `sd_data`, BSR in Shift-DR | 8 chains of 1,058 to 1,059 flops | 8 chains of 1,058 to 1,059 flops; 0011 through every chain and the BSR (`make scan-shift`), both spoiled copies fail |
| reset | no control output unknown after reset | 0 unknown of 2,396 samples | same (`make reset-x` on e26acbe), the spoiled copy fails |
| peak-power workload | 256-tap replica | open: one lane takes at most 128 taps | same |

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
size (frozen), the self-checking bench with coverage and every mutant caught, constraints by
mode with capture beside shift, the flow from synthesis to a sealed and filled GDS with the
hand-off views, scan chains with their own shift simulation, the BSDL checked through the TAP,
netlist runs of MBIST and the TAP (on r19's netlist, MBIST passing at 115.2 MHz with slow and fast
delays), on r20 setup, recovery, removal and hold in every mode and corner and the electrical
limits, and on r19 clock slew, TDO, gate-level runs, the RTL comparison, routing, antennas, power,
IR drop, current density, utilisation and both goals. Open, each a row of `signoff/pending` with its figure:

- The two `clk` port registers (`trig_done` and `stat_fault`) are clocked 0.61 ns apart at the
  slow corner, against 0.5 ns (r19 and r20). Why the tree separates them has not been read yet.
- r20 has been checked only by slack, clocks, electrical, routing, antenna and placement; the
  other checks stand from r19, whose database differs by the ECO's last 9 cells and 40 nets.
- DRC: sign-off's drc has not been run on r19 or r20 (its lvs passes on r19's GDS). The kit's deck,
  run by its own script on r16's GDS, passes every main table and density but for the bond pads'
  Pad.fR markers (not counted by sign-off) and 9,728 off-grid Metal1 pin shapes at the SRAM pins,
  not yet traced; its extra rules had not finished.
- No whole sign-off run has been made on r19 or r20, so `runs/signoff.csv` still holds r12's figures.
- The requirements' peak-power workload names a 256-tap replica, which needs two lanes; the chip
  is built with one lane, the count nearest 32,000 cells, and its workload runs the full 128-tap
  replica.
