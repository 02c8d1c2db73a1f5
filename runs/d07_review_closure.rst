d07 and r25: macro outputs judged after the last reroute, and the review of d05 and d06
=====================================================================================

Runs d07 (the derivative) and r25 (release 1.0) take the routed databases of d06 and r24, which
were built from an empty build folder at commit e59d3c3, and run the ECO's hold pass and last
fixes again with the changed ``flow/scripts/eco_last.tcl`` (commit f5f1c77), then the GDS,
the hand-off views and a whole sign-off run of each level. Every stage before the ECO's hold
pass was kept by its content hash. This record also answers the review of d05 and d06.

Macro output capacitance
------------------------

d06's sign-off failed ``electrical`` on one pin in every mode::

    capacitance/func/slow_1p08V_125C   fail  1 pins over; worst u_core.u_dl2.u_macro/A_DOUT[2] 67.02 fF (at most 64)

The flow's parasitics are not the cause. The slow SPEF of d06's final database and sign-off's own
extraction hold the same capacitance on each of their 74,616 nets (largest difference 0), and the
worst ten pins of each kind agree to the last printed digit at the slow corner:

============  ============================  ==============  ==============
kind          worst pin                     flow            sign-off
============  ============================  ==============  ==============
capacitance   ``scan_tree_3_1/X``           828.217 fF      828.217 fF
slew          ``tree_74_1_53/A``            1,871.622 ps    1,871.622 ps
fanout        ``scan_tree_0_309/X``         8               8
============  ============================  ==============  ==============

