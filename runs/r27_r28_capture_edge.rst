r27 and r28: the repaired design's first whole sign-off run, and the sounding register's test clock
===================================================================================================

Run r27 is ``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean clone of commit 9f113bd with an
empty build folder, the flow that ``runs/r26_d08_repairs.rst`` describes with the power grid stage
of f9f9b58. It gave the repaired design its first whole sign-off run, which found two faults that
no earlier report had shown. Run r28 lays ``spirula`` out again with both mended.

r27
---

The flow repeated r26 stage for stage: global route -0.299 ns, detailed route -0.213 ns at slow,
the ECO setup pass +0.103 ns extracted. The ECO test pass needed three rounds of last fixes
(36 delay cells at single pins), and the hold pass ended with ``eco: 12 delay-line cells, as
synthesised``. The whole run ended::

    SIGNOFF FAIL spirula (not signed off): 26 passed; failed: crossings, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

(``lock`` had nothing to compare from the clone's folder; ``signoff lock`` passes in the working
tree.) Every check but those two passed: rtl 7 of 7, equiv 6 of 6, gatesim 22 of 22, drc 3 of 3,
lvs 28 of 28, IR 0.116%, power 34.13 mW, utilisation 50.77%, setup +0.103 ns and hold +0.019 ns
in func, mbist, bscan and shift at every corner.

Mode capture, setup and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``slack`` check failed in mode capture alone, at each corner, on the same ten endpoints::

    fail setup/capture/slow_1p08V_125C: -6.4292 ns (at least 0), sb_valid to u_core.sd_data_func[5]$_DFF_NN0_/SCE; 10 of 27599 endpoints miss
    fail recovery/capture/slow_1p08V_125C: -2.7239 ns (at least 0), rst_n to u_core.sd_data_func[4]$_DFF_NN0_/RESET_B; 10 of 6181 endpoints miss

