r15 to r20: the fixes of r14 through the flow, repair at global route, area, last ECO fixes
===========================================================================================

Run r14 was cut off in its ECO (see its record). Runs r15 to r20 take the frozen RTL (27f4cf2)
through the flow from commit 30ccd84 on, each run in its own worktree and build folder from
synthesis on, at 4 threads to placement and 8 from the clock tree on. r15, r17 and r18 were
stopped once a later run had taken their fix further; r16 and r19 ran to the end.

r15: the flow of 30ccd84
------------------------

Synthesis to the clock tree ran in 17 minutes. With every net of over 48 loads held for a tree,
placement built 85 trees (the largest the reset release of the lane, 4 levels and 840 buffers,
and the MBIST collar controls among them), and the clock tree split 200 leaf nets into groups of
at most 150 um. After the tree, one corner a session:

=========================  ==========  ==========  ==========
figure, after the tree     slow        typ         fast
=========================  ==========  ==========  ==========
setup WNS                  +0.060      +1.812      +2.667
hold WNS                   +0.037      +0.053      +0.037
recovery (asynchronous)    +4.340      +5.744      +6.578
worst clock pin slew       0.113 ns    0.073 ns    0.056 ns
=========================  ==========  ==========  ==========

r14 had +0.060, recovery +4.034 and a clock pin at 0.46 ns (typical, global routes) at this point.

Global route then stalled. ``repair_design`` with the new 0.8 ns slew limit ran on global-route
parasitics, where each repeater it adds routes its nets again: a stack sample showed
``RepairDesign::makeFanoutRepeater`` in ``EstimateParasitics::ensureWireParasitic`` in
``GlobalRouter::updateDirtyRoutes`` in FastRoute's whole-grid overflow check. After 26 minutes
it had not printed the end of its first iteration, and we stopped it.

r16: the slew pass on Steiner estimates, straps 5 um apart
----------------------------------------------------------

The pad strap fingers were first checked with the kit's deck at the power-grid stage. r15's
grid, streamed with the kit's layouts, gave only two markers in the tables topvia1, topmetal1,
topvia2, topmetal2, metalslits, vian and metaln (``run_drc.py --no_feol --table ...``)::

    TM2.bR  (3049.14,935.99;3105,935.99)/(3105,938.99;3049.14,938.99)
    TM2.bR  (3049.14,1995.99;3105,1995.99)/(3105,1998.99;3049.14,1998.99)

Both are the 3 um gap between two fingers of an east VDD strap (13.3 and 3.2 um wide, 56 um
long), where the rule asks 5 um beside a line over 5 um wide on a run over 50 um. With
``PDN_PAD_STRAP_GAP`` 5, the same tables pass on r16's grid with no marker (TV2.a, TV2.b, TM2.b
and Slt.c among them, which r12's straps had broken).

At global route, the slew pass now runs first on Steiner estimates (1,358 buffers in 865 nets,
465 cells resized), the chip is routed again whole (an incremental route over the new, unrouted
nets crashed the detailed placer with SIGSEGV in ``GlobalRouter::addDirtyNet``), and the pass on
the global routes then finished in minutes. Setup repair at global route left -0.005 ns at the
slow corner (r14: -0.399 ns).

Hold repair at global route then ran on global-route parasitics, and each hold buffer again
routed its neighbourhood (``RepairHold::makeHoldDelay`` in ``GlobalRouter::updateDirtyRoutes`` and
``getCongestionNets``): it took 45 minutes for 750 endpoints and inserted 15 buffers
(``RSZ-0064 Unable to repair all hold checks within margin``), leaving -0.038 ns at the fast
corner on the global routes.

Routed (40 minutes of detailed routing, 0 violations) and extracted at each corner as sign-off
extracts, r16 read:

=========================  ==========  ==========  ==========
figure, routed             slow        typ         fast
=========================  ==========  ==========  ==========
setup WNS                  -0.214      +1.844      +2.425
hold WNS                   -0.011      -0.086      -0.144
worst clock pin slew       0.152 ns    0.091 ns    0.053 ns
=========================  ==========  ==========  ==========

