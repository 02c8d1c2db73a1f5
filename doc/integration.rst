Chip integration and board test
===============================

Spirula-SBP is a bare die of 3,405 x 2,408 um with a ring of 64 pads of the kit's 3.3 V I/O
library. Thirty-eight of them carry signals, twelve feed the 1.2 V core and fourteen the 3.3 V
I/O ring, and every pad has a 70 um bond pad outside it. This note gives what a board designer
and a test engineer need: the pads, the supplies and loads that timing assumed, the clocks and
resets, the test access through the TAP, and the limits of the present build. The behaviour at
the pins is specified in :doc:`interface`, and the test structure inside the chip in
:doc:`test`. The figures are those of release 1.0. The two-lane derivative has a die of 3,405 x
2,509.92 um, and its behaviour at the pins and registers differs only as :doc:`interface` lists
under Parts.

Figures marked r22 come from run r22, the whole ``make signoff`` from a clean checkout (see the
README for its commit and verdict); figures marked r13 or r19 come from those earlier routed runs
of the same frozen RTL, and are named where they have not been read again. The pinout, registers
and protocols do not change between runs.

Pads
----

The south edge carries the sample and sounding buses in the pinout of the previous part. The TAP
sits on the east edge, the clock and reset in the middle of the north edge, and the trigger and
status pins on the west edge. Each of the north, east and west edges has two VDD/VSS pairs, one
near each end. The north edge has two IOVDD/IOVSS pairs, the east and west edges one each, and
the south edge three, one inside each bus group and one between them. ``tck`` and ``tdo`` abut,
so that the clock branch of the TDO flops is short.

Pads are numbered by position in the ring, anticlockwise from the west end of the south edge.
The die has no package yet, so the bonding order will replace this numbering. Coordinates are the
centres of the bond pads from the lower-left corner of the die (r13).

