Spirula-SBP design plan
=======================

Spirula-SBP is the bathymetry processor of a phase-measuring sidescan sonar. It takes eight
staves of complex baseband, four a side, pulse-compresses each stave against a replica of the
transmitted pulse, measures the phase between stave pairs, resolves the arrival angle of every
range cell and sends binned soundings (across-track distance and depth) to the host. It is one
flat chip, ``spirula``, on IHP SG13G2 with its own ring of 64 pads, eleven SRAM macros and about
32,000 standard cells, clocked at 115.2 MHz.

The same RTL is built at two levels, both with the top module ``spirula``: release 1.0, with one
compression lane, and the two-lane derivative ``spirula_two_lane``, which takes the requirements'
longest replica. The sections below describe release 1.0, and `Two-lane derivative`_ gives what
the derivative changes.

This plan is the specification of the chip's structure. What is seen at the pins is in
:doc:`interface`, the compression arithmetic in :doc:`compression`, the sounding arithmetic in
:doc:`sounding` and the test logic in :doc:`test`. The findings of the design review and their
tests are in :doc:`design_review`.

Data flow
---------

A sample period of 10 us is exactly 1,152 ``clk`` cycles and 288 ``sb_clk`` cycles. In each one
the host sends a SAMPLE packet of 17 beats, which ``sb_rx`` captures on ``sb_clk`` and passes to
the core clock through an asynchronous FIFO of 32 beats. ``pkt_parse`` splits samples from
configuration, and the sample's eight staves are written in one cycle into the four delay-line
macros, two staves to a 64-bit word.

Inside the range window the sample is then compressed. ``pc_sched`` reads one replica word and one
delay-line word a cycle, and each ``mac_lane`` multiplies its stave by the conjugate replica tap
and accumulates in 40 bits. With one lane (release 1.0, chosen below) a round covers one stave, so
eight rounds of 128 taps take 1,024 cycles; with two lanes a round covers one delay-line macro
(two staves), and four rounds of 256 taps take the same 1,024 cycles. Either way 128 cycles of the
period are left for the delay-line write, the result hand-off and the slack of an asynchronous
sample rate. The eight results, scaled to 16+16 bits, are written in one cycle into the four echo
macros, at the address of the cell in the current bank.

When a block of up to 256 cells is complete, ``echo_ctrl`` hands it, with the descriptor of its
ping, to the back end while the lanes fill the other bank. ``phase_eng`` forms the conjugate
products of the three stave pairs of each side and averages them over up to 16 cells.
``angle_solver`` turns them into phases with a shared CORDIC, resolves the long baseline by
vernier against the two short ones and the previous ping's phase history, and rotates the range
by the angle into across-track distance and depth. ``median_bin`` filters both along range and
bins them, and ``sd_tx`` sends the records on the sounding bus at a quarter of the core clock.

LANES sets the size. It is a parameter of ``spirula`` whose default is the define
``SPIRULA_LANES`` (1 when it is not defined), and each level's design file sets that define. The
longest replica is min(128 x LANES, 256) taps and a sample takes 8 x taps / LANES cycles, rounded
up to whole rounds: 1,024 cycles for one or two lanes and 768 for three, where the third round of
three lanes has one idle lane.

The trial synthesis of each value (the lane trial in the run records, on the RTL of commit
96a1017) gave these counts without the buffers that ABC inserts and the floorplan removes:

=====  ===============  =================
LANES  standard cells   cell area (mm2)
=====  ===============  =================
1      41,685           0.726
2      52,289           0.858
3      63,013           0.990
=====  ===============  =================

Every value is above the estimate of 32,000 cells, and one lane comes nearest, so release 1.0
is built with LANES = 1. The longest replica of the part is then 128 taps, which fills the 1,024
cycles of a sample exactly. The requirements' peak-power workload names a 256-tap replica, which
needs two lanes; release 1.0's workload runs the part's full 128-tap replica instead, and this
difference is listed as open in release 1.0. The two-lane derivative runs the 256-tap workload.

Clocks and modes
----------------