Setup at maximum RC after routing is -0.214 ns where r14 had -2.005 ns: the slew pass at
global route took the weak drivers off the long wires before routing. The ECO's setup pass
repaired to +0.049 ns on global-route parasitics and read -0.182 ns once extracted (the CORDIC
output registers of the angle solver, from ``u_cordic.step[1]``, an ``sdfrbpq_1`` that drives a
tree's eight leaf buffers at 0.67 ns). Utilisation reached 52.6% at routing, over the plan's 52%.

r17: hold at global route on Steiner estimates
----------------------------------------------

(Stopped in detailed routing once r18 carried the same global-route scripts.)

r17 repairs hold at global route on Steiner estimates (104 endpoints, 89 buffers) and routes the
chip again whole. On the global routes that leaves, one corner a session:

=========================  ==========  ==========  ==========
figure, global route       slow        typ         fast
=========================  ==========  ==========  ==========
setup WNS                  -0.088      +1.713      +2.030
hold WNS                   -0.176      -0.270      -0.346
worst clock pin slew       0.119 ns    0.078 ns    0.053 ns
=========================  ==========  ==========  ==========

The Steiner estimates miss most of the hold that the global routes show: the clock tree's wires
are longer on the routes than on their Steiner trees, so the repaired endpoints are not those
that fail.

Hold at the fast corner summed to -65.7 ns. The ECO's hold passes repair on the extracted
parasitics, where each buffer costs no new global route, so r18 and r19 keep this method.

r18 and r19: area
-----------------

r16's utilisation of 52.6% had four large parts beside the logic, read by instance name on its
global-route database: clock buffers (2,765 ``buf_16``, 125,000 um2), hold delay cells (2,706
``dlygate4sd3_1``, 44,200 um2), tie cells (3,769 ``tiehi``, one for each reset pin of a flop without
a reset, 27,400 um2) and the macro diodes (3,316, 18,000 um2).

- r18 shares tie cells among the loads in one 20 um square, up to eight a tie (2,169 of 3,769
  merged), and gives the tree's leaf clusters ``buf_4``: 50.7% after the tree against 51.3%, and
  51.7% at global route. The tree builder still put ``buf_16`` on every level above the leaves.
- r19 gives the tree builder ``buf_4`` and ``buf_8`` only. Tried first on r18's stitched database
  in a session of its own, the tree took 51,700 um2 less, with the worst clock pin at 0.091 ns at
  typical and 0.137 ns at slow before routing. r19 reached 50.6% at global route.

r19 after routing and in the ECO
--------------------------------

Routed with 0 violations and extracted at each corner, r19 read setup -0.247 ns at the slow
corner (maximum RC), hold -0.445 ns at slow and -0.261 ns at fast, and 0.105 ns of clock slew at
typical. The slow hold misses are the SRAM data inputs: with ``buf_8`` the macro clock pins arrive
0.7 ns after the flops that launch into them, against the macros' 0.81 ns hold time.

The ECO's setup pass (commit e26acbe) then reads, at the slow corner in one session:

::

    eco: slow corner, setup WNS -0.247 ns (clk -0.247 ns)
    eco: setup WNS 0.049 ns after repair_timing, estimated
    eco_setup: 768 nets routed again
    eco: setup WNS -0.287 ns extracted
    eco: sizing round 1, setup WNS 0.031 ns before routing
    eco_setup_size1: 22 nets routed again
    eco: sizing round 1, setup WNS -0.022 ns extracted
    eco: sizing round 2, setup WNS 0.103 ns before routing
    eco_setup_size2: 17 nets routed again
    eco: sizing round 2, setup WNS 0.035 ns extracted

Repair on global-route parasitics again stopped short (+0.049 ns estimated, -0.287 ns
extracted). The two rounds of gate sizing on the extracted parasitics, where the scan flops may
take ``sdfrbpq_2``, close setup at the slow corner with 39 nets routed again. The scan-hold pass
(mode shift) found -2.117 ns at slow on the sample FIFO's scan links and routed 2,590 nets again;
the hold pass routed 201. Every reroute ended with 0 violations.

Final database, the flow's own timing in mode func, one corner a session on SPEFs scaled as
sign-off scales them:

=========================  ==========  ==========  ==========
figure, final              slow        typ         fast
=========================  ==========  ==========  ==========
setup WNS                  +0.033      +1.844      +2.412
hold WNS                   +0.025      -0.048      -0.095
worst clock pin slew       0.154 ns    0.093 ns    0.055 ns
=========================  ==========  ==========  ==========

The one hold miss at typical and fast is the scan link from
``u_median_bin.depth_clamped[3]`` to ``divide_across_dividend[15]/SCD``, which mode func holds
off by case analysis and mode shift times. Cells and utilisation: 63,726 cells, 1,110,747 um2,
50.8% (r16: 52.6%).

Sign-off checks on r19
----------------------

``signoff run signoff/spirula.toml -j 10 --only`` every check but mutants, drc and lvs, on r19's
final database (repository at e26acbe; mutants ran separately on the same RTL, 30 of 30 and 20
of 20)::

    SIGNOFF PARTIAL spirula (not signed off): 23 passed; open: slack, clocks, electrical;
    not run: mutants, frozen, drc, lvs, rebuilt, levels, faults, record

Worst paths at the two corners, in mode func, as sign-off gives them::

    setup/func/slow_1p08V_125C  +0.033046 ns  u_mac_lane.r_q[2]/Q to u_mac_lane.qq_low[22]/D
    output_setup/func/slow      +0.10289 ns   tdo_o/Q to tdo
    recovery/func/slow          +2.487 ns     rst_n to u_clk_sync.u_stage1/RESET_B
    hold/func/slow              +0.02485 ns   u_cfg_regs.sound_speed[14]/Q to u_phase_eng.offset[0]/SCD
    hold/func/fast_1p32V_m40C   -0.09478 ns   u_median_bin.depth_clamped[3]/Q to
                                              divide_across_dividend[15]/SCD (1 of 18,844 endpoints)
    setup/func/fast             +2.412 ns

============== ====================================== ======================================
check          r13 (``--only``)                       r19 (``--only``)
============== ====================================== ======================================
slack, setup   -0.956 ns, 49 endpoints                +0.033 ns (func, mbist, bscan), +0.103
                                                      ns (shift, capture)
slack, other   recovery -0.449 ns; hold met           recovery +2.487 ns; hold -0.095 ns at
                                                      fast, -0.048 at typ, one endpoint
clocks         4 pins over 150 ps, worst 263 ps       slew met (93 ps); clk port skew 0.612 ns
                                                      at slow against 0.5
electrical     103 slew pins, 44 drivers over 300 fF  8 SRAM pins (7 slew at slow, 1 at typ,
                                                      1 capacitance)
gatesim, rtl   pass                                   pass
power          40.69 mW                               34.08 mW (clock 10.11 mW)
ir             0.13% (VDD), 0.13% (VSS)               0.12% (VDD), 0.12% (VSS)
coverage       97.3% lines, 93.9% branches            97.8% lines, 94.5% branches
utilisation    51.14%                                 50.77%
============== ====================================== ======================================

Power fell by 6.6 mW with the smaller clock tree. Own checks on r19: ``make layout-checks``
(utilisation 50.77% against 52%, current density 17.42% of the DC limit at most, Metal1 of VSS;
both fail on their spoiled inputs), ``make scan-shift`` (8 chains of 1,058 and 1,059 flops and
the 33-cell BSR; both spoiled copies fail), ``make reset-x`` (0 unknown of 2,396 samples; the
spoiled copy fails) and ``make bsdl`` (pass; both spoiled copies fail).

Netlist runs of MBIST and the TAP (``tests/netlist/netlist_sim.py`` on r19's ``final.v``, with
SDF from r19's database and per-corner SPEFs; 20 runs, about 20 minutes on a loaded machine)::

    netlist sims: sdf_slow_mbist: pass in 226 s
    netlist sims: sdf_slow_mbist_fault: pass in 217 s
    netlist sims: sdf_fast_mbist: pass in 176 s
    netlist sims: sdf_slow_mbist_fast_clock: fail (spoiled, must fail) in 185 s
    netlist sims: own_mbist_time: mbist_tck 3784, mbist_clk 43594
    netlist sims: sdf_slow_tap: tdo_ns 4.416; sdf_fast_tap: tdo_ns 1.934
    netlist sims: PASS, 20 runs, 7 of them spoiled and failing as they must

With r19's slow delays, memory BIST passes on every macro at 115.2 MHz, where r13's netlist
reported five macros failing and needed a 9.7 ns clock. The planted fault is read back through
the TAP at both corners, and the march takes 3,784 ``tck`` cycles at the pins, as on r13.

``signoff run --only lvs`` on copies of r19's final database, GDS and netlists, in a worktree
of e26acbe: ``PASS lvs 28 of 28 items passed, 2740 s`` (the SRAMs, pads and bond pads as the
kit's black boxes). Not run on r19: sign-off's drc and the whole sign-off run. The kit's deck ran by its own ``run_drc.py --mp 7`` on r16's GDS (the same
grid, straps and fill procedure): every main table and the density deck pass except Pad.fR (876
markers, the kit's bond pad against its I/O cell, which sign-off notes and does not count) and
offgrid (9,728 ``metal1_pin_Offgrid`` markers, 9,216 in the top cell at SRAM pin positions such
as (2692.021, 1960.4) and 512 inside the kit's 256x32 SRAM layout), which is not yet traced. Its
extra rules (``sg13g2_maximal``) had not finished.

r20: the ECO's last fixes
-------------------------

``flow/scripts/eco_last.tcl`` (commit 27e77c0) runs in the hold pass's session after the hold
repair, puts a delay cell at each endpoint still short of hold outside the divided clocks, and a
buffer beside each macro pin over its slew or capacitance. On r19's final database its detection
found exactly the sign-off items; the ten hold misses that the two-corner session also shows on
``sd_data_func`` and ``sd_valid_func`` are the divided clock's mixed latency, which sign-off does
not see, and are left alone. r20 is r19's build with the hold pass taken again at 27e77c0 (the
stages up to ``eco_test`` kept by their hashes)::

    eco: last fixes: 1 hold endpoints, 7 macro inputs over their slew, 1 macro outputs over their capacitance
    eco_last: 40 nets routed again
    final_slow: setup WNS 0.012 TNS 0.000, hold WNS 0.025 TNS 0.000
    final_typ: setup WNS 1.844 TNS 0.000, hold WNS 0.024 TNS 0.000
    final_fast: setup WNS 2.412 TNS 0.000, hold WNS 0.004 TNS 0.000

``signoff run --only slack,clocks,electrical,routing,antenna,placement`` on r20's database (the
pending list still held r13's rows in that worktree, so slack and electrical failed only on
"nothing fails under the pending row"; both rows are now removed)::

    setup/func/slow_1p08V_125C   +0.012208 ns  u_mac_lane.r_q[2]/Q to qq_low[22]/D
    hold/func/fast_1p32V_m40C    +0.003809 ns  sample_data[146]/Q to dl2_rdata[16]/SCD
    hold/func/typ_1p20V_25C      +0.024281 ns
    electrical                   46 of 47 items (the 47th is the stale row)
    routing, antenna, placement  pass; utilisation 50.78%, 63,735 cells
    clocks                       open: clk port skew 0.61225 ns at slow in func and mbist

Setup, hold, recovery and removal are met in every mode at every corner, and every pin meets
its Liberty limits. The other checks were not run again on r20.

What is left
------------
- The ``clk`` port skew: ``stat_fault_func`` is clocked 0.61 ns before the other port register
  at the slow corner. Why the tree separates them has not been read yet.
- The SRAM hold at slow after routing (-0.445 ns, macro clock pins 0.7 ns late) came with the
  ``buf_8`` tree; the ECO repaired it with delay cells. A macro clock branch of its own would
  take that area back.
