r13: engine channel, synthesis without FSM recoding, clock and margin ECO
========================================================================

Run r12 missed setup by 1.42 ns (1.90 ns at sign-off) because most of the angle solver was
placed above macro row D while its phase engine and history macros sit below it. This run takes
the frozen RTL (27f4cf2) through the flow of commit 20e1f7f, which changes the floorplan,
synthesis, placement, the clock tree stage and the ECO. It was built in its own build folder at
8 layout threads, from synthesis on.

Changes before the run
----------------------

- Synthesis runs ``synth -nofsm``. The comparison of the final netlist with the RTL pairs
  registers by name, and the MBIST sequencer's state register had been re-encoded from three
  bits to seven (``u_mbist.state[3:6]`` had no partner). ``signoff run --only rtl`` on this run's
  stitched netlist: 7 of 7 items pass, against 4 of 6 on r12::

      PASS  rtl          7 of 7 items passed, 830 s
          note: not a full proof: 1 of 32801 compare points rest on 20000 random cycles
          (u_core.g_lane[0].u_mac_lane.round_high[10])

- The channel between rows C and D grows from 280 to 430 um (150 um taken from the space between
  rows B and D, now 372 um).
- Nets of more than 1,000 pins (the reset and the scan enable) sit out the buffering of
  timing-driven global placement, which stopped on the reset net with ``RSZ-2008 wire step
  options empty`` in the first attempt below; ``repair_design`` buffers them after placement.
- Buffers that placement puts between a TDO flop and the ``tdo`` pad are taken out before the
  flops move beside the pad (two in this run; the stage stopped on them at first).
- The ECO gives a ``buf_16`` at the centre of its sinks to every clock net with a sink slower
  than 0.15 ns at the slow corner, keeps 15% capacitance margin in ``repair_design`` and 0.2 ns
  in setup repair for sign-off's maximum RC, and repairs the scan-input hold paths of mode shift
  against an input 0.25 ns earlier than the SDC's.
- The testbench's ``sd_valid`` rules start once ``rst_n`` has been low on two ``clk`` edges.
  Rebuilt on r12's synthesised netlist, the runs ``resets``, ``tap`` and ``mbist_pass`` pass from
  random starts 1 and 2 and from all ones; from start 2 they had failed at time 0.

First attempt: a region for the engines
---------------------------------------

The first attempt kept the flops of ``u_phase_eng`` and ``u_angle_solver`` in a placement region
over the channel. With the region over the whole channel, legalisation failed on 527 cells
(the echo and history macros' own registers and repair buffers beside the macro pins). With
strips of 50 um left outside the region along both rows' pin edges, placement passed (WNS
-0.105 ns), but the hold repair after the tree brought the slow corner to -2.918 ns on the
angle solver's multiplier::

    -2.918 clk u_core.u_angle_solver.multiply_product[0] -> multiply_product[55]
    place: _66217_=(2076,612) _66700_=(2429,915) _66704_=(2432,575) _66714_=(2445,915)

A region holds only the flops, which alone carry their unit's name after synthesis, and the
placer kept every other cell out of it: the multiplier's gates sat in the two strips at y of
about 575 and 915 um, and its carry chain crossed the region at every step. We dropped the
region (``FLOOR_ENGINE_UNITS`` stays empty) and kept the taller channel.

Placement
---------

Without the region, 1,021 of the angle solver's 1,344 flops are placed in the channel (101 in
r12); the rest (result registers, the block descriptor copy and the divider) sit just above
row D, next to the binner.

=================================== ============ ============
figure                              r12          r13
=================================== ============ ============
synthesised cells (no ABC buffers)  41,769       41,802
placed cells                        49,615       50,012
utilisation, placed                 46.4%        46.4%
setup WNS, placed, ideal clocks     +0.010       +0.125
setup WNS slow, after the tree      +0.060       +0.047
setup WNS slow, global route        -0.324       -0.316
hold WNS fast, global route         -0.112       +0.009
=================================== ============ ============

Global routing ended with no overflow. Before its setup repair the worst paths were the
sounding output ``sd_data[7]`` (-0.699 ns) and reset recovery into the sample FIFO's
synchronisers (-0.697 ns), no longer the angle solver's detours.

Detailed route and ECO
----------------------

Detailed routing converged to four violations, all Metal4 shorts of one clock net of the TAP's
register, ``clknet_5_31_0__42199_``, which ran straight through ``u_dl3`` from a buffer below row B
to three flops above it. One antenna round left seven nets over the rule. Setup on the extracted
parasitics was -0.516 ns at the slow corner (``clk``), against -2.142 ns in r12, and hold -0.079 ns
(slow) and -0.053 ns (fast).

The ECO then routes again every net that the previous route's report names, besides the nets
that its own repairs touched:

=================================== ============ ============ ============ ============
figure                              routed       setup pass   test pass    final
=================================== ============ ============ ============ ============
setup WNS, slow (ns)                -0.516       -0.237       --           -0.327
setup TNS, slow (ns)                -2.644       --           --           -1.228
hold WNS, slow / fast (ns)          -0.079/-0.053 --          --           0.021/0.019
worst slack of ``tck`` (ns)         +0.108       --           --           +0.108
clock nets buffered at their sinks  --           18           --           --
nets routed again                   --           3,388        589          73
router violations after             4            0            0            0
antenna nets after                  7            12, repaired 1, repaired  0
cells                               60,987       --           --           62,085
utilisation                         50.9%        --           --           51.1%
=================================== ============ ============ ============ ============

The setup pass found 241 pins over a limit and 18 clock nets with a sink slower than 0.15 ns, and
its first attempt stopped when the strong-driver step tried to buffer the bond pad of
``sd_data[7]`` (``RSZ-3017``); the step now leaves pads and dont_touch nets alone. The remaining
setup misses at the slow corner are spread: a clock gate's enable from ``u_core.bist_hold``, the
sounding FIFO pointers and the angle solver's result registers above row D::

    eco:   setup -0.237 ns _86147_/GATE
    eco:   setup -0.202 ns u_core.u_sd_tx.read_pointer[0]$_DFFE_PN0P_/D
    eco:   setup -0.164 ns u_core.u_angle_solver.depth[39]$_DFF_PN0_/D

The test pass found the scan-input paths of mode shift at -1.496 ns (slow) and -1.000 ns (fast)
before repair, now against inputs 0.25 ns earlier than the SDC's, and inserted 10 hold buffers.
The hold pass, with both corners in one session, reads up to -1.69 ns on the sounding bus
registers, which is the mixed-corner latency of the divided clock and not seen one corner at a
time; it inserted 4 buffers.

The final database has 62,085 cells (1,127,446 um2, 51.1%). In the flow's own timing, one corner
a session on extracted parasitics, setup is -0.327 ns at the slow corner (TNS -1.228 ns), +2.091 ns
at the fast corner, and hold +0.021 and +0.019 ns. The GDS stage's window fill topped up every
metal on this GDS (Metal2 overall from 34.84% to 38.70%, its lowest window from 18.45% to 29.70%).

Sign-off
--------

``signoff run signoff/spirula.toml --only`` every check but mutants, drc and lvs, ``-j 10``, on
the final database (``--out build/signoff/spirula`` of this build). The run read the pending list
of r12, so gatesim and rtl failed only on their stale rows, which are now removed::

    SIGNOFF FAIL spirula (not signed off): 19 passed; failed: gatesim, rtl; open: slack, clocks,
    electrical, sdc; not run: mutants, frozen, drc, lvs, rebuilt, levels, goals, faults, record

============== ====================================== ======================================
check          r12 (whole run)                        r13 (``--only``)
============== ====================================== ======================================
slack, setup   -1.900 ns, 25 endpoints                -0.956 ns, 49 endpoints (12.62 ns)
slack, other   hold -0.120 ns in shift and capture    recovery -0.449 ns, 23 endpoints; hold
                                                      met everywhere (+0.0002 ns at fast)
clocks         28 pins over 150 ps, worst 344 ps      4 pins, worst 263 ps
electrical     68 slew pins, 54 drivers over 300 fF   103 slew pins, 44 drivers over 300 fF
gatesim        every run fails from start 2           pass, both netlists, every start
rtl            429 registers, 596 macro inputs        pass (1 of 32,801 points by 20,000
                                                      random cycles)
power          39.98 mW                               40.69 mW
ir             0.14% (VDD), 0.14% (VSS)               0.13% (VDD), 0.13% (VSS)
coverage       97.3% lines, 93.9% branches            same
routing        pass                                   pass
============== ====================================== ======================================

The worst setup path is now a control net of the MBIST collars, which repair_design buffered at
placement with weak buffers and which the ECO left as it was::

    u_core.u_collar_dl0.invert_compare$_DFF_PN0_/Q      3.365
    2  299.3 fF  1.889  1.369  5.122 ^ wire19526/X (sg13g2_buf_1)
    10 529.6 fF  1.665  1.520  6.642 ^ fanout19525/X (sg13g2_buf_2)
    -0.9557   slack (VIOLATED)   endpoint _86147_/GATE (sg13g2_slgcp_1)

The same trees carry most of the electrical misses, and the recovery misses run through the
reset tree, which repair_design built after placement from chains of ``buf_1`` now that the
reset net sits out the placer's own buffering. Why the ECO's repair_design, with its 15%
capacitance margin, left drivers at up to 529 fF is not yet known, and is the next thing to read.

Own checks on r13: ``make layout-checks`` on this run's reports, utilisation 51.14% against 52%
and current density 16.93% of the DC limit at most (Metal1), both pass, and both fail on their
spoiled inputs (current density at 84.63% with every current times five); the scan shift
(``tests/scan/scan_shift.py``) passes on this stitch, chains of 1,058 and 1,059 flops and the
33-cell BSR, and both spoiled copies fail. DRC and LVS were not run on r13.