==============  ======================  ===========  =============================================
clock           source                  period       notes
==============  ======================  ===========  =============================================
``clk``         pad ``clk``             8.680 ns     core; 40 ns in modes ``shift`` and ``capture``
``sb_clk``      pad ``sb_clk``          34.722 ns    asynchronous to ``clk``
``tck``         pad ``tck``             100 ns       asynchronous to ``clk``
``sd_clk_div``  divider output mux      34.722 ns    ``clk`` divided by four, 50% duty
``sd_clk``      port ``sd_clk``         34.722 ns    forwarded with the sounding bus
==============  ======================  ===========  =============================================

Uncertainty is 260 ps for setup and 50 ps for hold on every clock. Timing is signed off at
slow_1p08V_125C with maximum RC and 5% on-chip variation, and hold also at fast_1p32V_m40C with
minimum RC.

=========  =================================================  ==================================
mode       what runs                                          case analysis
=========  =================================================  ==================================
func       everything, TAP in BYPASS, IDCODE or SAMPLE        test_mode 0, scan_en 0
mbist      March C- on the macros through their BIST ports    BIST enable 1
shift      scan shift at 25 MHz on ``clk`` through the pads   test_mode 1, scan_en 1, rst_n 1
bscan      EXTEST and SAMPLE/PRELOAD on ``tck``               boundary-scan control
capture    the capture pulse of a scan pattern at 25 MHz      test_mode 1; scan_en, rst_n free
=========  =================================================  ==================================

The four domains meet only at designed crossings. The sample FIFO crosses ``sb_clk`` to ``clk``
with Gray pointers, ``trig_ping`` and the resets pass through two-flop synchronisers, and the
TAP's requests to the core (MBIST start, STATUS capture and clear) cross ``tck`` to ``clk`` as
synchronised handshakes. ``sd_clk_div`` is derived from ``clk``, so the byte hand-off into
``sd_tx`` is timed as a synchronous path.

Mode capture has ``test_mode`` 1 (SCAN_MODE) and ``clk`` at the period of shift, with every
functional flop on ``clk``. Unlike shift, it leaves ``sb_valid`` (the scan enable) and ``rst_n``
(the test-mode reset, which reaches every flop through the reset bypass in test mode) free and
times them as inputs against ``clk``. It therefore times the capture pulse's data paths, the
scan-enable paths to every scan flop, clock gate and the boundary-scan register's capture select,
and the recovery and removal of the test-mode reset. Shift holds ``sb_valid`` and ``rst_n`` at 1
and times the shift paths.

Memories
--------

==============================  ================================  =====================================
instances                       macro                             use
==============================  ================================  =====================================
``u_dl0`` to ``u_dl3``          RM_IHPSG13_1P_256x64_c2_bm_bist   delay lines, two staves a word
``u_replica``                   RM_IHPSG13_1P_256x32_c2_bm_bist   replica, one tap a word, reversed
``u_echo0`` to ``u_echo3``      RM_IHPSG13_1P_512x64_c2_bm_bist   echo lines, two banks of 256 cells
``u_hist0``, ``u_hist1``        RM_IHPSG13_1P_512x32_c2_bm_bist   phase history, port and starboard
==============================  ================================  =====================================

Every macro sits behind a wrapper that registers its read data beside its pins, with no logic
ahead of that flop. The BIST port of each macro is driven only by its collar. A_DLY is tied high
as the datasheet asks.

The read budget sets this rule. At the slow corner the clock-to-output of a 256-word macro is
5.15 to 5.46 ns and of a 512-word macro 6.38 to 6.73 ns (Liberty tables over their slew and load
ranges). With 5% derate, 260 ps uncertainty and about 0.1 ns of setup, a 512-word read leaves

   8.68 - 0.26 - 1.05 x 6.50 - 0.10 = 1.49 ns

for the wire to the read register and the clock skew between the macro's clock pin and that
register. A 256-word read leaves 2.87 ns. Any logic before the register would eat this margin,
so none is allowed.

Pins and die
------------

The south edge keeps the previous part's pinout: ``sb_clk``, ``sb_valid``, ``sb_data[0]`` to
``sb_data[15]``, then ``sd_data[7]`` to ``sd_data[0]``, ``sd_valid`` and ``sd_clk``, with one
IOVDD/IOVSS pair inside the sample group, one between the groups and one inside the sounding
group. That is 34 pads.

The other three edges carry ten signal pads, the twelve core supply pads and four I/O supply
pairs, spread at an equal pitch:

==========  ==================================================================================
edge        pads in order
==========  ==================================================================================
north       west to east: IOVDD, IOVSS, VDD, VSS, ``rst_n``, ``clk`` (at the centre), an empty
            slot, VDD, VSS, IOVDD, IOVSS
east        south to north: IOVDD, IOVSS, VDD, VSS, ``trst_n``, ``tdi``, ``tms``, ``tck`` and
            ``tdo`` (abutting, in one slot), VDD, VSS
west        south to north: IOVDD, IOVSS, VDD, VSS, ``trig_ping``, ``trig_done``,
            ``stat_fault``, VDD, VSS
==========  ==================================================================================

Each edge has two core supply pairs, one near each end, so that no part of the core ring is
farther than half an edge from a pad. ``tck`` and ``tdo`` abut in one slot of the east edge, so
that the TDO branch described below is as short as it can be.

The south edge sets the die width. Its 34 pad cells are 80 um wide and the corner cells 180 um.
Each of the six I/O supply pads on that edge is kept 5 um from its neighbours by an I/O filler,
because some supply pads break the kit's rules where they abut another pad, which adds nine gaps
of 5 um. Outside the pad cells the kit's flow places the 70 um bond pads and keeps 70 um more for
the seal ring, so each side adds 140 um:

   34 x 80 + 9 x 5 + 2 x 180 + 2 x 140 = 3,405 um

The floorplan script derives this figure from the pad list, so a change of the pinout moves the
die with it. The review of the plan had counted 70 um outside the pads (3,220 um); the kit's seal
ring offset comes on top of the bond pad.

The core height follows from utilisation. The target is 52% of the routed design, counting the
standard cells (with scan, the clock tree, repair buffers and diodes) and the macros over the core
area. The plan first took 1.3 for the growth from the synthesised area to the routed one (scan 11
to 13%, tree and repair 15 to 20%). The routed run r10 measured 1.48, before the chains were
stitched, and filled its core to 55.2%. With the chains stitched, hold repair at both corners and
a diode at every macro pin, run r12 reached 1.53 at global route, 52.4% of a core sized for 1.5.
The core is therefore sized with a growth of 1.6. The macros take 1.182 mm2, so

   core area = (1.182 mm2 + 1.6 x synthesised area) / 0.52

With one lane the synthesised area is 0.727 mm2 without ABC's buffers (0.726464 mm2 at the RTL
freeze), which gives a core of 4.516 mm2. Over the 2,684.64 um core width that the pad ring leaves,
that is 1,682.1 um, or 445 rows of 3.78 um, in a die of 3,405 x 2,407.86 um (8,198,763 um2).

Since the RTL freeze the core height of release 1.0 is a fixed figure of the floorplan, 445 rows
(``FLOOR_CORE_ROWS``), so that a change in synthesis no longer moves the die. Release 1.0's
outline goal is 8,200,000 um2 at most. The floorplan script still prints the utilisation that
the synthesised area and the growth of 1.6 would give (51.9% in run r14), and our utilisation
check on the routed chip holds it to 52%.

Floorplan
---------

The pulse-compression complex sits in the north half, next to the north core pads, because the
lanes draw most of the current. Row A along the core's north edge holds ``u_dl0``,
``u_replica`` and ``u_dl1`` in R0 with their pins facing south. Row B below the lanes holds
``u_dl2`` and ``u_dl3`` in MX with their pins facing north. The lanes sit in the channel between
the two rows' pin edges (260 um high in release 1.0), with the replica centred over them so that
its read fans out evenly to both lanes.

The south half holds the echo and phase-history macros around the phase engine and angle
solver. Row C on the core's south edge holds ``u_echo0``, ``u_echo1`` and ``u_hist0`` in MX with
pins facing north, and row D above it ``u_echo2``, ``u_echo3`` and ``u_hist1`` in R0 with pins
facing south, with the engines in the channel between. The channel is 430 um high, which gives
the phase engine and angle solver (about 365,000 um2 after growth) some 40% of its area. Rows C
and D leave the south-west corner
free for the sample receiver and parser, next to the sample pads, and the south-east corner for
the sounding transmitter, next to the sounding pads. The TAP and boundary-scan logic follow the
pads around the periphery.

Macros stay in R0 or MX, because their supply pins run vertically on Metal4 and the Metal5
straps must cross them. Each has a halo of at least 20 um and the channels between them are at
least 40 um wide.