===  ===============  =====  ============================  ==============
pos  pad              side   cell                          centre (um)
===  ===============  =====  ============================  ==============
1    ``sb_clk``       south  ``sg13g2_IOPadIn``            360, 105
2    ``sb_valid``     south  ``sg13g2_IOPadIn``            440, 105
3    ``sb_data[0]``   south  ``sg13g2_IOPadIn``            520, 105
4    ``sb_data[1]``   south  ``sg13g2_IOPadIn``            600, 105
5    ``sb_data[2]``   south  ``sg13g2_IOPadIn``            680, 105
6    ``sb_data[3]``   south  ``sg13g2_IOPadIn``            760, 105
7    ``sb_data[4]``   south  ``sg13g2_IOPadIn``            840, 105
8    ``sb_data[5]``   south  ``sg13g2_IOPadIn``            920, 105
9    ``sb_data[6]``   south  ``sg13g2_IOPadIn``            1000, 105
10   ``sb_data[7]``   south  ``sg13g2_IOPadIn``            1080, 105
11   IOVDD            south  ``sg13g2_IOPadIOVdd``         1165, 105
12   IOVSS            south  ``sg13g2_IOPadIOVss``         1250, 105
13   ``sb_data[8]``   south  ``sg13g2_IOPadIn``            1335, 105
14   ``sb_data[9]``   south  ``sg13g2_IOPadIn``            1415, 105
15   ``sb_data[10]``  south  ``sg13g2_IOPadIn``            1495, 105
16   ``sb_data[11]``  south  ``sg13g2_IOPadIn``            1575, 105
17   ``sb_data[12]``  south  ``sg13g2_IOPadIn``            1655, 105
18   ``sb_data[13]``  south  ``sg13g2_IOPadIn``            1735, 105
19   ``sb_data[14]``  south  ``sg13g2_IOPadIn``            1815, 105
20   ``sb_data[15]``  south  ``sg13g2_IOPadIn``            1895, 105
21   IOVDD            south  ``sg13g2_IOPadIOVdd``         1980, 105
22   IOVSS            south  ``sg13g2_IOPadIOVss``         2065, 105
23   ``sd_data[7]``   south  ``sg13g2_IOPadOut16mA``       2150, 105
24   ``sd_data[6]``   south  ``sg13g2_IOPadOut16mA``       2230, 105
25   ``sd_data[5]``   south  ``sg13g2_IOPadOut16mA``       2310, 105
26   ``sd_data[4]``   south  ``sg13g2_IOPadOut16mA``       2390, 105
27   IOVDD            south  ``sg13g2_IOPadIOVdd``         2475, 105
28   IOVSS            south  ``sg13g2_IOPadIOVss``         2560, 105
29   ``sd_data[3]``   south  ``sg13g2_IOPadOut16mA``       2645, 105
30   ``sd_data[2]``   south  ``sg13g2_IOPadOut16mA``       2725, 105
31   ``sd_data[1]``   south  ``sg13g2_IOPadOut16mA``       2805, 105
32   ``sd_data[0]``   south  ``sg13g2_IOPadOut16mA``       2885, 105
33   ``sd_valid``     south  ``sg13g2_IOPadOut16mA``       2965, 105
34   ``sd_clk``       south  ``sg13g2_IOPadOut16mA``       3045, 105
35   IOVDD            east   ``sg13g2_IOPadIOVdd``         3300, 408
36   IOVSS            east   ``sg13g2_IOPadIOVss``         3300, 585
37   VDD              east   ``sg13g2_IOPadVdd``           3300, 762
38   VSS              east   ``sg13g2_IOPadVss``           3300, 939
39   ``trst_n``       east   ``sg13g2_IOPadIn``            3300, 1116
40   ``tdi``          east   ``sg13g2_IOPadIn``            3300, 1292
41   ``tms``          east   ``sg13g2_IOPadIn``            3300, 1469
42   ``tck``          east   ``sg13g2_IOPadIn``            3300, 1606
43   ``tdo``          east   ``sg13g2_IOPadTriOut16mA``    3300, 1686
44   VDD              east   ``sg13g2_IOPadVdd``           3300, 1823
45   VSS              east   ``sg13g2_IOPadVss``           3300, 1999
46   IOVSS            north  ``sg13g2_IOPadIOVss``         2959, 2302
47   IOVDD            north  ``sg13g2_IOPadIOVdd``         2708, 2302
48   VSS              north  ``sg13g2_IOPadVss``           2457, 2302
49   VDD              north  ``sg13g2_IOPadVdd``           2205, 2302
50   ``clk``          north  ``sg13g2_IOPadIn``            1703, 2302
51   ``rst_n``        north  ``sg13g2_IOPadIn``            1451, 2302
52   VSS              north  ``sg13g2_IOPadVss``           1200, 2302
53   VDD              north  ``sg13g2_IOPadVdd``           948, 2302
54   IOVSS            north  ``sg13g2_IOPadIOVss``         697, 2302
55   IOVDD            north  ``sg13g2_IOPadIOVdd``         446, 2302
56   VSS              west   ``sg13g2_IOPadVss``           105, 1990
57   VDD              west   ``sg13g2_IOPadVdd``           105, 1793
58   ``stat_fault``   west   ``sg13g2_IOPadOut16mA``       105, 1597
59   ``trig_done``    west   ``sg13g2_IOPadOut16mA``       105, 1400
60   ``trig_ping``    west   ``sg13g2_IOPadIn``            105, 1204
61   VSS              west   ``sg13g2_IOPadVss``           105, 1008
62   VDD              west   ``sg13g2_IOPadVdd``           105, 811
63   IOVSS            west   ``sg13g2_IOPadIOVss``         105, 615
64   IOVDD            west   ``sg13g2_IOPadIOVdd``         105, 418
===  ===============  =====  ============================  ==============

The north edge has an empty slot east of ``clk``. The pad cells are 80 um wide and 180 um deep,
the corner cells 180 um square, and I/O fillers close the ring. On the south edge the pads abut,
except for a 5 um filler on each side of every supply pad.

The input pads are plain receivers with no pull resistor, and every output pad except ``tdo``
drives at all times. ``tdo`` is in high impedance outside Shift-IR and Shift-DR, so a board that
chains the TAP to another device should give its TDI a pull-up.

Supplies
--------

=========  =====  ==============================  ============================================
supply     pads   cell                            nominal, and the range that timing covers
=========  =====  ==============================  ============================================
VDD        6      ``sg13g2_IOPadVdd``             1.2 V core, 1.08 to 1.32 V
VSS        6      ``sg13g2_IOPadVss``             core ground
IOVDD      7      ``sg13g2_IOPadIOVdd``           3.3 V pad ring, 3.0 to 3.6 V
IOVSS      7      ``sg13g2_IOPadIOVss``           pad ring ground
=========  =====  ==============================  ============================================

Every VDD and VSS pad must be bonded. The core grid takes its current from all twelve, and the
static drop and current density were checked with all of them fed. The I/O supply pads join the
pad ring's own rails by abutment. The timing corners pair the core and I/O voltages as the kit's
Liberty does: 1.08 V with 3.0 V at 125 C, 1.2 V with 3.3 V at 25 C, and 1.32 V with 3.6 V at
-40 C.

