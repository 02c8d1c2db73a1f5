History of the levels' state
============================

The README's state section as it stood at commit 40c6a10, before runs d07 and r25. Later runs
have their own records in this folder.

State up to run d06
-------------------

Release 1.0 (``spirula``): signed off, and signed off again after the define change. Run r23
rebuilt it from an empty build folder after the lane count and part number became defines
(commit 5dbaaef; record ``runs/r23_defines_rebuild.rst``). Its synthesised netlist is byte for byte
that of release 1.0, its final timing equals r22's, and ``signoff run signoff/spirula.toml -j 6``
on it ends ``SIGNOFF PASS spirula: 30 passed; not applicable: frozen, rebuilt, levels, faults``
(bench, equiv and rtl among them; ``record`` compares 19 of 19 figures with r22's). The project's
own checks on r23 pass (scan shift, four-state reset, utilisation 50.78%, current density 17.42%,
BSDL, the 20 netlist runs). Run r22 (below) remains release 1.0's record.

Both levels rebuilt from an empty build folder at commit e59d3c3 (runs r24 and d06, side by
side). Release 1.0's ``make signoff-spirula`` ended `SIGNOFF PASS spirula: 30 passed; not
applicable: frozen, rebuilt, levels, faults` (record 19 of 19 against r22's figures), final setup
+0.012 ns and hold +0.003 ns at fast as in r22, so the change to the shared clock-branch script
leaves it as released. The derivative's d06 (``runs/d06_clock_branches.rst``) closes the port skew
of d05: every clocks item passes, with 974 balance buffers (d05: 1,347), final setup +0.022 ns
at slow and hold +0.021 ns. Its sign-off run (``-j 6 --record``) ended `SIGNOFF FAIL
spirula_two_lane: 26 passed; failed: rtl, clocks, electrical, record`, where clocks and record
failed only on their stale pending rows (now removed); the real misses are one SRAM output's capacitance (67.02 fF against 64 at slow with maximum RC) and the RTL
comparison (744 registers and 596 macro inputs not proved, which passed in d05), both in
``signoff/pending``; its own scan-shift, reset, BSDL and netlist checks pass.

Derivative (``spirula_two_lane``): first whole pass done, not signed off. Run d05 (flow at
commit 6aad9d1, record ``runs/d05_two_lane_first_pass.rst``) took it from synthesis to the sealed
and filled GDS and the hand-off views, then through the whole sign-off run:
``SIGNOFF FAIL spirula_two_lane (not signed off): 28 passed; failed: clocks, record``. The misses
are listed in ``signoff/pending``: the port skew of ``sb_clk`` and of ``clk`` in the test modes, which
the clock-tree balancing caused (fixed in ``flow/scripts/clock_branches.tcl`` since, not yet rebuilt),
and the missing recorded figures. With those two rows the run's verdict is OPEN. Every other
check passed, the bench passes at 256 taps with both goals met, and the project's own checks pass
on the derivative. Its outline is fixed at 472 rows, 3,405 x 2,509.92 um (8,546,278 um2), from
the growth measured at its first global route (``runs/d02_two_lane_floorplan.rst``).

Run r22 is the release 1.0 record: ``make signoff SIGNOFF_ARGS="-j 10 --record"`` on a clean clone
of commit d53a3a3, brought to 306f24a before its sign-off step, ending `SIGNOFF PASS spirula: 29
passed` with the own checks passing, in 2 h 46 min. Its final database is byte for byte that of
r21 (``runs/r21_port_skew_signoff.rst``); ``runs/signoff.csv`` holds r22's figures.

The RTL of release 1.0 was frozen at 27f4cf2; the only RTL change since is the define change,
which leaves ``spirula`` equal to release 1.0 as above.

Pictures of the derivative in d05: placed (``doc/images/spirula_two_lane_placed_d05.png``),
routed (``doc/images/spirula_two_lane_routed_d05.png``) (27 more rows in the lane channel, the two
lanes under the replica), congestion of the global routes (``doc/images/spirula_two_lane_congestion_d05.png``),
IR map (``doc/images/spirula_two_lane_ir_d05.png``).

Release 1.0
-----------

Release 1.0 is commit 306f24a, the checkout that run r22's sign-off step judged (the flow of
r22 started on a clean clone of d53a3a3; the commits between change no stage input before the
congestion map, see State). RTL freeze: commit 27f4cf2.

- Sign-off: ``signoff run signoff/spirula.toml --release -j 4`` on r22's build, beside the main
  run: ``SIGNOFF PASS spirula: 30 passed; not applicable: frozen, rebuilt, levels, faults``
  (its ``record`` check compares 19 of 19 figures with ``runs/signoff.csv``), exit 0. The main run:
  ``SIGNOFF PASS spirula: 29 passed`` (``make signoff SIGNOFF_ARGS="-j 10 --record"``).
- Hand-off views: ``make -C flow all handoff`` (also the first step of ``make signoff``) writes them
  into ``build/flow/handoff/``: the GDS with seal ring and fill, the netlist with and without the
  physical-only cells, the SDC of each of the five modes, SPEF and Liberty at the three corners
  and the LEF abstract; ``make bsdl`` writes the BSDL into ``build/bsdl/``. None is committed; they
  are listed in ``doc/integration.rst`` (Hand-off views).
- Open with the release: the 256-tap peak-power workload, which one lane cannot run (row
  ``workload_256_taps``); see Open items.
- A checkout of the release builds every result with ``make signoff`` (2 h 46 min in r22: 2 h of
  flow, 32 min of sign-off, then the own checks).


Targets and results up to run d06
---------------------------------

The table of the README at commit 40c6a10 (release 1.0 from r22 and r23, the derivative from d05)::


    The release 1.0 column is run r22 (the release record) and run r23 (the same figures after the
    define change); the derivative's column is run d05, its whole sign-off run and own checks on the
    flow of commit 6aad9d1. Bold marks a miss.

    | target | requirement | release 1.0 (r22, r23) | derivative (d05) |
    |---|---|---|---|
    | core clock | 115.2 MHz (8.680 ns) at slow_1p08V_125C, 5% OCV, 260 ps | met in every mode: setup +0.012 ns (func, mbist, bscan), +0.103 ns (shift, capture); recovery +2.487 ns | met in every mode: setup +0.080 ns |
    | hold | every mode, every corner | met: +0.003 ns at fast, +0.024 ns at typical, +0.025 ns at slow | met: +0.016 ns (worst, fast) |
    | TDO | 45 ns each way against `tck`, 3 pF | met: +0.103 ns at slow | met (slack check) |
    | clock slew | 150 ps at typ_1p20V_25C | met: 93 ps at most | met |
    | clock port skew | port registers near their clock's mean (0.5 ns for `clk` in func) | met: 0.403 ns at slow (`trig_done_func`), with a delay cell ahead of `stat_fault_func` from the ECO | **missed**: `sb_clk` 1.928 ns at slow (1.042 allowed), `clk` in shift and capture 1.577 ns (1.2); `clk` in func met with no delay cell (port registers 0.26 ns from the mean in the flow) |
    | electrical | Liberty's slew, capacitance and fanout | pass at every corner in every mode | pass (46 of 46) |
    | RTL against netlist | every register and macro input equal | pass (rtl, equiv) | pass (rtl, equiv) |
    | gate-level runs | every run on both netlists from three random starts and all ones | pass (16 of 16 items) | pass (18 of 18 items) |
    | routing | no router violation, no antenna violation, signals up to TopMetal1 | pass | pass |
    | DRC | the kit's decks and density (extra rules left out above 10,000 cells) | pass; the extra rules run apart on r22's GDS: no counted marker | pass (3 of 3); extra rules not run |
    | LVS | every pin and port on its net | pass: 226,261 instances, 60,882 nets, 42 ports | pass: 254,352 instances, 75,351 nets, 42 ports |
    | static IR drop | 1.6% at peak (2% at 1.25 x peak) | 0.12% ([map](doc/images/spirula_ir_r22.png)) | 0.173% on VDD, 0.165% on VSS ([map](doc/images/spirula_two_lane_ir_d05.png)) |
    | current density | 56% of the LEF DC limit at peak | 17.42% (`make layout-checks`) | 22.99% (`make layout-checks`) |
    | power | at the sustained workload | 34.08 mW (128 taps, one lane) | 49.825 mW (256 taps, two lanes: the requirements' peak) |
    | utilisation | 52% of the routed design | 50.77% (`make layout-checks`) | 51.60% (`make layout-checks`) |
    | die | release 1.0: at most 8,200,000 um2 (goal); derivative: height from 52% utilisation | 3,405 x 2,407.86 um, 8,198,763 um2, 445 rows | 3,405 x 2,509.92 um, 8,546,278 um2, 472 rows (fixed from d03's growth) |
    | cells | about 32,000 (ceiling 64,000) | 52,766 synthesised (41,784 without buffers and ties, sign-off's count); 63,737 routed | 66,578 synthesised (52,457 without buffers and ties); 78,196 routed |
    | lane cycles a sample | at most 1,024 (goal) | 1,024 (128 taps) | 1,024 (256 taps) |
    | replica taps in the workload | at least 256 (derivative's goal) | 128, the most one lane takes | 256 |
    | coverage | 90% of lines and branches | 97.85%, 94.45% | pass (coverage check) |
    | mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | pass; 1 survivor that two lanes cannot reach (`pc_sched.sv:187`) |
    | scan | eight chains from `sb_data` to `sd_data`, BSR in Shift-DR | 8 chains of 1,058 to 1,059 flops; `make scan-shift` passes | 8 chains of 1,149 to 1,150 flops (9,194); `make scan-shift` passes |
    | reset | no control output unknown after reset | 0 unknown of 2,396 samples | 0 unknown of 2,396 samples |
    | MBIST and TAP on the netlist | every macro passing at 115.2 MHz, planted fault read back | pass, 20 runs with slow and fast SDF | pass, 20 runs with slow and fast SDF; IDCODE 0x15B52001 |
    | peak-power workload | 256-tap replica | open: one lane takes at most 128 taps (`workload_256_taps`) | run: 256 taps over 40 samples |

    Pictures of r22: [routed chip](doc/images/spirula_routed_r22.png),
    [congestion of the global routes](doc/images/spirula_congestion_r22.png) (`make -C flow
    congestion-map`), [IR map](doc/images/spirula_ir_r22.png) (`tests/layout/ir_map.py`).

Release 1.0 in run r25
----------------------

The README's figures of release 1.0's part before the repairs: run r25, the ECO of commit f5f1c77
on r24's routed database (built from an empty build folder at e59d3c3), its whole sign-off run and
its own checks.

- core clock: pass (99 of 99): setup +0.012 ns at slow (func, mbist, bscan), +0.103 ns (shift, capture)
- hold: met: +0.022 ns at fast, +0.039 ns at typical, +0.059 ns at slow
- TDO: met: +0.103 ns at slow
- clock slew: met: 93 ps at most
- clock port skew: pass (52 of 52): ``clk`` in func 0.405 ns at slow
- electrical: pass (46 of 46)
- RTL against netlist: rtl pass (7 of 7), equiv pass (6 of 6)
- gate-level runs: pass (16 of 16)
- routing: pass (6 of 6), antenna pass (1 of 1)
- DRC: pass (3 of 3)
- LVS: pass (28 of 28): 226260 instances, 60895 nets and 42 ports
- static IR drop: 0.120% (1.444 mV)
- current density: 17.42% (``make layout-checks``)
- power: 34.08 mW
- utilisation: 50.78% (``make layout-checks``: pass)
- die: 3,405 x 2,407.86 um, 8,198,763 um2
- cells: 52,766 synthesised (41,784 without buffers and ties); 63,750 routed
- lane cycles a sample: 1,024
- replica taps in the workload: 128, the most one lane takes
- coverage: 97.86% of lines, 94.48% of branches
- mutants: 30 of 30, 20 of 20 in control (also on the repaired RTL, CI of f9f9b58)
- scan: 8 chains of 1,058 to 1,059 flops (8,468 flops); ``make scan-shift`` passes
- reset: 0 unknown of 2,396 samples
- MBIST and TAP on the netlist: pass: 20 runs with zero delay and slow and fast SDF, 7 of them spoiled and failing
- round count: 8 of 8 rounds at most in every run