Power
-----

Core supply enters only through six VDD and six VSS pads, two pairs each on the north, east and
west edges. A core ring joins them. Metal1 follow-pins feed the rows, Metal5 straps cross the
macros' Metal4 supply pins, and TopMetal1 vertical and TopMetal2 horizontal stripes carry the
current across the core. Signals use Metal1 to TopMetal1, and TopMetal2 carries only power.

The grid as built by the flow:

======================  ======================================================================
layer                   use
======================  ======================================================================
Metal1                  follow-pins on every row
Metal5                  straps 2 um wide at 20.16 um across each macro's Metal4 supply pins
TopMetal1               ring 10 um wide; vertical stripes 4 um wide at 50.4 um
TopMetal2               ring 10 um wide; horizontal stripes 5 um wide at 50.4 um
ring                    VDD outside, VSS inside, 5 um apart on both layers (TM2.bR: 5 um beside
                        a line over 5 um wide on a run over 50 um)
pad straps              fingers of at most 20 um, 5 um apart, from each of the twelve core
                        supply pads to the ring
======================  ======================================================================

The pads' supply shapes lie inside the pad cells, so the ring does not reach them by itself; the
flow draws a strap to each pad and the floorplan check tests that every core supply pad is joined.
A single strap was up to 65 um wide, which the kit's rules allow only with slits, and its vias
fell on the grid's own at the ring (run r12), so each strap is now drawn as fingers that keep a
gap from the ring's other shapes, and a via is left out where it would come within 1.06 um of one
already there; with a gap of 5 um this grid passes the kit's deck (runs r16 to r22).
At the sustained workload the whole sign-off run on r12 found a static drop of 0.14% on each rail
(1.70 mV on VDD, 1.66 mV on VSS), fed at the six pads of each, and the grid's densest via rows
carry 21% of the DC limit; on r22, 0.12% on each rail and 17.4% at most (Metal1 of VSS). The
stripe pitch is therefore kept uniform, south half included.

The requirement is a static drop under 2% per rail and a current density under 70% of the
technology LEF's DC limit, both at 1.25 times the peak power. Sign-off computes the drop at the
peak power of the sustained workload, so the budgets at that power are 2% / 1.25 = 1.6% of the
supply (19.2 mV at 1.2 V) and 70% / 1.25 = 56% of the DC limit. The south half is the farthest
from the pads but draws the least, so its stripe pitch is chosen from the IR map.

MBIST tests one macro at a time, so the array power never exceeds one macro's, which is below
the functional peak.

Routing
-------

Signals route on Metal2 to TopMetal1, and Metal1 is left to the cells. The SRAMs obstruct Metal1
to Metal3 but only part of Metal4, and their Metal4 supply pins and the Metal5 straps that cross
them leave no room for signal wires, so global routing puts obstructions on Metal4, Metal5 and
TopMetal1 over every macro. Signals go round the macro rows, through the 60 um channels between
the macros of a row or past their ends. A net between logic on the two sides of a row can then be
a millimetre long, which the placer does not see. In run r12, with a channel of 280 um and no
region, most of the angle solver was placed above row D, and its paths to the phase engine and
the history macros missed setup by 1.4 ns on such detours.

The router's antenna check sees neither the gate behind an SRAM input pin with the SRAM's own wire
to it (up to 41% of the limit) nor the driver inside an SRAM behind an output pin, so it passes
nets that break the rule in the GDS. Each macro input pin, and each gate that a macro output
drives, therefore gets an ``sg13g2_antennanp`` beside it, which joins the gate to a diffusion on
the lowest metal of the route. Repairs make new nets at these pins (a buffer or delay cell ahead
of an SRAM input), so the diodes are added before global routing, after the hold repair at global
route and before every reroute of the ECO, wherever the pin's or gate's own net has none within
60 um (``flow/scripts/macro_diodes.tcl``). Antenna repair runs again after global and after
detailed routing. ``make antenna-gds`` measures the final GDS with the kit's antenna deck in a
stricter copy, which counts a driver or diode only from the metal that joins it.

Each signal port is drawn on its bond pad's TopMetal1. The bond pad cell is metal from Metal2 to
TopMetal2, so the port is on the pad's own metal whichever layer names it. No signal wire is routed
above TopMetal1, and the supply ports stay on TopMetal2 with the grid.