Power at the sustained workload, in which the lanes compress and the back end resolves soundings
at once, is 34.08 mW at typ_1p20V_25C (r22 sign-off). Taken as core current, that is 28 mA, or
under 5 mA a VDD pad. The static drop at that power, with the six VDD and six VSS pads as the
sources, is 1.42 mV on VDD and 1.44 mV on VSS (0.12% of 1.2 V, against a limit of 1.6%), and the
grid's worst current density is 17.4% of the technology's DC limit (against 56%); see Power
grid below. The sounding
bus into its board load draws on IOVDD on top of this. For example ``sd_clk`` alone, 10 pF at
28.8 MHz and 3.3 V, takes 3.1 mW. Memory BIST tests one macro at a time and stays below the
functional peak.

Board loads and drive
---------------------

Timing is analysed with the board modelled as follows. A board that loads or drives the chip
harder than this has less margin than the timing reports show.

======================================  =====================================================
pins                                    board model in the constraints
======================================  =====================================================
``clk``, ``sb_clk``, ``tck``            ideal source with a 0.31 ns edge
every other input                       driven through a cell like ``sg13g2_buf_4``
every output                            10 pF
``tdo``                                 3 pF, a point-to-point run to the next TDI
======================================  =====================================================

The board loads are above the pads' own Liberty limits of 2.1 pF (``sg13g2_IOPadOut16mA``) and
2.2 pF (``sg13g2_IOPadTriOut16mA``). Their delay tables reach 15 pF, so the delays are computed
within the tables, and sign-off accepts the excess with that reason. The budgets at the pins
are given in :doc:`interface`, section Timing at the pins. In short, the sample bus must be
valid from 15.6 ns after the rising edge of ``sb_clk``, the sounding bus is valid 13.9 ns before
each rising edge of ``sd_clk``, the TAP has 45 ns each way against ``tck``, and ``trig_done`` and
``stat_fault`` hold every value for at least four ``clk`` cycles.

Clocks
------

=============  =========  ========================  ===============================================
clock          pin        source                    frequency
=============  =========  ========================  ===============================================
``clk``        input      board oscillator          115.2 MHz (8.680 ns); 25 MHz in scan
``sb_clk``     input      host, with the sample     28.8 MHz, asynchronous to ``clk``
                          bus
``tck``        input      tester or JTAG probe      up to 10 MHz, and at most a quarter of
                                                    the ``clk`` frequency
``sd_clk``     output     ``clk`` divided by four   28.8 MHz, forwarded with the sounding bus
=============  =========  ========================  ===============================================

``clk`` must run whenever the chip is out of reset, and also during MBIST and while a STATUS
clear is pending, because the TAP's requests are taken in the ``clk`` domain. ``sb_clk`` must run
when ``rst_n`` is released, because the sample domain leaves reset through a synchroniser of its
own. The quarter-frequency rule for ``tck`` comes from the run request and the STATUS clear
request, which ``clk`` must see through a two-flop synchroniser. ``sd_clk`` runs continuously out
of reset and is low while ``rst_n`` is low. In SCAN_MODE the ``sb_clk`` and sounding domains run
on ``clk`` through their test clock multiplexers.

Resets
------

The two resets are independent. ``rst_n`` never touches the TAP, and ``trst_n`` never touches the
datapath.

====================  ==========================================  ==============================
reset                 clears                                      leaves alone
====================  ==========================================  ==============================
``rst_n`` low         datapath, FIFOs, configuration, replica     TAP state and instruction,
                      and history flags, fault causes; stops a    boundary-scan register,
                      running MBIST at once                       ``test_mode``
``trst_n`` low        TAP to Test-Logic-Reset, instruction to     datapath, configuration,
                      IDCODE, boundary-scan register,             fault causes
                      ``test_mode``; ends a running MBIST
                      through its exit, which sets BIST_ABORT
five ``tck`` cycles   as ``trst_n``                               as ``trst_n``
with ``tms`` high
====================  ==========================================  ==============================

``rst_n`` is taken asynchronously and released through a synchroniser in each clock domain, so
``clk`` must run for the release to take effect. After the release the chip clears its delay
lines and phase histories, which takes 512 ``clk`` cycles (4.4 us), and then takes packets.
Packets that arrive during the clear wait in the sample FIFO. A new replica must be sent before
the first ping.

