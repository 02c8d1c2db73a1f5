r29 and d11: the test clock tap, the ECO's buffer chains, and the repaired design signed off
============================================================================================

Both runs are ``make signoff SIGNOFF_ARGS="-j 6 --record"`` on one clean clone of commit 7a6c472
with an empty build folder (``/var/cache/spirula/rel13``), the two levels side by side.

Test clock tap (7a6c472)
------------------------

In r28 the sample FIFO's flops came 1.265 ns (shift) and 1.280 ns (capture) after ``clk``'s mean
arrival at slow, against 1.2 ns, because the tree builder hung the ``clk`` input of the sample
domain's test clock multiplexer on a leaf. The new step ``flow/scripts/test_clock_taps.tcl`` moves
that input to the ungated net of ``clk``'s tree that brings the multiplexer's registers nearest to
``clk``'s mean. The tree stage's log of r29::

    cts: u_core.u_clk_rst.u_sb_clk_mux.u_cell: 646 registers, 1.475 ns below u_core.u_clk_rst.u_sb_clk_mux.u_cell/A0; clk's mean 3.085 ns, so u_core.u_clk_rst.u_sb_clk_mux.u_cell/A1 needs 1.611 ns, had 2.585 on clknet_leaf_8_clk_i
    cts: u_core.u_clk_rst.u_sb_clk_mux.u_cell/A1 moved to clknet_2_1_0_clk_i_regs (driver at 1.561 ns, 513 um away)

and of d11: needed 2.139 ns, had 2.630 on ``clknet_leaf_5_clk_i``, moved to
``clknet_2_0_0_clk_i_regs`` (2.028 ns, 720 um away). At global route (placement estimate, mode
capture, slow) r29's 646 registers came at 2.68 to 3.39 ns against a mean of 3.13, and d11's at
3.15 to 3.78 against 3.56. The ECO test pass of r29 began at -0.522 ns of capture hold at slow,
where r28's began at -1.744 ns.

Buffer chains in the ECO (307c7b0)
----------------------------------

d11's ECO setup pass at 7a6c472 ended at -0.346 ns extracted after its two sizing rounds. The
worst path (``u_median_bin.across_clamped[1]`` to ``slot_across[56]``, read in a probe session on
the pass's database and slow parasitics) ran through 42 cells ``rebuffer25206`` to
``rebuffer25247`` of the pass's setup repair, each driving the next alone, within 46 x 45 um:
5.5 ns of the path. The placement estimate read that path at +0.04 ns, which is why the repair
left it. The same chain is the one on whose net d10 crashed (``rebuffer25226``). Commit 307c7b0
takes out any chain of four or more such cells after the repair (``flow/scripts/buffer_chains.tcl``)
and keeps buffer removal out of the sizing rounds. d11 was stopped and restarted from its ECO
setup pass at 307c7b0 in the same clone::

    eco: chain of 42 buffers from rebuffer25247 to rebuffer25206
    eco: 1 chains of at least 4 buffers, 42 buffers removed
    eco: setup WNS -0.234 ns extracted
    eco: sizing round 1, setup WNS 0.013 ns extracted

r29's ECO setup database has no chain of four or more (two chains of two cells, both already
in its routed database), so the step removes nothing there and r29's flow at 7a6c472 is the flow
of 307c7b0 for ``spirula``; r29's stages were not run again at 307c7b0.

The clone was brought to ca9ce7a (row ``spirula:clocks`` taken out of ``signoff/pending``) before
either sign-off step began.

Results
-------

==========================  ==========================  ==========================
figure                      r29 (``spirula``)            d11 (``spirula_two_lane``)
==========================  ==========================  ==========================
global route, slow          setup -0.140 ns             setup -0.513 ns
detailed route, slow        setup +0.044 ns             setup -0.310 ns
ECO setup pass, extracted   setup +0.103 ns             +0.013 ns (sizing round 1)
whole sign-off run          ``SIGNOFF PASS spirula:     ``SIGNOFF PASS
                            29 passed``                 spirula_two_lane: 29 passed``
setup, slow                 +0.024 ns (func)            +0.013 ns
hold, fast                  +0.021 ns                   +0.021 ns
clk port skew, slow         0.515 ns shift, 0.829 ns    0.672 ns shift, 1.123 ns
                            capture (1.2 allowed)       capture (``cell_data[139]``)
power                       34.11 mW                    48.85 mW
IR drop                     0.125% (1.495 mV)           0.183% (2.194 mV)
utilisation                 50.89%                      51.60%
cells                       52,870 synthesised          66,512 synthesised
                            (41,722 logic), 63,869      (52,371 logic), 78,025
                            placed                      placed
coverage                    97.85% lines, 94.48%        97.85% lines, 94.48%
                            branches                    branches
==========================  ==========================  ==========================

d11's whole run passed ``rtl`` (the RTL comparison that had failed inside the whole runs d06 and
d07), so its ``tool:`` row is taken out of ``signoff/pending``.

``signoff run signoff/spirula.toml --release -j 4`` on r29's build, started after the whole run
had written ``runs/signoff.csv``: ``SIGNOFF PASS spirula: 30 passed`` (record 19 of 19).

Own checks (``make signoff`` runs them after each level's sign-off step), each spoiled input
failing as it must:

- ``spirula``: scan shift PASS (8 chains of 1,058 and 1,059, 14 lockup latches, none on the
  falling edge); reset-x 0 unknown of 2,396; utilisation 50.89%; current density 15.84% of the
  DC limit; IR map 1.361 mV (VDD) and 1.495 mV (VSS); BSDL PASS; round check 8 of 8;
  netlist runs PASS, 20 runs, 7 spoiled, MBIST_RUN 3,784 ``tck`` = 43,594 ``clk`` cycles,
  ``tdo`` 4.416 ns (slow) and 1.934 ns (fast).
- ``spirula_two_lane``: scan shift PASS (14 lockup latches); reset-x 0 unknown of 2,396;
  utilisation 51.60%; current density 37.00%; IR map 2.194 and 2.182 mV; BSDL PASS; round check
  4 of 4; netlist runs PASS, 20 runs, 7 spoiled, MBIST_RUN 3,784 ``tck``.

Not run: the kit's extra DRC rules on either GDS.