(Ten pins of each kind were compared, antenna diodes left out of fanout and pad pins out of slew,
with the flow's and sign-off's SPEF read in turn on d06's database in one OpenROAD session each.)
On ``A_DOUT[2]`` itself the flow's ``final_slow_electrical.rpt`` already read 0.07 pF against
0.06. The miss came from the order of the last fixes: ``eco_last.tcl`` judged the macro pins on
the extraction before its own fixes, and its reroute then moved the route of ``A_DOUT[2]``, whose
loads (the read register ``dl2_rdata[2]`` and an antenna diode) stand about 250 um from the pin
at (922, 1665) um, from under 64 fF to 67.02 fF. The 64-bit SRAMs spread their outputs along the
784 um width of the macro, and the placer puts some read registers 200 to 290 um from their pin. Nine
outputs of d06 and four of r24 were above 57 fF at slow:

=====  =====================================  =========  ==================
level  macro output                           load (fF)  farthest load (um)
=====  =====================================  =========  ==================
d06    ``u_core.u_dl2.u_macro/A_DOUT[2]``     67.01      287
d06    ``u_core.u_dl0.u_macro/A_DOUT[9]``     64.56      245
d06    ``u_core.u_echo3.u_macro/A_DOUT[30]``  63.69      290
d06    ``u_core.u_echo1.u_macro/A_DOUT[53]``  62.43      257
d06    ``u_core.u_dl0.u_macro/A_DOUT[8]``     60.76      232
d06    ``u_core.u_echo3.u_macro/A_DOUT[27]``  59.84      287
d06    ``u_core.u_dl0.u_macro/A_DOUT[17]``    59.70      213
d06    ``u_core.u_dl2.u_macro/A_DOUT[14]``    58.58      286
d06    ``u_core.u_echo3.u_macro/A_DOUT[28]``  57.14      291
r24    ``u_core.u_echo1.u_macro/A_DOUT[45]``  62.72      236
r24    ``u_core.u_echo3.u_macro/A_DOUT[28]``  61.50      275
r24    ``u_core.u_echo3.u_macro/A_DOUT[35]``  60.42      289
r24    ``u_core.u_dl1.u_macro/A_DOUT[42]``    60.11      253
=====  =====================================  =========  ==================

(Load by ``report_net`` on the final database with the slow SPEF; farthest load as the Manhattan
distance from the pin.)

The ECO now judges every macro output on the slow corner's load against its Liberty limit less
``ECO_CAP_MARGIN`` (12%), and puts a ``sg13g2_buf_4`` beside each such pin, which then drives the
old loads. After each reroute the final extraction is judged again against the limit itself, up
to ``FIX_LAST_ROUNDS`` (3) reroutes. OpenSTA's ``report_check_types`` reads a little less than
sign-off on some of these pins (``u_dl0``'s ``A_DOUT[9]`` at 64.81 fF by the net's capacitance,
not flagged by either check), so the flow's own sum of pin and wire capacitance is used.

The ECO lines of d07 and r25::

    d07  eco: round 1, macro output u_core.u_dl0.u_macro/A_DOUT[30] at 74.87 fF (limit 64.00 fF)
    d07  eco: round 1, macro output u_core.u_dl2.u_macro/A_DOUT[2] at 64.75 fF (limit 64.00 fF)
    d07  eco: last fixes, round 1: 0 hold endpoints, 5 macro inputs over their slew, 12 macro outputs over their capacitance less 12%
    d07  eco: round 2, u_core.u_dl2.u_macro/A_BIST_ADDR[0] at 0.009 ns of hold
    d07  eco: last fixes, round 3: 0 hold endpoints, 0 macro inputs over their slew, 0 macro outputs over their capacitance
    r25  eco: round 1, macro output u_core.u_dl1.u_macro/A_DOUT[45] at 75.19 fF (limit 64.00 fF)
    r25  eco: last fixes, round 1: 2 hold endpoints, 7 macro inputs over their slew, 6 macro outputs over their capacitance less 12%
    r25  eco: last fixes, round 2: 7 hold endpoints, 0 macro inputs over their slew, 0 macro outputs over their capacitance
    r25  eco: last fixes, round 3: 1 hold endpoints, 0 macro inputs over their slew, 0 macro outputs over their capacitance
    r25  eco: last fixes, round 4: 0 hold endpoints, 0 macro inputs over their slew, 0 macro outputs over their capacitance

Round 1 buffered 12 outputs in d07 and 6 in r25. The first d07 and r25 runs of this stage judged
only the macro pins after the reroute. In them, a slew buffer beside ``u_dl2`` left
``dl2_bist_addr[0]`` at 0.009 ns of hold at the fast corner, where d06 had +0.021 ns. The hold pass
repairs to ``ECO_HOLD_MARGIN`` (0.02 ns), but each reroute of the last fixes moves some short
paths again. Both runs were stopped before their GDS. Since then every round after the first
also takes the endpoints, macro pins among them, that are short of that margin. d07 needed one
such delay cell and r25 eight (seven scan links and one SRAM data input in round 2, and one scan
link in round 3). The last fixes added, in cells:

=====  =======================  =====================  =========================  ================
run    buffers at macro         buffers at macro       delay cells for hold       delay cells at
       outputs                  inputs (slew)                                     port registers
=====  =======================  =====================  =========================  ================
d07    12                       5                      1                          0
r25    6                        7                      10                         1
=====  =======================  =====================  =========================  ================

Sign-off's timing, worst over the five modes at each corner (setup / hold in ns, from each
run's ``report.json``):

======  ===============  ===============  ===============  ===============
corner  d06              d07              r24              r25
======  ===============  ===============  ===============  ===============
slow    +0.022 / +0.022  +0.025 / +0.023  +0.012 / +0.025  +0.012 / +0.059
typ     +1.844 / +0.024  +1.844 / +0.021  +1.844 / +0.024  +1.844 / +0.039
fast    +2.463 / +0.021  +2.463 / +0.021  +2.412 / +0.003  +2.412 / +0.022
======  ===============  ===============  ===============  ===============

d07 keeps d06's margins (setup +0.025 ns against +0.022, hold +0.021 ns as before), and r25
raises release 1.0's hold at fast from +0.003 to +0.022 ns.

The worst setup path is as in d06: into lane 1's ``qq_high[20]`` before the ECO, -0.234 ns in
``eco_setup``, which that pass mended. It runs through the lane's complex multiply, from
``r_q[14]`` through a three-buffer fanout tree (about 1.1 ns) and 24 cell levels of the partial
product adders. The ECO's setup and scan passes were kept from d06 and r24 by their hashes.

Release 1.0's worst macro output at slow with maximum RC was ``u_echo1``'s ``A_DOUT[45]`` at
62.72 fF in r24 (64 allowed), the same check's figure by ``runs/d07/macro_outputs.tcl``. After the
ECO the worst outputs, read the same way on the final databases, are ``u_echo1``'s ``A_DOUT[46]``
at 55.31 fF in r25 and ``u_echo3``'s ``A_DOUT[31]`` at 55.27 fF in d07, each below the 57.14 fF
at which the ECO buffers.

RTL comparison
--------------

d06's ``rtl`` check failed after 3,482 s with 744 of 10,104 registers and 596 of 2,730 macro
inputs reported as differing, and a note that 1,377 RTL registers had no partner. Nothing in the
design had changed since d05, which passed:

- Synthesis repeats exactly. A second synthesis of the derivative from the same commit, in its
  own build folder, gave a ``synth.v`` equal byte for byte to d06's (SHA-256 33426c42...).
  d05's netlist is not on this machine, which was replaced between the two runs, so it was not
  compared directly; it came from the same RTL, defines and synthesis script.
- ``signoff run signoff/spirula_two_lane.toml --only rtl`` on d06's own database, alone on an
  idle machine, passed every real item twice (659 s and 643 s), with the one undecided point that
  release 1.0 also shows::

      note: not a full proof: 1 of 32802 compare points rest on 20000 random cycles (u_core.g_lane[0].u_mac_lane.round_high[10])

  The only failing item was the stale pending row. The ABC problem files of the failing and the
  passing runs are the same size (``abc.aig`` 37,173 bytes).

We first took d06's failure for a time-out under load, since that run shared the machine with
release 1.0's flow and a hand-off run and its check took five times as long, and raised the
derivative's ``patience`` from 4 to 8. d07's whole run, beside r25's, then failed the check with
exactly d06's counts (744 registers, 596 macro inputs, 1,377 RTL registers without a partner,
3,570 s). While d07's run was still going, ``signoff run --only rtl`` on d07's own database
passed every item at ``-j 6`` (600 s) and at ``-j 4`` (613 s), side by side on the loaded machine.

