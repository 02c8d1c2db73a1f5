r12: first full pass on the stitched chip
=========================================

This is the first run of the whole flow on the current RTL (27f4cf2) with the scan chains
stitched: synthesis, floorplan for a growth of 1.6, placement, stitch, clock tree, global and
detailed routing, the ECO passes, GDS and the whole sign-off run. It was built in
``build/flow`` at commit 2faea29 and its successors, which changed only the ECO stages; the
stages up to detailed routing ran once.

Changes before the run
----------------------

- Setup repair after the tree, at global route and in the ECO runs in sessions that load the
  slow corner alone (``STA_CORNERS=slow``), and hold repair in sessions of its own with both
  corners. With both corners loaded, the forwarded clock ``sd_clk`` read -2.7 ns and the divided
  clock -0.1 ns, which no single-corner session shows, and repair_timing spent its passes there
  (r10).
- The TDO flops are now the plain ``sg13g2_dfrbpq_2``: they are in no chain, and its
  clock-to-output is 85 ps shorter than the scan flop's at this load. The ``tck`` and ``tdo``
  pads abut in one slot, and the branch inverter is an ``inv_4``. At the tree TDO went from -73 ps
  (first attempt, pads 156 um apart, scan flop) to +60 ps.
- The TDO inverter's supply pins are joined by ``global_connect`` before it is made dont_touch,
  and the stage stops if they are open. In r09 they were on no net.
- Each input pin of a macro and each gate that a macro drives gets an ``sg13g2_antennanp`` before
  global routing (3,316 diodes), since the SRAM abstracts carry no antenna figures.
- The core is sized for a growth of 1.6. The first attempt of this run, on the core for 1.5,
  reached 52.4% at global route (1,110,551 um2 of cells, 1.53 times the synthesised area), so we
  stopped it there.

Floorplan and placement
-----------------------

::

    floorplan: die 3405.00 x 2407.86 um, core 2684.64 x 1682.10 um
    floorplan: cells 727206 um2 x 1.6, macros 1182060 um2, core 4515833 um2 at 52%
    pass: utilisation 46.4% (52% at the routed design)

Placement: 49,615 cells, 46.4%, setup WNS +0.010 ns with ideal clocks.

Clock tree and global route
---------------------------

Figures from the single-corner timing sessions (``make -C flow timing-cts timing-grt``):

=================================== ============ ============ ============
figure                              tree         global route routed
=================================== ============ ============ ============
setup WNS, slow (ns)                +0.060       -0.324       -2.142
worst slack of ``clk`` (ns)         +0.200       -0.324       -2.142
worst slack of ``tck`` (ns)         +0.060       +0.049       +0.108
hold WNS, slow (ns)                 +0.064       +0.059       +0.009
hold WNS, fast (ns)                 -0.005       -0.112       -0.065
cells                               56,450       60,737       60,781
utilisation                         50.3%        51.0%        51.0%
=================================== ============ ============ ============

Global routing ended with no overflow. Its hold pass, which routes the design afresh in a
session of its own, cost 0.25 ns of setup against the setup session (-0.070 to -0.324 ns).

Detailed routing
----------------

Detailed routing converged in five iterations (18,387, 3,294, 2,910, 73, 0 violations), then one
round of antenna repair on 24 nets left one net breaking the rule, and routed clean.

Setup on the extracted parasitics was 1.8 ns worse than at global route. The worst paths all
start in the angle solver and run through two weak gates, each driving a net of about 1 mm::

     2    0.212    3.139    2.562    6.405 ^ _51386_/Y (sg13g2_o21ai_1)
     1    0.170    2.287    1.831    9.728 v _51458_/Y (sg13g2_nand3_1)
    -2.142   slack (VIOLATED)   endpoint u_core.u_angle_solver.turns_history[12]$_DFF_PN0_/D

Most of the angle solver was placed above row D (y from 1,050 to 1,450 um) and about a hundred of
its cells in the channel between rows C and D (y about 775 um), so these nets cross row D, whose
macros are closed to signal wires. The placer sees a straight line over the macros, and global
routing's estimate counted 0.13 pF where extraction found 0.21 pF.

ECO
---