The ten are the sounding transmitter's output register (``sd_data_func[7:0]``, ``sd_valid_func``
and ``tick``), the only flops on the falling edge. In test mode their clock is ``clk``, so they
capture at 20 ns of the 40 ns shift period, while mode capture lets ``sb_valid`` and ``rst_n``
change up to 20 ns after the rising edge (the locked limit for every port is half its clock's
period). Such an input cannot reach a falling-edge flop before its edge whatever the layout does::

    20.000   input external delay (sb_valid)
    26.402   u_core.u_test_ctrl.u_scan_en_delay.g_stage[5].u_cell/X
    29.609   u_core.sd_data_func[5]$_DFF_NN0_/SCE (through the scan-enable tree)
    23.183   data required time (clk' at 20 ns, 3.849 ns of tree, setup 0.407 ns)

With the scan enable falling that late the register would take its capture value at the last
shift edge. The stage reports had not shown it because the flow's capture report on the ECO
database was read only for hold in r26. Commit ded8145 gives the register a test clock
multiplexer of its own (``u_sd_launch_mux`` in ``rtl/clk_rst.sv``): in function it takes the
falling edge of ``sd_clk_div`` as before, through an inverter, and in test mode the rising edge of
``clk`` like every other scan flop. The bench passes on both levels (16 of 16 and 17 of 17 items)
and coverage on ``spirula``; the stitch of r28 reports ``scan: 8468 flops on clk (0 on the
falling edge)``.

Crossings of mode capture
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``crossings`` check failed 14 of 18. Freeing ``sb_valid`` and ``rst_n`` in capture made the
check search both there for the first time:

- ``rst_n`` reaches every flop past the synchronisers in test mode, which the reset scheme does
  not allow;
- ``sb_valid`` reaches the ``SCE`` pins of three clock gates on ``tck`` (the boundary-scan
  register's), with no entry;
- between the stages of the ``trig_ping``, MBIST run and STATUS clear synchronisers the scan
  multiplexer takes ``sb_valid``.

Commit 4eaa90c lists the first two for mode capture (scheme other, with the reason) and names the
scan enable under ``gated_by`` of those synchroniser entries; the stitch puts each first stage
right before its second, so both inputs of that multiplexer are the first stage's output. The
check alone with this configuration on r27's database passed 20 of 20 (34 s).

d09
---

The derivative's run beside r27 was stopped in its ECO hold pass once the capture miss was found,
since its RTL had the same register.

r28
---

Run r28 is ``make signoff-spirula SIGNOFF_ARGS="-j 6 --record"`` on a clean clone of commit
ded8145 with an empty build folder, brought to 4eaa90c (the crossing entries only, no stage
input) before its sign-off step. Figures from each stage's own reports, one corner a session:

==========================  ==========================  ==========================
figure                      r27 (9f113bd)               r28 (ded8145)
==========================  ==========================  ==========================
synthesised cells           53,024                      52,832 (41,747 without
                                                        ABC buffers)
chain flops, falling edge   8,468, 10                   8,468, 0
lockup latches              10                          14
clock tree, slow            setup +0.060, hold +0.074   setup -0.637, hold +0.045
global route, slow          setup -0.299 ns             setup -0.246 ns
detailed route, slow        setup -0.213, hold -0.426   setup +0.103, hold -0.557
detailed route, fast        hold -0.244 ns              hold -0.226 ns
ECO setup pass, extracted   setup +0.103 ns             setup +0.067 ns
ECO test pass, last fixes   36 delay cells              91 delay cells
capture on the test pass    setup -6.426 ns slow,       setup +0.103 ns slow (TDO;
database                    hold +0.025 slow, +0.019    clk +9.366), hold +0.026
                            fast                        slow, +0.005 fast
==========================  ==========================  ==========================

The capture figures of the test pass database come from ``flow/scripts/layout_timing.tcl`` with
the capture constraints, one corner a session; in r28 the ``clk`` group's worst setup in mode
capture is +9.366 ns and recovery +12.311 ns at slow, where r27 read -6.426 and -2.729 ns.

Whole sign-off run of r28
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-spirula`` ran the flow in 2 h 20 min (to 06:59 UTC) and the whole sign-off run in 34 minutes
(``-j 6``, drc 1,892 s and lvs 2,013 s the longest)::

    SIGNOFF FAIL spirula (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The pending row ``spirula:clocks`` was added after the run had read the list, so its verdict
reads FAIL; the run was not repeated with the row. Figures (``report.json``): setup +0.079 ns at
slow in func, mbist and bscan, +0.103 ns in shift and capture; hold +0.021 ns at fast; power
34.02 mW; IR 0.123%; utilisation 50.92%; 63,951 placed cells; LVS 226,103 instances, 61,092 nets;
mutants 30 of 30 and 19 of 20 in control (the survivor, ``median_bin.sv:250``, is equivalent, see
the verification document). ``runs/signoff.csv`` holds its figures (``--record``). A release run
(``--release``) started beside it was stopped once the clocks miss was seen.

Mode capture is met at every corner: setup +0.103 ns at slow (the TDO path; ``clk``'s own paths +9.37 ns, recovery +12.31 ns) and hold +0.021 ns at fast, +0.026 ns at slow. The crossings
check passes 20 of 20 with the entries of 4eaa90c.

The ``clocks`` check found one new miss, the skew of ``clk``'s port registers in the test modes at
slow::

    fail port_skew/shift/slow_1p08V_125C/clk: 1.2649 ns (at most 1.2), u_core.u_sb_rx.u_fifo.storage[3][11]$_DFF_P_/CLK at 4.427, mean 3.162; 1 of 16 port registers over
    fail port_skew/capture/slow_1p08V_125C/clk: 1.2802 ns (at most 1.2), u_core.u_sb_rx.u_fifo.storage[3][3]$_DFF_P_/CLK at 4.442, mean 3.162; 80 of 8468 port registers over

In mode capture every scan flop is a port register, since the scan enable comes from the
``sb_valid`` pin. The late ones are the sample FIFO's, clocked in test mode through the sample
domain's clock multiplexer, whose ``clk`` input the tree builder took as one more sink of
``clk``'s tree. The capture clock path of ``storage[3][3]`` at slow (mode capture, final
database, ``flow/scripts/layout_timing.tcl``)::

    0.313   u_pad_clk/p2c
    2.737   clkbuf_leaf_8_clk_i/X            a leaf of clk's tree
    3.287   u_core.u_clk_rst.u_sb_clk_mux.u_cell/X
    3.881   clkbuf_leaf_7_u_core.sb_clk_core/X
    4.107   _86315_/GCLK                     the FIFO's clock gate

So the sample domain's test clock carries the whole insertion delay of ``clk``'s tree, the
multiplexer and a tree of its own. r27, with the same structure, passed at 0.861 ns (shift) and
1.000 ns (capture, ``storage[1][17]`` at 4.153 ns) against the same 1.2 ns; r28's tree put the
FIFO's gated branches some 0.3 ns later. Taking the multiplexer's input from near the root of ``clk``'s tree, or
balancing the two branches in the test modes, would mend it; neither was tried in this run, and
the miss stands in ``signoff/pending`` as ``spirula:clocks``.

Own checks on r28's build, run by hand after the sign-off step because its FAIL verdict stopped
``make signoff-spirula`` before them (each spoiled input failing as it must):

- ``make scan-shift``: chains of 1,059, 1,058, 1,059, 1,058, 1,059, 1,058, 1,059, 1,058 flops and
  the 33-cell register, 0 mismatches: PASS.
- ``make reset-x``: 2,396 samples, 0 unknown: PASS (the spoiled copy: 102 unknown).
- ``make layout-checks``: utilisation 50.92% against 52%, current density 16.52% of the DC limit
  at most; IR map worst 1.366 mV on VDD and 1.472 mV on VSS.
- ``make bsdl``: PASS (33 cells, 9 instructions). ``make rounds``: 8 of 8 rounds at most in every
  run.
- ``make netlist-sims`` on ``final.v``: PASS, 20 runs, 7 spoiled ones failing; MBIST_RUN takes
  3,784 ``tck`` cycles, 43,594 ``clk`` cycles, with the run request on the falling edge of
  ``tck``.

CI (``.ci/run`` on a clean clone of f2e19b7, empty HOME) passed in 7 min 57 s.

d10, the derivative beside r28, stopped in its ECO setup pass::

    [WARNING EST-0026] Missing route to pin rebuffer25226/X in net net25225.
    Signal 11 received
    eco_setup: failed with status -11

``rebuffer25226`` is one of 77 buffers that the pass's setup repair had inserted; the crash came
in the first sizing round that followed it, at -0.852 ns extracted, whose move sequence began with
buffer removal (``UnbufferMove``). d08, the same flow on the RTL before ded8145, passed this step.
The cause is traced in ``runs/r29_d11_test_clock_tap.rst``. ``make rtl-compare`` on d10's routed netlist
(``route.odb`` written out as Verilog, the RTL of ded8145) passed 12 runs, 2,352,322 trace lines
with no difference, in 17 minutes with its spoiled netlist failing every run.

Not done: the derivative's layout and whole sign-off run on the repaired RTL, a mend of the clocks
miss, release 1.1, and the kit's extra DRC rules on r28's GDS.
