r14: distribution trees, per-corner parasitics, fixed core
===========================================================

Run r13 missed setup at sign-off by 0.956 ns and recovery by 0.449 ns, where the flow had read
-0.327 ns. This run takes the frozen RTL (27f4cf2) through the flow of commits 49dc693 to
d61a430, built from synthesis in its own build folder at 8 layout threads. The machine was shut down while the
ECO's scan-hold pass ran, so the run has no final database and no sign-off figures; what it
showed up to then is below, and run r15 takes its fixes through every stage.

Flow and sign-off parasitics
----------------------------

Sign-off extracts once with the kit's OpenRCX rules and the technology LEF's cut resistances
(the same values as the database's: 22 ohm for Cont, 20 for Via1 to Via4, 4 for TopVia1 and 2.2
for TopVia2), and scales the capacitance of each corner by the ``C_UNIT`` of its SPEF: 1.12 at
slow (maximum RC), 1 at typical and 0.88 at fast (minimum RC), as read in its parasitics folder
for r13. The flow extracted the same way but read the nominal SPEF at both corners. It now writes
one SPEF a corner with the same scale (``extract_corners`` in ``corners.tcl``) after routing and
after each ECO pass, and times each corner in a session of its own.

On r13's final database, the flow's timing with these SPEFs and sign-off's slack figures
(``signoff run --only``, r13) agree within a picosecond:

=============================  ==================  ==================
figure (mode func)             flow, per corner    sign-off
=============================  ==================  ==================
setup WNS, slow                -0.956 ns           -0.955667 ns
hold WNS, slow                 +0.051 ns           +0.050942 ns
setup WNS, fast                +2.134 ns           +2.133845 ns
hold WNS, fast                 +0.000 ns           +0.000178 ns
recovery (asynchronous group)  -0.449 ns           -0.449 ns
=============================  ==================  ==================

The ECO's margins were guesses for this gap. The capacitance margin of 12% in repair is now the
maximum-RC scale itself. The setup margin stays at 0.2 ns for a measured reason: repair runs on
global-route parasitics, which read r13's routed database at -0.388 ns against -0.516 ns on its
nominal extraction, and r14's at -0.399 ns against -2.005 ns at maximum RC.

High-fanout nets
----------------

In r13 the reset release from the ``clk`` synchroniser reached the sample FIFO through ten
buffers, mostly ``buf_1`` in a chain of eight loads each (7.6 ns). The chains came from
``repair_design``, which splits a net into groups of eight and strings the groups together. The
ECO then added more of them: its ``repair_design`` ran on the extracted parasitics, where the
nets it made had no wires (``EST-0027 no estimated parasitics. Using wire load models``), and
left ``buf_1`` and ``buf_2`` on nets that extraction found at 300 to 530 fF.

Nets of over 48 loads that global placement leaves unbuffered (the reset release and the scan
enable) now get a tree by recursive bisection of their loads' places, eight loads a buffer
(``buf_2``, then ``buf_4``, ``buf_8`` and ``buf_16`` towards the root). The scan enable gets its
tree again at the stitch, over the scan pins::

    tree: u_core.g_lane\[0\].u_mac_lane.rst_n, 4 levels, 840 buffers
    tree: u_core.scan_en, 4 levels, 1212 buffers

Nets of 48 to 1,000 loads are buffered during timing-driven global placement and keep those
buffers. The ECO's repair now runs on global-route parasitics, whose new nets carry routes.

Clock leaves
------------

The four clock pins over 150 ps at typical in r13 hung on a net of six sinks behind a clock
gate, 430 um apart across the engine channel, which the ECO had given one ``buf_16`` at their
centre. After the tree, clock nets whose sinks span more than 150 um now get a ``buf_8`` for
each group of sinks (130 nets in this run), and the ECO does the same with ``buf_16``.

Stages
------

=================================== ============ ============
figure                              r13          r14
=================================== ============ ============
placed cells                        50,012       49,846
setup WNS, placed, ideal clocks     +0.125       +0.135
recovery WNS slow, after the tree   +0.087       +4.034
setup WNS slow, after the tree      +0.047       +0.060
setup WNS slow, global route        -0.316       -0.399
hold WNS fast, global route         +0.009       -0.008
setup WNS slow, routed              -0.516 (nom) -2.005 (max RC)
utilisation, routed                 50.6%        51.3%
=================================== ============ ============

Figures after the tree and at global route are on placement and global-route estimates; from
routing on they are extracted, nominal in r13 and at maximum RC in r14.

Setup ECO
---------

The ECO's setup pass (``eco_setup``) picked the slow drivers of every path within 0.2 ns of its
limit on the maximum-RC extraction, estimated global-route parasitics, and buffered them. It
buffered 73 drivers and 7 clock nets, rerouted 6,539 nets with 0 router violations, and left
setup at -0.424 ns at maximum RC with one failing endpoint: the enable of clock gate
``_86147_``, from ``u_core.u_collar_dl0.invert_compare`` through a chain of 14 buffers that
timing-driven global placement had built: the net has about 100 loads, and only nets over 1,000
loads sat out the placer's buffering (``PLACE_HELD_FANOUT``), so it never reached the tree step. The clock pin slew
at typical after routing was 0.319 ns at worst (``u_tap.shared_dr[114]``, a leaf group far from
its driver).

Two stages crashed on the way and were fixed before the ECO ran:

- ``insert_buffer`` under global-route parasitics stopped with SIGFPE in the detailed placer
  (``Opendp::pointOffMacro``): the placer had not been set up. ``eco_snapshot`` now runs
  ``detailed_placement`` once after ``global_route -start_incremental``, which moved nothing.
- With the estimate made before the buffers went in, the new nets had no parasitics (EST-0005):
  the slow drivers are now picked on the extracted timing, then the estimate is made, then the
  buffers go in.

What the run changed for the next
---------------------------------

Commit 30ccd84 puts three fixes into run r15:

- ``PLACE_HELD_FANOUT`` is 48, equal to the tree's least fanout (``PLACE_TREE_LEAST``), so that
  every net of over 48 loads sits out the placer's buffering and gets a tree; the MBIST collar
  control net of the worst path is one of them.
- ``repair_design`` at global route holds slew to 0.8 ns (``GRT_MAX_SLEW``), so that long wires
  get buffers before routing instead of after.
- A clock leaf whose one group of sinks lies more than 150 um from its driver also gets a buffer
  near the group, which is the case of the worst clock pin above.