At power-up the board should hold ``rst_n`` low until VDD, IOVDD and ``clk`` are stable, and
should either pulse ``trst_n`` or hold ``tms`` high for five ``tck`` cycles, so that the TAP does
not start in a test instruction. A board without a test connector can tie ``trst_n`` to
``rst_n``, or low, and ``tms`` high. ``trst_n`` should be released while ``tms`` is high.

Test access
-----------

All test access goes through the IEEE 1149.1 TAP on the east edge. The instruction register has
4 bits, captures ``0101``, and holds IDCODE after a TAP reset. Every data register shifts LSB
first. ``tdo`` changes on the falling edge of ``tck``. In the timed netlist runs of r22 it follows
that edge at the pins by 4.42 ns at the slow corner and 1.93 ns at the fast one, into 3 pF,
against the 4.74 ns that the TAP's 45 ns each way leave at 10 MHz.

=========  ==============  ==================================  ======
code       instruction     register between ``tdi`` and        length
                           ``tdo``
=========  ==============  ==================================  ======
``0000``   EXTEST          boundary scan, pads driven from     33
                           the update stage
``0001``   IDCODE          ``0x15B50001``                      32
``0010``   SAMPLE/PRELOAD  boundary scan                       33
``1000``   MBIST_RUN       one bit, captures 0                 1
``1001``   MBIST_STATUS    MBIST result                        123
``1010``   SCAN_MODE       boundary scan, ``test_mode`` = 1    33
``1011``   STATUS          fault status, cleared on Update-DR  32
``1111``   BYPASS          one bit, captures 0                 1
=========  ==============  ==================================  ======

Every code not in the table selects BYPASS. The fields of MBIST_STATUS and STATUS are given in
:doc:`interface`.

Boundary scan
~~~~~~~~~~~~~

The boundary-scan register has one cell on each of the 33 signal pads other than the five TAP
pads, in the order given in :doc:`interface`, section Boundary-scan register. For a board
interconnect test the pads fall into three groups.

===============================================  ================================================
pads                                             in EXTEST
===============================================  ================================================
``sd_clk``, ``sd_valid``, ``sd_data[7:0]``,      driven from the update stage, which loads on the
``trig_done``, ``stat_fault``                    falling edge of ``tck`` in Update-DR; their cells
                                                 capture the core's value, not the pad
``sb_clk``, ``sb_valid``, ``sb_data[15:0]``,     observed; the pad still reaches the core, so
``trig_ping``, ``clk``, ``rst_n``                the datapath runs on what the board applies
``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``,  not in the register
supply pads
===============================================  ================================================

Because the core still sees the inputs in EXTEST, the board should keep ``trig_ping`` and
``sb_valid`` low during an interconnect test, or assert ``rst_n``. The ``sd_clk`` cell captures the
phase of the clock divider, which cannot be predicted from ``tck``, so a test must mask it.

Scan chains
~~~~~~~~~~~

Eight internal chains hold every flop that ``clk`` clocks in test mode. Chain i runs from
``sb_data[i]`` to ``sd_data[i]``, and ``sb_valid`` is the scan enable. Flops on ``tck`` (the
TAP, the boundary-scan register and the TDO flops) are not in the chains.

=====  ============  ============  ===========  ====================
chain  scan input    scan output   flops (r28)  lockup latches (r28)
=====  ============  ============  ===========  ====================
0      sb_data[0]    sd_data[0]    1,059        1
1      sb_data[1]    sd_data[1]    1,058        1
2      sb_data[2]    sd_data[2]    1,059        1
3      sb_data[3]    sd_data[3]    1,058        1
4      sb_data[4]    sd_data[4]    1,059        1
5      sb_data[5]    sd_data[5]    1,058        3
6      sb_data[6]    sd_data[6]    1,059        3
7      sb_data[7]    sd_data[7]    1,058        3
=====  ============  ============  ===========  ====================

That is 8,468 flops, in r22 and in r28 (``make scan-shift``). The lockup latches are not counted in
the length, because they add no shift cycle. A scan test runs as follows.

#. Hold ``rst_n`` low and load SCAN_MODE through the TAP. ``test_mode`` changes on the falling
   edge of ``tck`` in Update-IR, and the clock multiplexers switch at that moment, so the core
   must be in reset.
#. Raise ``sb_valid``, move the TAP to Shift-DR and park it there, then release ``rst_n``. In test
   mode every domain reset is ``rst_n`` from its pad through a delay line, and ``rst_n`` stays high
   through every pattern.
