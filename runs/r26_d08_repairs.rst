r26 and d08: the repairs of MBIST start, boundary-scan reset, A_BIST_EN at rst_n and the test-mode timing
=========================================================================================================

Runs r26 (``spirula``) and d08 (``spirula_two_lane``) lay out both parts again from an empty
build folder on this machine, with the RTL, constraints and flow of commit f0b767d. This record
gives the repairs, the layout attempts that led to f0b767d, and the results.

Repairs
-------

Three design faults were mended in the RTL of both parts (commit 4546862), each with a bench run
that fails on the RTL before the mend (commit ab4e6d0) and passes after it, on both levels:

==================  =================================================  ==================================
bench run           failing lines on ab4e6d0                           mend
==================  =================================================  ==================================
``mbist_tck_stop``  ``MBIST not done within the limit``, ``MBIST       ``tap_ctrl``: the run request is
                    pass flag 0``, every macro not done; ``STATUS      set on the falling edge of
                    00001020`` (BIST_ABORT)                            ``tck`` in Run-Test/Idle
``bsr_tap_reset``   ``EXTEST after a reset by tms: sd_clk 1 sd_valid   ``bsr``: both stages clear in
                    1 sd_data ff trig_done 1 stat_fault 1 ...`` (65    Test-Logic-Reset
                    of 65 samples wrong)
``mbist_reset``     the SRAM model's ``access next to an A_BIST_EN     ``mbist_collar``: ``A_BIST_EN``
                    change``, one at each of eight reset points (dl0,  from a register without an
                    dl1, dl3, echo0, echo1, echo2, hist0, hist1)       asynchronous reset
==================  =================================================  ==================================

(The SRAM model's access rule is now an ``$error``: on ab4e6d0 the committed model printed the
line eight times and the run still passed.)

Mode capture now leaves ``sb_valid`` (the scan enable) and ``rst_n`` (the test-mode reset) free
and times them against ``clk`` like the scan inputs: at most 20 ns after the ``clk`` pin's edge,
and from the edge itself (``-min 0``, which the locked port limits require). Both reach thousands
of flops whose clock comes up to about 4 ns after the pin through the clock tree and the test
clock multiplexers, so each passes a delay line of six ``sg13g2_dlygate4sd3_1`` cells in the RTL
(``rtl/cells/delay_line.sv``): the scan enable after its AND with ``test_mode``, and ``rst_n``
on its way to the reset bypass and, in test mode only, to the three reset synchronisers.

CI now runs the coverage check on both levels (``make test``), and runs the two levels' steps side
by side.

Layout attempts
---------------

Each attempt ran both parts from synthesis or placement; each stop was found in the flow's own
reports and mended at its cause before the next.

- 4546862: the timing-driven placement removed the reset delay line (6 of 12 delay cells left in
  ``place.odb``), and the scan stitch's repair resized the scan enable's last delay cell to
  ``buf_2``. The ECO's final count of delay cells against the synthesised netlist stopped
  ``spirula`` (``eco: 5 delay-line cells in the database, 12 in the synthesised netlist``). Held
  as dont_touch from the floorplan, the cells stopped placement instead (RSZ-3006: the resizer
  cannot buffer a net with a dont_touch load). The derivative's ECO setup pass crashed in
  ``repair_timing``'s buffer removal (signal 11 in ``UnbufferMove`` after "Missing route to pin"
  warnings). In mode capture the ECO test pass read hold of -2.539 ns at slow at the reset
  synchronisers' ``RESET_B``, which took ``rst_n`` straight from the pad.
- c6fe2f8: the delay cells and the nets they load are dont_touch; the synchronisers took ``rst_n``
  through the delay line; the ECO's setup repair runs without buffer removal. The clock tree
  stage then read -1.38 ns at slow in the path-delay group: in function the delay line put
  ``rst_n``'s release past its one-period bound at the synchronisers.
- a2678c6: the synchronisers take the delay line only in test mode, through a multiplexer. At
  placement ``rst_n``'s bound still read -1.0 ns, at an internal endpoint: the delay line's end
  at a gate whose other input ``test_mode`` holds off in function. Global route then stopped in
  antenna repair (ODB-0373: a diode cannot join a dont_touch net).