The first ECO setup pass (repair_design, then repair_timing) left -1.198 ns. repair_timing could
not rebuffer the long nets on extracted parasitics (``RSZ-0075 makeBufferedNet failed``), and
repair_design with Liberty's slew limits leaves 3 ns of slew alone. The setup pass now works to a
slew of 0.8 ns of the flow's own, and each output on a failing path slower than that gets an
``sg13g2_buf_8`` beside its gate.

The first test pass then stopped in detailed routing with ``DRT-1010 Unsupported non-orthogonal
wire``: the setup pass had written its database after extraction, which drops the router's
patches. Every pass now writes the database first.

With both fixes the ECO ran its three passes (setup, test, hold) on the routed database:

=================================== ============ ============ ============ ============
figure                              routed       setup pass   test pass    final
=================================== ============ ============ ============ ============
setup WNS, slow (ns)                -2.142       -1.404       --           -1.416
setup TNS, slow (ns)                -21.241      --           --           -8.651
hold WNS, slow / fast (ns)          0.009/-0.065 --           --           0.047/0.021
worst slack of ``tck`` (ns)         +0.108       --           --           +0.108
nets routed again                   --           2,824        350          2
router violations after             0            0            0            0
cells                               60,781       --           --           61,753
utilisation                         51.0%        --           --           51.2%
=================================== ============ ============ ============ ============

The setup pass found only two drivers to buffer, because it judged slews on the parasitics of
the routed nets after repair_design had split many of them, and its own estimate (+0.060 ns on
placement parasitics) was 1.46 ns better than extraction. The worst path is still the angle
solver's, now through a ``buf_1`` that repair_design left driving 0.27 pF::

     8    0.269    1.691    1.275    4.899 ^ fanout21322/X (sg13g2_buf_1)
    -1.416   slack (VIOLATED)   endpoint u_core.u_angle_solver.turns_history[12]$_DFF_PN0_/D

The cure is in placement, not in the ECO: the angle solver must not straddle row D. Keeping it in
one region above the row, or giving the placer the detour (a region for the cells in the channel
between rows C and D), is the next change. A second setup pass on the extracted result would also
find the slow drivers, at about 35 minutes a pass.

The test pass found 56 endpoints failing hold under mode shift, at most -1.962 ns at the slow
corner, and inserted 13 hold buffers. The worst paths run from a scan input pad to the head of a
chain in the sample FIFO, whose clock comes through the sample domain's test clock mux and its
gated tree, 1.9 ns after ``clk`` reaches the pad at the fast corner::

    0.702   data arrival time    (sb_data[3] through its pad and two buffers)
    1.917   clock at u_core.u_sb_rx.u_fifo.storage[19][15]$_DFF_P_/CLK
   -1.128   slack (VIOLATED)     fast corner, mode shift

A chain that starts on a flop behind the test clock mux needs a lockup latch at its head, or a
delay line on the scan input of about 2 ns. Neither is in this run.

Final database: 61,753 cells, 1,128,475 um2, utilisation 51.2%, 0 router violations, and no net
breaking the antenna rule by the router's check after the hold pass's antenna repair.

GDS and hand-off
----------------

While the Activ fill was being built on the GDS of r09, its seal ring turned out to stand 90
degrees round, through the east pad ring and core: the kit's ``sealring.py`` documents its width
as the x size but gives it to the ring cell's upright side. ``gds.py`` now passes the sizes
crossed. ``activ_fill.py`` adds Activ and GatPoly in 5 um tiles after the kit's metal fill::

    activ_fill: Activ density 31.81% -> 39.04% (AFil.g 35% to AFil.g1 55%)
    activ_fill: GatPoly density 13.55% -> 18.55% (GFil.g 15%)

``make -C flow handoff`` wrote the GDS, LEF, slow and fast Liberty (one corner a session),
netlist, SPEF and SDC to ``build/flow/handoff``.

Sign-off
--------

``signoff run signoff/spirula.toml -j 13 --record`` on the final database and GDS, five modes at
the three locked corners, was started twice. The first run was left when the session had to end,
with the kit's DRC deck and its extra rules still running. The second (``-j 10 --record``, on the
same database and GDS, with the repository at 85f98e4 and the two stale rows for goals and record
taken out) finished after 3 h 16 min, most of it in DRC (11,780 s), and wrote ``runs/signoff.csv``::

    SIGNOFF OPEN spirula (not signed off): 22 passed; open: gatesim, rtl, drc, slack, clocks,
    electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record