#. For each pattern, with ``sb_valid`` high, give ``clk`` at least 1,059 cycles at 25 MHz, applying
   the scan inputs on ``sb_data[7:0]`` and reading the scan outputs on ``sd_data[7:0]``. The
   constraints take the scan inputs as arriving up to 20 ns after the rising edge of ``clk`` at
   its pin, and the scan outputs as needed 20 ns before the next edge.
#. Lower ``sb_valid`` and give one ``clk`` pulse to capture, then raise it again. Like the scan
   inputs, ``sb_valid`` may change from the rising edge of ``clk`` at its pin to 20 ns after it:
   it falls within 20 ns after the last shift edge and rises within 20 ns after the capture edge.
   Mode capture times it so against ``clk``, and ``rst_n`` (the test-mode reset) in the same
   window. In run r28 the worst setup of ``clk``'s paths in that mode is +9.37 ns and the worst
   recovery +12.31 ns at the slow corner, and hold is met with +0.021 ns at the fast corner. In SCAN_MODE the core takes
   ``sb_valid``, ``sb_data`` and ``trig_ping`` from the boundary-scan input cells, which are
   loaded through ``tdi``, so these cells are part of each pattern.
#. To leave, assert ``rst_n``, load BYPASS or reset the TAP, release ``rst_n`` and send a replica.

The boundary-scan register shifts on ``tck`` while ``sb_valid`` is high, alongside the chains, and
its output cells capture the core's values while ``sb_valid`` is low. Mode capture bounds the path
from ``sb_valid`` to the register's capture select by one ``clk`` period from the ``clk`` edge, the
bound between ``clk`` and ``tck``, and does not check its hold against ``tck``, so the tester changes
``sb_valid`` away from the rising edges of ``tck``. ``make scan-shift`` checks
the chain lengths and links on the stitched netlist, and the capture pulse has not been simulated.
No ATPG patterns have been generated yet.

Memory BIST
~~~~~~~~~~~

MBIST_RUN runs March C- on all eleven SRAM macros at the core clock, one macro at a time, and
MBIST_STATUS reads the result. A tester does the following.

#. Load MBIST_RUN and enter Run-Test/Idle. The request is set on the falling edge of ``tck`` in
   Run-Test/Idle, so ``tck`` may stop low there, and the run starts when it reaches ``clk``.
#. Stay in Run-Test/Idle for the length of the march. Any Update-IR or TAP reset
   before the end aborts the run, and asserting ``rst_n`` stops it at once.
#. Load MBIST_STATUS and shift 123 bits. Bit 0 is ``all done`` and bit 1 ``all pass``. For a
   failing macro m, bit 3 + 11m is set and bits 4 + 11m upwards give its first failing address.
#. Assert ``rst_n`` and send a replica before functional use, because the march overwrites every
   macro.

The length of the march was measured at the pins of the routed netlist, at 115.2 MHz and a
10 MHz ``tck``, by repeating the run with shorter and shorter waits (``make netlist-sims``
measures it again on each netlist). On run r26's routed netlist before its ECO, with the run
request on the falling edge of ``tck``, the count is that of r13 and r22. With 3,784 ``tck``
cycles from the Update-IR of MBIST_RUN to the Update-IR of MBIST_STATUS, the read shows all done
and all pass, and with one cycle fewer it shows the run aborted. That is 378.4 us, or 43,594 ``clk`` cycles, of
which 43,520 are the march itself. A test program should wait at least 48,000 ``clk`` cycles
(417 us), which the testbench also allows. At another ``tck`` frequency the wait scales with
``clk``, not with ``tck``.

Status
~~~~~~

``stat_fault`` is high while any fault cause is set. STATUS reads the causes through the TAP
without disturbing the datapath, and its Update-DR clears the causes that the read captured, so
a board can poll it at any time. A CONTROL packet on the sample bus clears them too.

Boundary-scan description
-------------------------

The BSDL of the chip, ``spirula.bsd``, is written from the RTL by ``flow/scripts/bsdl.py``, so
there is no hand-kept copy of the cell order or the opcodes to drift from the design. The script
uses Python's standard library alone and writes into a build folder (``--out``, by default
``build/bsdl/``). The file is not committed. A copy for a customer is taken from a build of the
released RTL. ``make bsdl`` writes it and then checks it against the RTL through the TAP.

The description follows IEEE 1149.1-2001 (``STD_1149_1_2001``). Each part is read as follows.