- 6393080: ``rst_n``'s bound names the synchroniser stages, and antenna repair frees the delay
  lines' held nets for its diodes. The ECO test pass left one scan link at -0.349 ns in mode
  capture (RSZ-0064, ``u_core.u_collar_dl2.addr_at_macro[4]$_DFF_PN0_/SCD``).
- f0b767d: the test pass puts a delay cell at each hold endpoint that ``repair_timing`` leaves,
  judged again after each reroute (``flow/scripts/eco_test.tcl``). This is the run below.

Layout of f0b767d (runs r26 and d08)
------------------------------------

Both parts from an empty build folder, side by side at the pinned thread counts (4 to placement,
8 from the clock tree), ``make -C flow all handoff``. Synthesis is of the RTL of a2678c6 (its
netlist's stamp reads ``c6fe2f8+changes``, the working tree before that commit); the flow scripts
are those of 349092f. Figures from each stage's own reports, one corner a session:

==========================  ==========================  ==========================
figure                      r26 (``spirula``)           d08 (``spirula_two_lane``)
==========================  ==========================  ==========================
synthesised cells           52,986 (41,930 without      66,446 (52,357 without
                            ABC buffers)                ABC buffers)
flops, clock gates          8,719, 234                  9,445, 230
placement, func (ideal)     setup +0.113 ns             setup -0.372 ns
clock tree, slow            setup +0.060, hold +0.074   setup -0.041, hold +0.081
clock tree, fast            hold +0.039 ns              hold +0.020 ns
global route, slow          setup -0.299 ns             setup -0.210 ns
detailed route, slow        setup -0.213, hold -0.426   setup +0.017, hold -0.511
detailed route, fast        hold -0.244 ns              hold -0.376 ns
ECO setup pass, extracted   setup +0.103 ns, 0 router   setup +0.070 ns, 0 router
                            violations                  violations
capture hold, test pass     -1.233 ns slow, -0.787      -1.392 ns slow, -0.797
                            fast; 290 endpoints         fast; 380 endpoints
==========================  ==========================  ==========================

In mode capture the hold misses that the test pass meets are scan links (``SCD`` pins), worst
into the sample FIFO, whose clock comes through the sample domain's test clock multiplexer: the
delay lines cleared every scan-enable and reset endpoint that the first attempt showed (the
synchronisers' ``RESET_B`` at -2.539 ns and the FIFO's at -1.497 ns before them). In r26
``repair_timing`` left one link at -0.349 ns (RSZ-0064), which the pass's last fixes take up; in
d08 it met every endpoint (+0.021 ns).

The MBIST length was measured on r26's routed netlist before its ECO (``route.odb`` written out as
Verilog; ``tests/netlist/netlist_sim.py --only own_mbist_time``, zero delay): 3,784 ``tck``
cycles, 43,594 ``clk`` cycles, as on r13 and r22, now with the run request on the falling edge of
``tck``.

CI (``.ci/run`` on a clean clone of f9f9b58, empty HOME) passed in 12 min 31 s: bench with
coverage on both levels (97.855% of lines, 94.48% of branches), mutants 30 of 30 and 20 of 20
(``spirula``), 29 of 30 and 20 of 20 (``spirula_two_lane``, the equivalent ``pc_sched.sv:187``),
the early checks, the floorplan and scan checks. On 349092f it had failed on the placed design's
24 open supply pins of the delay cells, mended in f9f9b58.

Own checks run so far on the repaired design (working tree of f9f9b58, each with its spoiled
inputs failing as they must):

- Scan shift through every chain and the boundary-scan register on each part's stitched netlist
  (``tests/scan/scan_shift.py``): pass; chains of 1,058 to 1,059 flops (``spirula``) and 1,149 to
  1,150 (``spirula_two_lane``), 0 mismatches.
- Four-state reset (``make reset-x``): pass on both, 0 unknown of 2,396 samples (the spoiled copy:
  102 unknown).

State when this record was written (02:11 UTC): both parts in the ECO test pass. In r26 the
pass's first round of last fixes put delay cells at the 26 endpoints below the margin and routed
183 nets again with 0 violations; its second round found 3 endpoints at -0.000 to +0.019 ns. The
ECO hold pass, GDS, hand-off views, whole sign-off runs, netlist runs and layout checks of both
parts had not run.