============== ====== ==========================================================================
check          result figure or first miss
============== ====== ==========================================================================
lock, design   pass
size           pass
bench          pass   13 of 13 items
coverage       pass   97.3% of lines (1,901 of 1,953), 93.9% of branches (728 of 775)
mutants        pass   27 of 30, 18 of 20 in control
gatesim        open   every run fails from random start seed 2 at time 0 (``sd_valid high during
                      reset or MBIST``), on both netlists; the 48 other starts pass
equiv          pass
rtl            open   429 of 9,349 registers and 596 of 2,730 macro inputs (A_BIST_DIN, A_BIST_EN)
                      differ from the RTL; ``u_mbist.state[3:6]`` have no partner
structure      pass
crossings      pass
placement      pass   utilisation 51.17%
macros, grid   pass
routing        pass   no marker, open or short; nothing above TopMetal1
antenna        pass
power          pass   39.98 mW at typ_1p20V_25C over the sustained window of the workload
ir             pass   0.14% on VDD (1.70 mV) and VSS (1.66 mV)
lvs            pass   28 items
drc            open   3 of 14 items pass; see below
corners        pass
parasitics     pass
slack          open   setup -1.900 ns in func, mbist, bscan at slow_1p08V_125C (25 endpoints);
                      hold -0.120 ns in shift and capture at fast_1p32V_m40C (2 endpoints)
clocks         open   28 clock pins over 150 ps at typ_1p20V_25C, worst 344 ps
electrical     open   68 pins over slew at slow_1p08V_125C (2.953 ns against 2.507); up to 54
                      drivers over 300 fF; ``u_dl0`` A_DIN[50] at 0.543 ns against 0.476 (typical)
sdc            open   the four capture-mode items that the locked limits do not know
constrained    pass
exceptions     pass   the multicycle of ``trig_done`` and ``stat_fault`` rests on the bench's
                      assertion
goals          pass   bench_lane_cycles 1,024 (at most 1,024)
============== ====== ==========================================================================

DRC found markers in two places, and the 876 markers where a bond pad meets its I/O cell
(Pad.fR) are noted by sign-off and not counted:

================= ======= ===================================================================
rule              markers where and why
================= ======= ===================================================================
M1Fil.h-M5Fil.h   46      800 um windows over the core below 25% of metal and fill (Metal1 2,
                          Metal2 13, Metal3 9, Metal4 8, Metal5 14): the kit's fill leaves the
                          cell rows and channels short
M2.j              1       Metal2 over the whole chip at 34.98%, against 35%
Slt.c.TM1/TM2     2 + 5   the straps from the ring to the core supply pads, up to 65 um wide
                          without slits
TM2.b             3       notches where a pad strap ends within 2 um of a core stripe
TV2.a, TV2.b      366,    the pad straps' TopVia2 arrays, dropped on places where the grid's own
                  1,327   via arrays already stand
================= ======= ===================================================================

In the first run, the checks that showed ``fail`` under an otherwise passing check (structure,
antenna, grid, equiv, parasitics, crossings, corners, exceptions, constrained, routing, power, ir,
lvs) failed only on stale rows of ``signoff/pending``; the second run found no stale row.

Setup at sign-off is 0.48 ns worse than in the flow's own timing, because sign-off times the slow
corner at maximum RC (1.12 times the extracted capacitance), on the same angle solver path.

The gate-level failure is at time 0. With a random start the ``sd_valid`` and ``sd_clk`` flops can
start at 1, and the two-state simulator applies an asynchronous reset only on an edge of
``rst_n``, which is already low. The pin checker then sees ``sd_valid`` high at the first
``sd_clk`` edge during reset. The same runs pass from the other starts, so the MBIST and TAP runs
pass on the final netlist from seeds 1 and 3 and from all ones.

Own checks on this run: ``tests/layout/current_density.py`` on the run's ``ir`` reports, worst
21.18% of the DC limit (Via1 to Via4, each via row taken as one cut) against 56%, pass, and FAIL
at 105.9% with every current scaled by five; ``tests/layout/utilisation.py`` 51.17% against 52%,
pass, and FAIL on the spoiled figure; ``make scan-shift`` pass on the r12 stitch, and both
spoiled copies fail; ``make reset-x`` pass, and the copy without the ``sd_valid`` reset fails.
