r21 and r22: the clk port registers, sign-off's drc, and the whole sign-off run
==============================================================================

After r20 (``runs/r19_area_closure.rst``) one sign-off item was open, the port skew of ``clk``
in modes func and mbist at the slow corner, and sign-off's drc had not been run on the layout
of r19 or r20. r21 is r20's build with the ECO's last stage taken again at commit d53a3a3. r22
is the whole ``make signoff`` from a clean clone with an empty build folder.

Sign-off's drc on r20's GDS
---------------------------

``signoff run signoff/spirula.toml -j 6 --only drc`` on copies of r20's final database and GDS,
in a worktree of 27e77c0, with the kit's extra rules (the configuration's default then), 6,679 s
(1 h 51 min)::

    FAIL  drc          3 of 4 items passed, 6679 s
            fail pending/*: nothing fails under the pending row spirula:drc: remove the row
            note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O
            cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The only failing item is the stale pending row. The report files of the kit's decks hold no
marker in the front-end, wells, density and six extra-rule runs; the back-end run holds the 876
Pad.fR markers that sign-off notes and does not count. The fingered pad straps, the grid's top
metal and via arrays, the fill and the density windows that r12 broke are all clean.

The 9,728 ``metal1_pin_Offgrid`` markers that the kit's own ``run_drc.py`` reported on r16's GDS
are traced: each lies on a Metal1 pin shape (VDD!, 0.6 x 0.6 um) of the kit's SRAM leaf cell
``RM_IHPSG13_1P_BLDRV`` (for example (2692.021, 1959.8; 2692.621, 1960.4) in ``u_dl1``), drawn on
a 1 nm grid inside the kit's own layout. Nothing of ours is off the grid; sign-off takes the SRAMs
as the kit's black boxes and does not count markers inside them.

From r22 on the configuration leaves the extra rules out (``[decks] extra_rules = false``), as a
release run does above 10,000 cells; the run above is their last result.

r21: delay cells ahead of an early port register
-------------------------------------------------

Sign-off's clocks check holds the clock pin of each register on a port path within 0.5 ns of its
clock's mean arrival (the bar with macros). On r20 it read::

    port_skew/func/slow_1p08V_125C/clk: 0.61225 ns (at most 0.5),
      u_core.stat_fault_func$_DFFE_PN0P_/CLK at 2.522, mean 3.134; 1 of 2 port registers over

The cause is in the tree. ``clk`` reaches its ungated registers through a branch of its own
(``clkbuf_regs_0_clk``, then 13 levels of ``buf_8`` and a ``buf_4`` leaf), and its gated
registers through a clock gate and a second tree below each gate. In the flow's timing of r20's
database at the slow corner, ``stat_fault_func`` (ungated) is clocked at 2.40 to 2.65 ns, and a
gated register that it feeds (``backend_block_desc[169]``) at 3.69 ns; the mean over all ``clk``
registers is 3.24 ns (flow, with its 5% late derate) or 3.134 ns (sign-off). The two port
registers, ``trig_done_func`` and ``stat_fault_func``, are both ungated and come early;
``stat_fault_func`` by more than the bar. Both drive their pads on a four-cycle multicycle path
with over 6 ns of setup slack, so a later clock costs them nothing.

The ECO's last stage (``flow/scripts/eco_last.tcl``, commit d53a3a3) now finds, for each clock
in ``FIX_PORT_CLOCKS``, the register that launches the worst path to each output port, and gives
each whose clock pin comes more than ``FIX_PORT_SKEW`` (0.4 ns) before the mean a delay cell
ahead of its clock pin, the largest of ``FIX_PORT_CELLS`` that keeps it within the window above
the mean. The register's data pins are then held to the hold pass's margin (0.02 ns), and those
short of it join the stage's hold fixes. A first trial with a window of 0.25 ns also took
``trig_done_func`` (0.37 ns early in the flow, 0.40 at sign-off, within its bar) and left its
scan input 0.53 ns short of hold at the slow corner, more than one delay cell mends, so the window
was set to 0.4. On r20's database (stages up to ``eco_test`` kept by their hashes)::

    eco: port register u_core.stat_fault_func$_DFFE_PN0P_/CLK of clk, clock at 2.648 ns, mean 3.239
    eco: port register u_core.trig_done_func$_DFFE_PN0P_/CLK of clk, clock at 2.868 ns, mean 3.239
    eco: u_core.stat_fault_func$_DFFE_PN0P_/CLK behind eco_last_port_020047 (sg13g2_dlygate4sd3_1): clock at 3.249 ns
    eco: u_core.stat_fault_func$_DFFE_PN0P_/D at 0.009 ns of hold
    eco: last fixes: 2 hold endpoints, 7 macro inputs over their slew, 1 macro outputs over their capacitance
    eco_last: 53 nets routed again
    eco_last: 0 violations after routing

The flow's own timing, one corner a session: setup +0.012 ns at slow (``clk``), hold +0.025 /
+0.024 / +0.003 ns at slow / typical / fast, 63,737 cells, 50.8%.

Sign-off on r21's database, in two runs (``--only clocks,slack,electrical``, ``-j 4``; and every
other check but mutants, drc and lvs, ``-j 5``), with the pending list of 27e77c0:

- clocks, slack and electrical: every item passes; the only failures are the three pending rows
  under which nothing fails any more. Port skew of ``clk`` at slow: 0.40254 ns (``trig_done_func``
  at 2.732, mean 3.134), at typical 0.235, at fast 0.136. Setup +0.012203 ns, hold +0.002989 ns
  (fast).
- lock, design, bench, coverage, size, gatesim, equiv, rtl, structure, crossings, placement,
  macros, grid, routing, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions
  and goals: 23 passed. Power 34.077 mW; IR drop 1.417 mV on VDD and 1.444 mV on VSS (0.12%).
- Own: ``tests/layout/current_density.py`` on that run's IR reports, worst 17.42% of the DC limit
  (Metal1 of VSS), pass.

The pending rows ``spirula:clocks`` and ``spirula:drc`` were then removed (commit b5f7265).

r22: the whole sign-off run from a clean checkout
-------------------------------------------------

A clean clone of commit d53a3a3 with ``build/`` a link to an empty folder, then::

    make signoff SIGNOFF_ARGS="-j 10 --record"

The flow ran from synthesis to the hand-off views in 2 h 2 min (synthesis to the clock tree 7
minutes, global route 9, detailed route 27, the three ECO passes 65, the GDS 10), at 4 threads to
placement and 8 from the clock tree on. Before the sign-off step the clone was brought to 306f24a (the pending
list without the rows ``spirula:clocks`` and ``spirula:drc``, the IR map script, and the PNG
writer that the congestion map and the IR map share); no stage input before the congestion map
changed, and the map came out byte for byte as before. ``eco_setup`` and ``eco_test`` printed the
same lines as r19's, and ``final.odb`` and ``final.v`` are byte for byte r21's, so the flow
repeats exactly at its pinned thread counts.

The sign-off run (``-j 10``, 32 minutes, lvs the longest at 1,822 s and drc at 1,767 s)::

    SIGNOFF PASS spirula: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============== ==========================================================================
check           r22
=============== ==========================================================================
lock, design    pass
bench           13 of 13 items; bench_lane_cycles 1,024 (goal at most 1,024)
coverage        97.85% of lines (1,911 of 1,953), 94.45% of branches (732 of 775)
mutants         30 of 30, 20 of 20 in control (2 others proved equivalent in each)
gatesim         16 of 16 items
size            41,784 cells without buffers and ties (at most 96,000); 52,766 synthesised
equiv, rtl      pass (equiv compared with the scan enables held low)
structure       7 of 7, crossings 18 of 18
placement       utilisation 50.78%
macros, grid    19 of 19, 11 of 11
routing         6 of 6: no router violation, open or short; nothing above TopMetal1
antenna         pass
power           34.08 mW at typ_1p20V_25C over the sustained window of the workload
ir              0.118% on VDD (1.42 mV at (1326.68, 1507.77)), 0.120% on VSS (1.44 mV at
                (1464.44, 1837.38)), against 1.6%
drc             3 of 3: the kit's 591 KLayout rules and density, no counted marker (876 Pad.fR
                markers of the kit's bond pad against its I/O cell noted and not counted);
                the extra rules left out, as at a release
lvs             28 of 28: 226,261 instances, 60,882 nets and 42 ports compared; 0 opens, 0 shorts
corners         21 of 21; parasitics 3 of 3
slack           99 of 99 (five modes, three corners)
clocks          52 of 52: clock slew 93 ps at typical (150 allowed); clk port skew 0.403 ns at slow
electrical      46 of 46
sdc             49 of 49; constrained 40 of 40; exceptions 3 of 3
goals           2 of 2: bench_lane_cycles 1,024, die_area_um2 8,198,763 (at most 8,200,000)
=============== ==========================================================================

Worst paths, mode func, as sign-off gives them (``build/signoff/spirula/timing/func/``):

- setup at slow_1p08V_125C (maximum RC), +0.0122 ns: ``g_lane[0].u_mac_lane.r_q[2]`` to
  ``qq_low[22]``, the lane's complex multiply. Launch clock at 3.546 ns, 6.79 ns of logic
  (``fanout15176`` buf_2 into 31 gates, xnor2 and nand2 in the main), arrival 10.702 ns; capture
  clock at 11.259 ns, less 0.26 ns of uncertainty, plus 0.084 ns of reconvergence credit, less
  0.369 ns of setup time, required 10.714 ns.
- hold at fast_1p32V_m40C (minimum RC), +0.0030 ns: the scan link ``sample_data[146]/Q`` to
  ``dl2_rdata[16]/SCD``. The launching register sits behind a clock gate (clock at 1.322 ns) and
  the capturing one on the ungated branch (1.499 ns), the same split that made the port skew;
  0.128 ns of clock-to-output against 0.05 ns of uncertainty and 0.092 ns of hold time.
- recovery at slow +2.487 ns (``rst_n`` into ``u_clk_sync.u_stage1``); TDO at slow, maximum RC,
  +0.103 ns (``tdo_o`` to ``tdo``).

``runs/signoff.csv`` holds the run's 17 figures (``--record``).

The release run, ``signoff run signoff/spirula.toml --release -j 4 --out ...`` on the same build,
started a minute after the main run and beside it, ended after 38 minutes (drc 2,295 s)::

    SIGNOFF PASS spirula: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` check compared 19 of 19 figures with the ``runs/signoff.csv`` that the main run
had written. The pending list then held one row, ``workload_256_taps``, a key of the project's
own that sign-off does not match to a check.

Own checks, run by the same ``make signoff`` after the sign-off run:

- ``make scan-shift``: chain lengths 1,059, 1,058, 1,059, 1,058, 1,059, 1,058, 1,059, 1,058 and
  the 33-cell BSR, 0 mismatches: PASS; the copies with a broken link and with a wrong length fail.
- ``make reset-x``: 2,396 samples, 0 unknown: PASS; the copy without the ``sd_valid`` reset
  fails (102 unknown).
- ``make layout-checks``: utilisation 50.78% against 52%, pass (the copy set to 55% fails);
  current density 17.42% of the DC limit at most, pass (the copy with every current scaled by
  five fails at 87.11%); the IR map of both rails (``doc/images/spirula_ir_r22.png``).
- ``make bsdl``: the BSDL from the RTL (33 cells, 9 instructions), SAMPLE/PRELOAD and EXTEST
  through the TAP: PASS; both copies with swapped cells fail.
- ``make netlist-sims`` (``tests/netlist/netlist_sim.py build/flow/final.v``, the bench's MBIST
  and TAP cases and our own runs at zero delay, our own runs with SDF written from r22's database
  and its per-corner SPEFs, about 17 minutes)::

      netlist sims: sdf_slow_tap: pass in 35 s
      netlist sims: sdf_slow_mbist: pass in 78 s
      netlist sims: sdf_slow_mbist_fault: pass in 78 s
      netlist sims: sdf_fast_tap: pass in 31 s
      netlist sims: sdf_fast_mbist: pass in 77 s
      netlist sims: sdf_fast_mbist_fault: pass in 73 s
      netlist sims: sdf_slow_mbist_fast_clock: fail (spoiled, must fail) in 78 s
      netlist sims: own_mbist_time: mbist_tck 3784, mbist_us 378.40, mbist_clk 43594
      netlist sims: sdf_slow_tap: tdo_ns 4.416; sdf_fast_tap: tdo_ns 1.934
      netlist sims: PASS, 20 runs, 7 of them spoiled and failing as they must

  Memory BIST passes on every macro at 115.2 MHz with slow and with fast delays, the planted
  fault is read back through the TAP at both corners, and MBIST_RUN takes 3,784 ``tck`` cycles
  (43,594 ``clk`` cycles) at the pins, as on r13 and r19.

``make signoff`` took 2 h 46 min in all (19:45 to 22:31 on this machine, shared with the release
run and, for its first hour, with r21's ECO and sign-off runs and r20's drc) and exited 0.

The kit's extra rules, which the configuration leaves out from r22 on, were then run on r22's GDS
(byte for byte ``build/flow/final.gds`` of the clean build) with ``signoff run --only drc -j 7``
in the worktree of 27e77c0 used for r20, whose configuration still runs them: no marker in the
front-end, wells, density and six extra-rule runs, the back end's 876 Pad.fR markers noted and not
counted, 4,700 s; the only failing item was that checkout's stale ``spirula:drc`` pending row.