So neither the netlist, the load nor the job count decides it: the same command and
configuration prove the netlist equal to the RTL when the check runs alone and report 744
differences when it runs in the whole run, on both databases. The RTL comparison of release 1.0
passes in its whole runs. The row ``spirula_two_lane:rtl`` is back in ``signoff/pending`` as a
``tool:`` row with these figures; no own check of the RTL against the routed netlist stands in
for it yet. ``patience`` stays at 8, which did not change the result.

Scan hold in mode shift
-----------------------

The worst scan links that the ECO met were chain heads. In d06's ``eco_test`` pass, at slow in
mode shift, seven of the eight chains began 0.84 to 1.53 ns short of hold, each at a sample FIFO
register fed from its ``sb_data`` pad. The path from d07's ``eco_setup`` database at slow, shift
constraints, one corner in the session::

    0.000  input external delay (sb_data[6], -min 0.0 against clk)
    0.450  u_pad_sb_data_6/p2c
    2.238  u_core.u_sb_rx.u_fifo.storage[1][13]/SCD   (through three hold cells from the tree stage)

    0.346  u_pad_clk/p2c
    2.464  clkbuf_leaf_5_clk_i/X                      (clk tree)
    2.846  u_core.u_clk_rst.u_sb_clk_mux.u_cell/X     (test clock mux)
    3.540  _111338_/GCLK                              (sb_clk tree and the FIFO's clock gate)
    3.859  storage[1][13]/CLK
    -1.275 ns slack after 0.396 ns of library hold

The capture clock reaches the FIFO 3.86 ns after the ``clk`` pin, through the test clock mux and
the sample domain's gated tree, while the tester may change ``sb_data`` at the clock edge. That
is a port's input hold against the insertion delay. It is not caused by the chain order or by a
missing lockup latch, and delay on the data path is the usual remedy. Chains start in the sample
receiver by design, so that in mode func the path from a scan pad to its head is an ordinary
``sb_clk`` path. The other 0.25 ns of the ECO's -1.525 ns is ``ECO_TEST_INPUT_MARGIN``, which the
pass adds to the input delay.

The -1.065 ns at fast into ``u_core.sd_data_func[5]`` is read only in a session with both corners
loaded, where the divided clock ``sd_clk_div`` takes the slow corner's latency up to its divider
(``eco_last.tcl`` says so for the same registers in r19). In a session of the fast corner alone
the same database reads +1.629 ns on its ``D`` pin, which carries eight delay cells, and +0.238
ns on its ``SCD`` pin from ``sd_data_func[3]``.

Hold cells in the final databases of d06 and r24, by the stage that added them and the pin that
they delay (count / area in um2). Each cell named ``hold*`` was traced forward to the pin that
it delays and looked up in each stage's database (``runs/d07/hold_cells.tcl``); "ECO, final" is
the ECO's hold pass with its last fixes, and cells that a later stage removed are not counted:

========================  ==============  ============  ===========  ==========  ==============
d06 (derivative)          tree stage      global route  ECO, shift   ECO, final  all
========================  ==============  ============  ===========  ==========  ==============
scan input (``SCD``)      679 / 11,073    27 / 441      227 / 3,707  4 / 65      937 / 15,286
other data pins           394 / 6,367     26 / 425      125 / 2,041  \-          545 / 8,832
``sd_clk_div`` registers  71 / 1,159      \-            \-           \-          71 / 1,159
several loads             522 / 8,488     9 / 147       81 / 1,323   1 / 16      613 / 9,974
all                       1,666 / 27,087  62 / 1,012    433 / 7,071  5 / 82      2,166 / 35,252
========================  ==============  ============  ===========  ==========  ==============

========================  ==============  ============  ===========  ==========  ==============
r24 (release 1.0)         tree stage      global route  ECO, shift   ECO, final  all
========================  ==============  ============  ===========  ==========  ==============
scan input (``SCD``)      810 / 13,227    50 / 816      153 / 2,498  9 / 147     1,022 / 16,689
other data pins           592 / 9,576     42 / 686      171 / 2,792  16 / 261    821 / 13,316
``sd_clk_div`` registers  81 / 1,323      \-            \-           \-          81 / 1,323
macro inputs              \-              4 / 65        10 / 163     \-          14 / 229
several loads             584 / 9,507     12 / 196      92 / 1,502   4 / 65      692 / 11,271
all                       2,067 / 33,634  108 / 1,764   426 / 6,956  29 / 474    2,630 / 42,827
========================  ==============  ============  ===========  ==========  ==============

The hold cells take 2.8% of the derivative's cell area (1,281,420 um2 in d06) and 3.9% of
release 1.0's (1,110,912 um2 in r24). A cell that drives more than one endpoint is counted under
"several loads".

Most hold cells sit on scan links (``SCD``) between neighbours whose clocks arrive apart. The
chains are stitched before the clock tree exists, so their order cannot follow the tree's leaves;
a reorder after the tree would remove many of these cells and is not done. The 71 cells (1,159
um2) on the ``D`` pins of ``sd_data_func`` and ``sd_valid_func`` come from the tree stage's hold
repair, which loads both corners and so sees the false misses of ``sd_clk_div`` described above;
they cost area and no timing. Neither was changed in this run.

Other review items
------------------

Own layout checks on d06. ``make layout-checks LEVEL=spirula_two_lane`` on d06's sign-off run
(run this session, before d07 replaced it): utilisation 51.43% of the core (at most 52%), current
density 20.25% of the DC limit at worst (at most 56%), IR map with 2.016 mV (0.168%) on VDD and
1.961 mV (0.163%) on VSS; each spoiled input failed. ``make signoff`` runs these checks on every
whole run of each level, and d07's figures are under Sign-off below.

Extra DRC rules. ``make extra-drc LEVEL=spirula_two_lane`` writes a copy of the level's
configuration with ``extra_rules = true`` into the build and runs ``signoff run ... --only drc``
on the final GDS with its own output folder. It was started on d07's GDS at 07:00 with
``-j 3``, beside both sign-off runs, and had not finished when this record was written (r22's took 4,700 s at ``-j 7``), so the
derivative still has no result from the extra rules.

Surviving mutant. ``pc_sched.sv:187`` (``result_round[3]`` stuck at 0) is equivalent at two lanes,
as ``doc/verification.rst`` (Mutation check) sets out. ``make rounds`` binds a checker into
``pc_sched`` and runs every bench run of the level. At one lane the count reached 8 of 8 in every
run (bit 3 set), at two lanes 4 of 4, once for each sample compressed, with bit 3 never set; the
workload with the bound lowered by one failed at each level, as it must. The check runs in CI
and in ``make signoff``.

Stray file in ``flow/``. A watcher on the checkout caught it at 03:45:49 during the first, later
stopped, ECO run of r25: a
10,196-byte file with an unreadable name whose content is a global-route congestion report
(``violation type: Horizontal congestion ... capacity:0 usage:1 overflow:1``). No project script
writes such a name, and the file appeared while the hold pass's ``repair_timing`` routed
incrementally, 25 minutes before the first call in that session that names a congestion report
(the reroute ``eco_hold``). The global router keeps that name as a plain character pointer
(``congestion_file_name_``, as the pull request "Grt: Congestion report file generation" of
OpenROAD adds it), so a report written when no call of the session has set it takes whatever
the pointer holds; we read this from the symptom and that change, not from the installed
source. Each stage now runs in a folder of its own in the build (``build/.../work/STAGE``), and ``flow/scripts/stage.py``
lists any file that a stage leaves there. ``.ci/run`` fails when the checkout holds a new or
changed file after its flows; it was seen to fail on a clone with a stray file. In d07's ECO
stage, which ran after the change, ``stage.py`` reported two such
files left in ``build/spirula_two_lane/flow/work/eco``, both the same 10,196-byte congestion
report; one had an unreadable name and the other was named ``Pin`` followed by spaces and ``Limit
Slew Slack``, the header line of a report that the session had printed. A name taken from memory
that the session has since reused fits a pointer to a freed string. r25's ECO left none, and the
checkout held no new file after either flow.

Cell counts. d06's record gives d05's synthesis as 66,540 cells, and sign-off's ``synth_cells``
reads 66,578. Both count ``synth.v``: the flow's figure (``reports/synth_area.json``) counts the
standard cells alone, and sign-off's also counts the 38 signal pads (25 ``sg13g2_IOPadIn``, 12
``sg13g2_IOPadOut16mA`` and one ``sg13g2_IOPadTriOut16mA``), leaving out the 26 supply pads and
the 11 SRAMs (66,540 + 38 = 66,578).


Sign-off
--------

Both runs used ``signoff run signoff/LEVEL.toml -j 6`` on this machine, side by side, each
started as soon as its flow had written the GDS (the derivative's with ``--record``, which wrote
d07's figures into ``runs/signoff.csv``; release 1.0's without, so that its ``record`` check
compares with r22's figures)::

    SIGNOFF PASS spirula: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL spirula_two_lane (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

r25 took 4,329 s to its last check (DRC) and d07 4,589 s (LVS). In d07 every check but ``rtl``
passed, ``electrical`` among them (46 of 46; no pin over its capacitance), and ``goals`` (3 of
3) holds the die at 8,546,278 um2 against the new bar of 8,550,000 um2. With the ``tool:`` row
for ``rtl`` added after the run, the same run would end OPEN. Neither part has a release 1.1
run yet: that needs one ``make signoff`` of both parts from a clean checkout.

Own checks (``make scan-shift reset-x layout-checks bsdl rounds netlist-sims`` after each
sign-off run):

=======================  =================================  =================================
check                    r25                                d07
=======================  =================================  =================================
scan shift               8 chains, 8,468 flops: pass        8 chains, 9,194 flops: pass
four-state reset         0 unknown of 2,396: pass           0 unknown of 2,396: pass
utilisation              50.78%: pass                       51.44%: pass
current density          17.42% of the DC limit: pass       20.25% of the DC limit: pass
IR map                   VDD 1.419 mV, VSS 1.444 mV         VDD 2.016 mV, VSS 1.961 mV
BSDL                     pass                               pass
round count              8 of 8 at most: pass               4 of 4 at most: pass
netlist runs             20 runs, 7 spoiled: pass           20 runs, 7 spoiled: pass
=======================  =================================  =================================

Each check's spoiled input failed, as it must. Pictures of d07: ``doc/images/spirula_two_lane_routed_d07.png``
and ``doc/images/spirula_two_lane_ir_d07.png``; of r25: ``doc/images/spirula_routed_r25.png``.
The congestion map of the global routes is d06's, since global routing did not change.