======================================  =====================================================
part of the BSDL                        where the script reads it
======================================  =====================================================
port list                               the ports of ``rtl/spirula.sv``, plus the supply pads
                                        as the linkage ports ``VDD``, ``VSS``, ``IOVDD`` and
                                        ``IOVSS``
pin map                                 the pad lists of ``flow/scripts/floorplan.tcl``
TAP ports                               the pins of ``tap_ctrl`` followed through the core and
                                        the pad ring; the ``tck`` limit of 10 MHz comes from
                                        the ``tck`` clock in ``design.json``
IR length, opcodes, Capture-IR value,   the ``IR_`` parameters, the Capture-IR load and
IDCODE                                  ``IDCODE_VALUE`` in ``rtl/tap_ctrl.sv``, whose part
                                        number is the define ``SPIRULA_PART_NUMBER`` of the
                                        level's design file
register of each instruction            the ``select_`` decodes in ``tap_ctrl`` and the shift
                                        of its shared register
boundary register                       ``CELLS``, ``OUTPUT_CELLS``, ``parallel_in`` and the
                                        update stage in ``rtl/bsr.sv``; each output cell is
                                        followed through ``test_ctrl`` to the pad it drives
======================================  =====================================================

The die has no package yet, so the pin map numbers the 64 pads by their position in the pad ring,
anticlockwise from the west end of the south edge: ``sb_clk`` is pin 1, ``sd_clk`` pin 34,
``tdo`` pin 43 and ``rst_n`` pin 51. Once a package is chosen, its bonding order replaces this
numbering in the script.

Instructions
~~~~~~~~~~~~

The instruction register is 4 bits long and captures ``0101``. Codes that ``tap_ctrl`` does not
decode select the bypass register, so the BSDL lists all of them under BYPASS, with ``1111``
first. The four instructions that the test structure calls private are named in
``INSTRUCTION_PRIVATE``, and ``REGISTER_ACCESS`` gives their registers.

=========  =============  ============================  ======  ========
code       instruction    register                      bits    access
=========  =============  ============================  ======  ========
``0000``   EXTEST         BOUNDARY                      33      public
``0001``   IDCODE         DEVICE_ID (``0x15B50001``)    32      public
``0010``   SAMPLE,        BOUNDARY                      33      public
           PRELOAD
``1000``   MBIST_RUN      BYPASS                        1       private
``1001``   MBIST_STATUS   MBIST_RESULT                  123     private
``1010``   SCAN_MODE      BOUNDARY                      33      private
``1011``   STATUS         FAULT_STATUS                  32      private
others     BYPASS         BYPASS                        1       public
=========  =============  ============================  ======  ========

Boundary register
~~~~~~~~~~~~~~~~~

The register has 33 cells, cell 0 next to ``tdo``, in the order of :doc:`interface`, section
Boundary-scan register.

===================================  =====  ========  ====  ==========================================
pins                                 cell   function  safe  reason
===================================  =====  ========  ====  ==========================================
``sd_clk``, ``sd_valid``,            BC_1   OUTPUT2   0     capture the core's value and drive the pad
``sd_data``, ``stat_fault``,                                from an update stage in EXTEST; the safe
``trig_done``                                               value is the update stage's value after a
                                                            TAP reset, which keeps ``sd_valid`` and
                                                            ``trig_done`` inactive
``sb_data``, ``sb_valid``,           BC_4   INPUT     X     capture the pad and have no update stage
``sb_clk``, ``trig_ping``, ``clk``,
``rst_n``
===================================  =====  ========  ====  ==========================================

Every output pad is two-state and ``tdo`` is not in the register, so the description has no
control cells and no OUTPUT3 cells. The chip has no compliance-enable pin, so there is no
``COMPLIANCE_PATTERNS`` attribute either. The steering of the input cells into the core in
SCAN_MODE is private and is not described by the cell types. The ``DESIGN_WARNING`` attribute
says that the ``sd_clk`` cell captures the divider phase (not predictable from ``tck``), that the
input pins still reach the core in EXTEST, that SCAN_MODE takes ``sb_valid`` as the register's
scan enable, and that the manufacturer field of the IDCODE is 0.

Check
~~~~~

``tests/bsdl/bsdl_check.py`` reads the generated file and nothing of the RTL, so it tests the
description rather than repeating the script. It first checks the file on its own: the cells are
numbered 0 to ``BOUNDARY_LENGTH`` - 1, every signal pin other than the TAP pins has exactly one
cell, INPUT cells sit on inputs and OUTPUT2 cells on outputs, every opcode is 4 bits long and
``1111`` is BYPASS. It then runs ``tests/bsdl/tb_bsdl.sv`` in Verilator on the chip's RTL, built
with two jobs and reused while no source is newer. The bench drives the TAP pins with the
testbench's ``tb_tap_driver`` at 10 MHz and keeps ``clk`` stopped. In order, it checks that:

#. every opcode of the BSDL selects a register of the length the BSDL gives, by shifting a 16-bit
   marker through it (``sb_valid`` is held high, because SCAN_MODE shifts only with its scan
   enable high),
#. IDCODE reads the value of ``IDCODE_REGISTER``,
#. in SAMPLE, each input cell captures the pin that the BSDL names for it, over 12 patterns,
#. after a PRELOAD and the load of EXTEST, each output pin shows the cell that the BSDL names for
   it, and again after each of 11 further patterns shifted in EXTEST, while the input cells keep
   capturing their pins.

Pattern p sets cell c to bit p/2 of c, inverted for odd p. Any two cells therefore differ in at
least one pattern, and every cell sees both values, so a swapped pair or a cell on the wrong pin
fails. ``--spoil input`` swaps the pins of the first two INPUT cells (10 and 11, ``sb_data(15)``
and ``sb_data(14)``) in a copy of the file, and ``--spoil output`` those of the first two output
cells (0 and 1, ``sd_clk`` and ``sd_valid``). ``make bsdl`` runs the check and both spoiled copies,
which must fail.

=========================  ===================================================================
run                        result
=========================  ===================================================================
check of ``spirula.bsd``   pass: 17 opcodes, IDCODE, 12 SAMPLE and 12 EXTEST patterns
``--spoil input``          fails as required: 6 mismatches on cells 10 and 11 (SAMPLE patterns
                           0 and 1, EXTEST pattern 1)
``--spoil output``         fails as required: 4 mismatches on ``sd_clk`` and ``sd_valid``
                           (EXTEST patterns 0 and 1)
=========================  ===================================================================

``make bsdl`` takes about half a minute, nearly all of it the Verilator build. The check does
not cover what the output cells capture from the core, the effect of MBIST_RUN beyond its one-bit
register (the main testbench runs the memory BIST), or the private SCAN_MODE steering (covered by
the scan shift simulation). The file has not been read by a third-party BSDL tool.

Power grid
----------

The IR drop and current density come from the whole sign-off run on the final database: its
``ir`` check solves each rail statically at the sustained workload's power (typ_1p20V_25C), fed
at the six VDD or VSS pads, and ``make layout-checks`` reads the currents that it writes
(``tests/layout/current_density.py``) and draws the map below (``tests/layout/ir_map.py``).
Excerpt of run r22, worst place of each rail and layer against the technology LEF's DC limit
(the limit of the plan is 56%):

=========  ==========  ===========  ==========  ==========================================
layer      VDD         VSS          limit       worst place (rail)
=========  ==========  ===========  ==========  ==========================================
Metal1     14.40%      **17.42%**   1 mA/um     (1990.5, 1519.6), a 0.24 um rail (VSS)
Metal2     0.23%       0.27%        2 mA/um
Metal3     1.15%       1.24%        2 mA/um     the pad straps, 18 um wide
Metal4     1.16%       1.75%        2 mA/um
Metal5     1.33%       1.27%        2 mA/um     the SRAMs' macro grid, 2 um stripes
TopMetal1  1.23%       2.16%        15 mA/um
TopMetal2  1.55%       1.19%        16 mA/um
Via1-Via3  10.59%      8.49%        0.4 mA/cut
Via4       10.59%      12.23%       0.4 mA/cut
TopVia1    8.37%       6.69%        1.4 mA/cut
TopVia2    5.24%       8.60%        10 mA/cut
=========  ==========  ===========  ==========  ==========================================

Static drop (r22 sign-off): 1.42 mV on VDD (0.118%), worst at (1326.7, 1507.8) um, and 1.44 mV
on VSS (0.120%), worst at (1464.4, 1837.4) um, both in the logic of the core's upper half between
the SRAM rows, far from every pad; the limit is 1.6%.

.. figure:: images/spirula_ir_r22.png

   Static IR drop of run r22, VDD left and VSS right, each in 10 um squares coloured by the worst
   drop of the cell pins in them: white at none, yellow at half the rail's worst drop, red at its
   worst. Grey squares hold no cell pin (the SRAMs and the pad ring). Drawn by
   ``tests/layout/ir_map.py`` from the sign-off run's reports.

The two parts at the board
--------------------------