The last repairs are made on the routed database in passes, each in its own session, which route
again only the nets whose pins changed or moved:

==========  =====================================================================================
pass        what it repairs
==========  =====================================================================================
setup       slew, capacitance and fanout, then setup, at the slow corner alone. Slews are held to
            0.8 ns, tighter than Liberty's, and a gate on a failing path that is still slower gets
            an ``sg13g2_buf_8`` beside it.
test        hold of the scan paths under the constraints of mode shift, at both corners
hold        hold at both corners in mode func, then the final database and its parasitics
==========  =====================================================================================

Clock tree
----------

The ``clk`` pad is at the centre of the north edge, above the lanes. The tree is built by the
flow with the macros' clock pins balanced against their read registers, within the kit's fanout
limit of 8. ``sb_clk`` and ``tck`` get their own small trees. The negative-edge TDO flop sits
beside the ``tdo`` pad on its own branch straight from the ``tck`` pad, left out of balancing,
because the budget below has no room for a tree.

TDO budget
~~~~~~~~~~

TDO changes on the falling edge of ``tck`` and is sampled by the next device on the rising edge,
so the chip has half a period less the 45 ns of the board, 4.74 ns from the ``tck`` pin to the
``tdo`` pin. The pad's input delay (0.73 ns), an inverter (0.06 ns), the flop's clock-to-output
(0.50 ns) and the ``sg13g2_IOPadTriOut16mA`` into 3 pF (3.15 ns) sum to 4.66 ns with 5% derate,
about 80 ps of margin with no tree at all. A flow-built tree of 1 ns would miss by almost 1 ns.
The 260 ps setup uncertainty of ``tck`` comes on top, so these figures alone miss by about 180 ps.
Run r09 built the flops as scan flops with an ``inv_2``, 156 um from the ``tck`` pad, and missed by
2 ps after routing. The TDO flops are in no chain, so they are now the plain ``sg13g2_dfrbpq_2``,
85 ps faster from clock to output at this load, the branch inverter is an ``inv_4``, and the
``tck`` and ``tdo`` pads abut. Run r12 meets the path with 108 ps to spare after routing.

Status pins
~~~~~~~~~~~

``trig_done`` and ``stat_fault`` drive 10 pF through the fastest output pad, which alone takes
4.1 ns, so half a period (4.34 ns) is out of reach in one cycle. Both are registered in the
``clk`` domain and change at most once in four cycles, and the constraints give them a multicycle
of four (setup 4, hold 3). The testbench asserts that every new value holds for four cycles.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop synchroniser in each of the
``clk``, ``sb_clk`` and ``sd_clk_div`` domains. In test mode each domain's reset comes from the
pad through a multiplexer after its synchroniser, so that shifting through a synchroniser cannot
reset the chains. ``trst_n`` resets only the TAP side. :doc:`interface` says what each does at the
pins.

Two-lane derivative
-------------------

Release 1.0 has one lane, so its longest replica is 128 taps, and it cannot run the requirements'
peak-power workload, which uses the full 256-tap replica. That workload stays open in release
1.0's pending list. The two-lane derivative, ``spirula_two_lane``, is the part with two lanes, as
the requirements plan it, and takes 256 taps in the same 1,024 cycles a sample. It is a second level of the same repository, built from the same RTL with the
same top module. Its pins, pads, clocks, modes, port budgets and eleven macros are those of
release 1.0, which stays as released and keeps its own sign-off.

The RTL takes the lane count and the IDCODE part number from the defines ``SPIRULA_LANES`` and
``SPIRULA_PART_NUMBER``, which ``rtl/spirula.sv`` sets to 1 and ``16'h5B50`` when they are not
defined. ``spirula`` passes the part number through ``spirula_core`` to ``tap_ctrl`` as the
parameter ``PART_NUMBER``. Each level's design file sets both defines, and the flow's synthesis
(``flow/scripts/synth.tcl`` through ``flow/scripts/rtl_files.py``), the testbench and the
sign-off configuration of that level read the same file:

====================  =================================  =====  ===========  ==============
level                 design file                        LANES  part number  IDCODE
====================  =================================  =====  ===========  ==============
``spirula``           ``design.json``                    1      ``0x5B50``   ``0x15B50001``
``spirula_two_lane``  ``designs/spirula_two_lane.json``  2      ``0x5B52``   ``0x15B52001``
====================  =================================  =====  ===========  ==============

With the defaults, the synthesised netlist of ``spirula`` is byte for byte that of release 1.0
(commit 306f24a). The flow settings in which the derivative differs from release 1.0 are kept in
``flow/spirula_two_lane.settings``.

Compression with two lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

With two lanes each round reads one delay-line word, which holds two staves. In round r lane 0
takes stave 2r and lane 1 stave 2r+1, so four rounds cover the eight staves and the four
delay-line macros in turn. A replica of K taps then takes 4K lane cycles a sample, where one lane
takes 8K.

For example, with a 256-tap replica, cycle k of round 1 for sample n reads the word of ``u_dl1``
at ``wp_n - k`` and replica word k. Lane 0 multiplies stave 2 (bits 31:0 of the word) and lane 1
stave 3 (bits 63:32) by the same conjugate tap, and after 256 cycles each lane holds the sum of
its stave. Round 2 then goes on with ``u_dl2`` and staves 4 and 5. Each result is written to its
own stave's bits of the echo word.

======  ==========================  ==========================
taps K  lane cycles, release 1.0    lane cycles, derivative
======  ==========================  ==========================
128     1,024                       512
129     not accepted                516
256     not accepted                1,024
======  ==========================  ==========================

256 taps is the longest replica of the derivative and the depth of the delay lines. It takes the
same 1,024 cycles as 128 taps with one lane, and from the take of a sample to its echo write
the lanes need 1,036 cycles (:doc:`compression`), so 116 of the 1,152 cycles of a sample period
are left. The 40-bit accumulate with clear stays a one-cycle loop in each lane.

The replica word is read once a cycle and serves both lanes. Each lane takes it into its own
replica copy register in its first stage (stage 4 of the lane pipeline in :doc:`compression`), so
the read register of ``u_replica`` fans out to the two copy registers. The macro's outputs drive
only that read register and the BIST collar, as in release 1.0, and the read budget of
`Memories`_ is unchanged. The two lanes are placed side by side under the replica so that both
copies are equally near it.

Synthesis
~~~~~~~~~

The derivative's first synthesis had 56,038 buffers inserted by ABC. The floorplan removes them,
but gate simulation and the equivalence check run on the synthesised netlist, so we traced their
cause. The flow's ABC script times, buffers and sizes with the Liberty's wire-load models
(``stime``, ``buffer``, ``upsize`` and ``dnsize``, each with ``-c``), and the slow Liberty picks
the model by the mapped area. One lane maps 290,512 um2 of logic in ABC and takes the ``50k``
model. Two lanes map 384,855 um2, above the step at 317,520 um2, and take ``100k``, whose wire
per fanout is about 1.7 times as long at 1.8 times the capacitance per unit length (49.4 um
against 28.3 um at fanout 1, and 0.0009 against 0.0005 pF per um). A net of one fanout therefore
carries about three times the wire capacitance, and ABC buffered nets in every unit, not only in
the lanes. The side select of the median filter, for example, went from 86 buffers to 264.

The flow setting ``SYNTH_WIRE_LOAD`` fixes the model instead. When it is set, ``synth.tcl`` gives
ABC a copy of the Liberty, written at run time, that names this one model for the whole chip. The
derivative sets ``50k``, the model that one lane takes. ``spirula`` leaves the setting empty, and
its netlist is unchanged by it.

=============================  ====================  ==============
wire-load model in ABC         Liberty's choice      ``50k``
=============================  ====================  ==============
ABC buffers                    56,038                14,033
cells without ABC's buffers    52,507                52,490
area without ABC's buffers     860,471 um2           855,581 um2
=============================  ====================  ==============

The netlist with ``50k`` holds 9,413 flops and 230 clock gates. Pinning the model leaves the cells
and their area almost as they were and removes three quarters of the buffers.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The die keeps the width of 3,405 um that the south pads set, and with it the core width of
2,684.64 um. The plan first sized the core with release 1.0's allowance of 1.6 from synthesised
to routed area: (1,182,060 + 1.6 x 855,581) / 0.52 = 4,905,749 um2, 485 rows. We placed and
routed globally at 485 rows once, to measure the derivative's own growth, and then fixed the row
count from it.

At that first global route (run d03) the cells took 1,272,600 um2 against 854,689 um2
synthesised (with the kept replica copies), a growth of 1.489. Release 1.0 grows by a further
0.9% from global route to the end of its ECO, which gives 1.502. We keep half a point of
utilisation for the derivative's own ECO, whose growth is not known before its first routed run,
so the core must hold

   (1,182,060 + 1.502 x 854,689) / 0.515 = 4,788,000 um2

which is 1,783.5 um over the core width, or 472 rows of 3.78 um (``FLOOR_CORE_ROWS``), 27 more
than release 1.0's 445. The core is 2,684.64 x 1,784.16 um and the die 3,405 x 2,509.92 um
(8,546,278 um2). The floorplan script's estimate at the measured growth is 51.5%, and the routed
chip must stay within 52% by our own check, as release 1.0 does. The 485 rows of the plan would
have left it near 50.1%.

All 27 added rows, 102.06 um, go into the lane channel between row A (``u_dl0``, ``u_replica``
and ``u_dl1``, pins facing south) and row B (``u_dl2`` and ``u_dl3``, pins facing north), which
grows from 260 um to 362.06 um (``FLOOR_LANE_CHANNEL``). Rows C and D, the engines' channel
between them and the south-west and south-east corners are as in release 1.0.

Left to itself the placer drew both lanes west of the replica, lane 0 some 700 um from it. Each
lane's select and replica copy registers (64 flops) therefore stand in a box of 160 x 64 um under
the replica's pin edge through global placement, lane 0 west of the replica's centre and lane 1
east of it, and are legalised with the rest afterwards (``PLACE_LANE_ANCHOR``). The lanes' logic
gathers round them: the middle 80% of lane 0's cells lie at x 833 to 1,540 um and lane 1's at
1,236 to 1,999 um, with the replica at 1,494 to 1,911 um. Flat synthesis had merged lane 1's
replica copy register into lane 0's, since both load the same read register, so the flow keeps
one in each lane (``SYNTH_KEEP_REGISTERS``).

IR drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is release 1.0's (`Power`_). The derivative's peak power is that of its
sustained workload with the 256-tap replica, in which two lanes compute where release 1.0 has
one. At that peak the limits are 1.6% of the supply and 56% of the DC limit, which are the
requirement's 2% and 70% at 1.25 times the peak. Release 1.0 reached 0.12% on each rail and
17.42% of the DC limit at its 128-tap peak (run r22). Sign-off's IR check and our current-density
check measure the derivative on its own 256-tap workload.

Test
~~~~

The TAP, its instructions, the 33-cell boundary-scan register and memory BIST are release 1.0's
(:doc:`test`). IDCODE reads ``0x15B52001``, so a board tester tells the parts apart, and each part
has its own BSDL. The flow stitches eight chains of 1,149 or 1,150 flops each, with the TAP,
boundary-scan and TDO flops left out as in release 1.0.

Clock tree
~~~~~~~~~~

The tree builder balances the clock gates' own pins against the ungated registers, so a gated
register comes later by its gate and the tree below it, and the branches below small gates come
early. In release 1.0 (run r23, the tree database at the slow corner) ``clk`` reaches its gated
registers at 3.169 ns on average, spread from 2.386 to 3.941 ns, and its ungated ones at 2.816 ns.
That gap is what left a port register early and a scan link 3 ps from its hold limit.

The derivative balances the branches when the tree is built (``CTS_BALANCE_CLOCKS``). Every
register clock pin of ``clk`` is sorted by whether a clock gate lies between it and the pad. A
gated branch starts at its gate's clock pin, and an ungated one at the topmost buffer above it
that drives registers alone. The arrivals are timed on a global route of the chip with the
macros blocked, because the branches into the lane channel go round the macro rows, which the
placement estimate does not see. Each branch whose mean arrival lies more than 0.1 ns below the
arrival that 90% of the registers do not pass gets ``sg13g2_buf_4`` clock buffers ahead of its
head, one first to measure what a buffer adds there and then as many more as the rest of the gap
takes. No delay cell is used. The spread is checked at each corner on the tree database and on
the global route before detailed routing; the run records give the figures.