The two parts share the pinout, the pad ring, the registers and the protocols, and a board built
for one takes the other. They differ in the number of compression lanes, which the design file of
each sets as a define, and in what follows from it:

===============================  ==============================  ==============================
                                 ``spirula`` (release 1.0)       ``spirula_two_lane``
===============================  ==============================  ==============================
design file                      ``design.json``                 ``designs/spirula_two_lane.json``
compression lanes                1                               2
longest replica                  128 taps                        256 taps
IDCODE                           ``0x15B50001``                  ``0x15B52001``
BSDL                             ``build/bsdl/spirula.bsd``      ``build/spirula_two_lane/bsdl/spirula.bsd``
die                              3,405 x 2,407.86 um             3,405 x 2,509.92 um
power at the workload            34.08 mW, 128 taps (r25)        49.18 mW, 256 taps (d07)
hand-off views                   ``build/flow/handoff/``         ``build/spirula_two_lane/flow/handoff/``
===============================  ==============================  ==============================

Both BSDL files name the entity ``spirula`` and differ in their IDCODE, so a test program
must pick the file by the IDCODE that it reads. The derivative's die is 102.06 um taller, so the
pad coordinates of the table in Pads hold for release 1.0 only; the derivative's come from its
own LEF abstract. A supply sized for the two-lane part also serves release 1.0.

Hand-off views
--------------

``make -C flow handoff`` writes the views of the final database into ``build/flow/handoff/``
(``make -C flow handoff LEVEL=spirula_two_lane``: ``build/spirula_two_lane/flow/handoff/``),
each from committed scripts (``flow/scripts/handoff*.tcl``); none of them is committed.

==========================  ==========================================================================
file                        contents
==========================  ==========================================================================
``spirula.gds``             the whole chip as the GDS stage streams it: the kit's cell, pad and
                            SRAM layouts, the seal ring and the metal and active fill
``spirula.lef``             abstract of the chip (``write_abstract_lef``), occupied layers bloated
``spirula.v``               netlist without the filler and decoupling cells, for simulation and
                            timing
``spirula_physical.v``      netlist with every instance and the supply connections, for LVS and
                            power
``spirula_MODE.sdc``        the constraints of each mode (func, mbist, shift, bscan, capture) as
                            sign-off reads them, from ``constraints/MODE.sdc`` on the final
                            database with propagated clocks, written out flat, one session a mode
``spirula_CORNER.spef``     parasitics at slow (maximum RC), typical and fast (minimum RC), extracted
                            with the kit's rules and the capacitance scaled as sign-off scales it
``spirula_CORNER.lib``      timing model of the chip at each corner (``write_timing_model`` under
                            mode func), one session a corner, since a session with several corners
                            gives the fast model the slow clock-to-output
==========================  ==========================================================================

The IR drop and current density of each rail and layer come from the sign-off run on the same
database, not from the flow (see Power grid above).

Known limits of this build
--------------------------

* Release 1.0 is built with one lane, so the longest replica is 128 taps. A REPLICA packet with
  more taps is dropped and sets PKT_ERROR. The requirements' peak-power workload names a
  256-tap replica, which needs the two lanes of the derivative.
* The current layouts are runs r29 (``spirula``) and d11 (``spirula_two_lane``), both signed off
  (``SIGNOFF PASS``, one ``make signoff`` from a clean checkout); the README gives their commits,
  margins and open items. Two of the kit's rules that the whole sign-off run does not check are
  broken: TM2.bR between the TopMetal2 core rings in r29's GDS (d11's grid has the same 2 um
  gap), and the antenna ratio at an SRAM input in d11's GDS (the README's Known issues). The flow
  from c6a4612 mends both causes.
* With the delays of r13 at the slow corner, MBIST reported five macros failing at 115.2 MHz.
  On r29's netlist, whose setup is met, MBIST passes on every macro at 115.2 MHz with the slow
  and the fast delays (``make netlist-sims``), as on r19's.
* ``tck`` must stay at or below a quarter of the ``clk`` frequency, and ``clk`` must run for
  MBIST, for the STATUS clear and for the release of ``rst_n``.
* Mode capture is timed on ``clk`` at the period of shift and, unlike shift, leaves the scan
  enable (``sb_valid``) and the test-mode reset (``rst_n``) free as inputs against ``clk``, so it
  times the capture pulse, the scan-enable paths and the reset's recovery and removal. Shift holds
  both at 1. No ATPG patterns exist yet.
* The input pads have no pull resistors, so no input may be left floating on the board.
