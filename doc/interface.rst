Spirula-SBP interface specification
===================================

Spirula-SBP is seen by the system through two buses and a handful of control pins. The host
streams samples and configuration on the 16-bit sample bus, triggers each ping on ``trig_ping``,
and reads binned soundings from the 8-bit sounding bus. ``stat_fault`` flags an error, whose
cause is read through the TAP. This document gives everything that is visible at the pins and
through the TAP, in enough detail to verify the chip from outside. It holds for both parts of the
chip, release 1.0 and the two-lane derivative, except where `Parts`_ says otherwise. The
arithmetic behind the soundings is in the compression and sounding sections of the specification.

Pins
----

All signal pads are 3.3 V I/O cells of the kit. Inputs use ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA`` and ``tdo`` the tri-state ``sg13g2_IOPadTriOut16mA``.

=================  =====  ======================================================  =============
pin                dir    function                                                clock
=================  =====  ======================================================  =============
``clk``            in     core clock, 115.2 MHz                                   --
``rst_n``          in     chip reset, active low, asynchronous assertion          --
``sb_clk``         in     sample bus clock, 28.8 MHz, forwarded by the host       --
``sb_valid``       in     sample bus beat valid; scan enable in scan mode         ``sb_clk``
``sb_data[15:0]``  in     sample bus beat; bits 7 to 0 are scan inputs in scan    ``sb_clk``
                          mode
``sd_clk``         out    sounding bus clock, ``clk`` divided by four             --
``sd_valid``       out    sounding byte valid                                     ``sd_clk``
``sd_data[7:0]``   out    sounding byte; scan outputs in scan mode                ``sd_clk``
``trig_ping``      in     ping trigger, asynchronous, high for at least four      --
                          ``clk`` cycles
``trig_done``      out    high for four ``clk`` cycles when a ping's last byte    ``clk``
                          has left
``stat_fault``     out    sticky fault flag                                       ``clk``
``tck``            in     TAP clock, up to 10 MHz                                 --
``tms``            in     TAP mode select                                         ``tck``
``tdi``            in     TAP data in                                             ``tck``
``tdo``            out    TAP data out, changes on the falling edge of ``tck``,   ``tck``
                          driven only in Shift-IR and Shift-DR
``trst_n``         in     TAP reset, active low, asynchronous                     --
=================  =====  ======================================================  =============

The pad order on each edge and the supply pads are given in the plan.

Timing at the pins
~~~~~~~~~~~~~~~~~~

==========================  ==========================================================
interface                   budget
==========================  ==========================================================
sample bus                  ``sb_valid`` and ``sb_data`` valid from 15.6 ns after the
                            rising edge of ``sb_clk`` at the pin until the next edge
sounding bus                ``sd_valid`` and ``sd_data`` change on the falling edge of
                            ``sd_clk``; the chip meets a 13.9 ns output delay against
                            the rising edge at the pin, into 10 pF
TAP                         45 ns each way against ``tck``; ``tdo`` into 3 pF
``trig_done``,              registered in the ``clk`` domain; each new value is held
``stat_fault``              for at least four ``clk`` cycles, so the receiver has four
                            cycles (34.7 ns) less the 10 pF pad delay
``trig_ping``               asynchronous; it must stay high for at least four ``clk``
                            cycles, and is synchronised inside
==========================  ==========================================================

Sample bus
----------

The host sends packets. A packet is one unbroken run of ``sb_valid`` high, one 16-bit beat on
each rising edge of ``sb_clk``. ``sb_clk`` may stop only after the second rising edge that follows
a packet's last beat. The first beat is the header, with the packet type in bits 15 to
12 and an argument in bits 11 to 0. Payload beats follow. Signed values are two's complement,
and every field of a configuration packet is a whole beat, unsigned.

=====  ============  ==========  ==============  ============================================
type   packet        argument    payload beats   payload
=====  ============  ==========  ==============  ============================================
1      SAMPLE        0           16              stave 0 I, stave 0 Q, stave 1 I, ... stave 7 Q
2      REPLICA       K, taps     2K              tap 0 I, tap 0 Q, ... tap K-1 Q, in the
                                                 order they are transmitted
3      BASELINES     0           4               short baseline 1, short baseline 2, long
                                                 baseline (10 um units), array tilt (2^-16
                                                 turn)
4      SOUND_SPEED   0           1               sound speed (1/16 m/s units)
5      WAVELENGTH    0           1               carrier wavelength (10 um units)
6      WINDOW        0           4               window start (samples), window length
                                                 (cells), block size (cells), average window
                                                 (cells)
7      SCALING       0           2               compression shift (bits 4 to 0), bin width
                                                 (cm)
8      CONTROL       0           1               bit 0 clears the fault causes, bit 1
                                                 invalidates the phase histories
=====  ============  ==========  ==============  ============================================

Staves 0 to 3 are the port array and 4 to 7 the starboard array, stave 0 and 4 at the reference
end. The array tilt is the depression of the array's broadside below horizontal.

A packet is dropped, and sets fault cause PKT_ERROR, when its type is not in the table, when its
run of ``sb_valid`` is longer or shorter than the header asks for, or when a field is out of
range:

=======================  =========================================================
field                    accepted range
=======================  =========================================================
replica taps K           1 to the longest replica of the part (see `Parts`_)
window length            1 to 512, and at most twice the block size
block size               1 to 256
average window           1 to 16
bin width                1 to 65,535
compression shift        0 to 31
=======================  =========================================================

Configuration packets write a shadow set, which takes effect at the next accepted trigger and
never changes a ping in flight. After ``rst_n`` the shadow set holds:

==================  =================  ======================
field               reset value        meaning
==================  =================  ======================
window start        0                  samples
window length       256                cells
block size          256                cells
average window      1                  cell
compression shift   8                  bits
bin width           100                1 m
sound speed         24,000             1,500 m/s
wavelength          50                 0.5 mm
short baseline 1    50                 0.5 mm
short baseline 2    75                 0.75 mm
long baseline       200                2 mm
array tilt          0x1555             30 degrees
==================  =================  ======================

Replica
~~~~~~~

A REPLICA packet carries the transmitted waveform in transmit order. The chip stores it reversed,
so that the compression is a matched filter whose peak falls K-1 samples after the echo starts.
Its taps are written as they arrive, so the first tap makes the stored replica invalid, and only
a complete, correct packet makes it valid again with its new length. A packet that fails its
checks part-way therefore destroys the old replica, and the host must send a whole one before
the next ping.

A REPLICA packet whose header arrives while a ping is active (from its accepted trigger until
its window's last cell has been compressed) is dropped whole and sets REPLICA_DROPPED; the stored
replica stays as it was.

Pings
-----

A rising edge of ``trig_ping`` asks for a ping. It is accepted only when all of these hold:

- no window is active, that is the previous ping's last window cell has been compressed
- the back end holds at most one unfinished block, so that an echo bank is free
- the stored replica is valid
- the memories have been cleared after ``rst_n``
- memory BIST is not running

Otherwise the trigger is ignored, TRIG_REFUSED is set and no ``trig_done`` follows. A
``trig_ping`` that is already high when ``rst_n`` is released counts as a rising edge, and is
refused with TRIG_REFUSED. An accepted
trigger copies the shadow configuration, the replica length and the ping's sequence number into
a ping descriptor, which travels with the ping's blocks through the chip. Sequence numbers count
accepted triggers from 0 after ``rst_n`` and wrap at 256.

The first SAMPLE packet that completes after the trigger is sample 0 of the ping. At the pins, a
SAMPLE packet that ends (the rising edge of ``sb_clk`` after its last beat) less than eight ``clk``
cycles before the rising edge of ``trig_ping`` may be sample 0 or the last sample before time
zero. Samples
``start`` to ``start + length - 1`` are compressed, and sample ``start + i`` gives range cell
``i``. Cells ``0`` to ``B-1`` form the first block and the rest the second, where B is the block
size. Each block fills one bank of the echo lines. When the back end still holds the bank that a
block needs at the block's first cell, the ping's window ends at the block before it,
ECHO_OVERRUN is set and the ping finishes normally with the cells it has.

Sounding bus
------------

The chip sends one byte on each ``sd_clk`` cycle in which ``sd_valid`` is high. ``sd_data`` and
``sd_valid`` change on the falling edge of ``sd_clk``, and the receiver samples them on the
rising edge. ``sd_clk`` runs continuously out of reset and is held low while ``rst_n`` is low. Records follow each other with or without idle
cycles in between, and fields are sent most significant byte first.

A ping gives a header record, its sounding records and a trailer record. The header leaves when
the back end has resolved the ping's first cell, so its latency after the first window sample
depends on the replica length, on the part's lane count and on the back end's work on that cell.

============  =====  =========================================================================
record        bytes  content
============  =====  =========================================================================
header        6      0xA5, sequence number, window start (2 bytes), window length (2 bytes, as
                     configured, also for a ping cut by an echo overrun)
sounding      8      {1, 0, 0, 0, 0, 0, side, bin[8]}, bin[7:0], across-track distance (2 bytes,
                     cm), depth (2 bytes, cm), cell count (saturates at 255), XOR of bytes 0 to 6
trailer       6      0x5A, sequence number, soundings sent (2 bytes), cells dropped (2 bytes)
============  =====  =========================================================================

Side is 0 for port and 1 for starboard. A sounding gives the mean across-track distance and the
mean depth of the cells that fell into the bin. At most 512 bins a side are sent per ping.
``sd_data`` is 0 while ``sd_valid`` is low. ``trig_done`` rises two ``clk`` cycles after the
falling edge of ``sd_clk`` that ends the trailer's last byte, and stays high for four ``clk``
cycles.

Status and faults
-----------------

``stat_fault`` is high while any fault cause is set. The causes are sticky:

===  ================  ================================================================
bit  cause             set when
===  ================  ================================================================
0    PKT_ERROR         a packet was dropped for its type, length or a field's range
1    REPLICA_DROPPED   a REPLICA packet arrived while a ping was active
2    TRIG_REFUSED      a trigger was ignored
3    FIFO_OVERFLOW     a beat arrived with the sample FIFO full and was lost
4    ECHO_OVERRUN      a ping's window was cut short because an echo bank was busy
5    BIST_ABORT        MBIST_RUN was ended before it finished
===  ================  ================================================================

A CONTROL packet with bit 0 set clears every cause. The TAP instruction STATUS reads the causes
and clears them on Update-DR, as given under `Test access port`_.

Test access port
----------------

The instruction register is 4 bits long, captures ``0101`` in Capture-IR and holds IDCODE
after a TAP reset. A new instruction takes effect on the falling edge of ``tck`` in
Update-IR. TDO is launched on the falling edge of ``tck`` and is driven only in Shift-IR
and Shift-DR, so the ``tdo`` pad is in high impedance otherwise.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
   * - ``0000``
     - EXTEST
     - boundary scan
     - 33
   * - ``0001``
     - IDCODE
     - device identification
     - 32
   * - ``0010``
     - SAMPLE/PRELOAD
     - boundary scan
     - 33
   * - ``1000``
     - MBIST_RUN
     - one bit, captures 0
     - 1
   * - ``1001``
     - MBIST_STATUS
     - MBIST result
     - 123
   * - ``1010``
     - SCAN_MODE
     - boundary scan, ``test_mode`` = 1
     - 33
   * - ``1011``
     - STATUS
     - fault status
     - 32
   * - ``1111`` and every other code
     - BYPASS
     - bypass, captures 0
     - 1

Every data register shifts LSB first, so bit 0 is the first bit seen on TDO.

IDCODE reads ``0x15B50001`` on release 1.0 and ``0x15B52001`` on the two-lane derivative. Only
the part number differs.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - ``0x1``
   * - 27:12
     - part number
     - ``0x5B50`` (release 1.0), ``0x5B52`` (two-lane derivative)
   * - 11:1
     - manufacturer
     - ``0x000``
   * - 0
     - fixed
     - 1

STATUS captures the fault status of the core. Each bit is synchronised into ``tck`` on its
own, so a cause that is set less than three ``tck`` cycles before Capture-DR may be missed
by that read. It is then seen by the next one. Likewise a cause cleared by an Update-DR can still
read 1 in a read whose Capture-DR comes less than three ``tck`` cycles plus six ``clk`` cycles
after it. Update-DR clears every cause that read 1 at Capture-DR, also one raised again before
the clear takes effect a few ``clk`` cycles later. A cause raised in the ``clk`` cycle of the clear
or after it, or one that read 0 at Capture-DR, stays set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - fault causes (0 PKT_ERROR, 1 REPLICA_DROPPED, 2 TRIG_REFUSED, 3 FIFO_OVERFLOW,
       4 ECHO_OVERRUN, 5 BIST_ABORT, 6 and 7 read 0)
   * - 8
     - replica valid
   * - 9
     - phase history valid, port
   * - 10
     - phase history valid, starboard
   * - 11
     - window active
   * - 12
     - memory clear done (after ``rst_n`` and after MBIST)
   * - 15:13
     - 0
   * - 26:16
     - lane cycles of the most recently compressed sample: ``clk`` cycles from the first tap
       issued to the last, inclusive, for all staves
   * - 31:27
     - 0

Boundary-scan register
~~~~~~~~~~~~~~~~~~~~~~

The register has a cell on every signal pad except the five TAP pads. Cell 0 is next to
``tdo`` and cell 32 next to ``tdi``. The order follows the pad ring along the south edge from
its east end; the west and north cells follow in the order of the table below, which is the
order of the RTL and of the BSDL. Input cells capture the pad. Output cells capture the value
that the core presents to the pad and have an update stage, loaded on the falling edge of
``tck`` in Update-DR, that drives the pad in EXTEST and SCAN_MODE. The cells on ``clk``,
``sb_clk`` and ``rst_n`` only observe. Input cells marked *steered* drive the core in
SCAN_MODE.

.. list-table::
   :header-rows: 1

   * - Cell
     - Pad
     - Type
   * - 0
     - ``sd_clk``
     - output (captures the divider state)
   * - 1
     - ``sd_valid``
     - output
   * - 2 to 9
     - ``sd_data[0]`` to ``sd_data[7]``
     - output
   * - 10 to 25
     - ``sb_data[15]`` to ``sb_data[0]``
     - input, steered
   * - 26
     - ``sb_valid``
     - input, steered
   * - 27
     - ``sb_clk``
     - observe only
   * - 28
     - ``stat_fault``
     - output
   * - 29
     - ``trig_done``
     - output
   * - 30
     - ``trig_ping``
     - input, steered
   * - 31
     - ``clk``
     - observe only
   * - 32
     - ``rst_n``
     - observe only

For example, to drive ``sd_data`` with ``0xA5`` we load SAMPLE/PRELOAD, shift a pattern
with bits 9:2 equal to ``0xA5`` and pass Update-DR, then load EXTEST. The output pads
switch to the update stage on the falling edge of ``tck`` in Update-IR. In EXTEST the input
pads still reach the core, so the datapath keeps running on whatever the board applies.

MBIST result
~~~~~~~~~~~~

MBIST_STATUS captures the result only while the sequencer is idle, as seen through a
synchroniser in ``tck``. A capture during a run or during its exit reads all zeros. The
fields are valid once ``all done`` reads 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - all done (the last run completed without abort)
   * - 1
     - all pass (all done and no macro failed)
   * - 2 + 11m
     - macro m done
   * - 3 + 11m
     - macro m failed
   * - 12 + 11m : 4 + 11m
     - macro m first failing address (9 bits, upper bit 0 for 256-word macros)

Macro m counts from 0 in the test order above, so for example the fail bit of echo2
(m = 7) is bit 80 and its address occupies bits 89:81.

Resets
------

Each reset alone does the following.

``rst_n``
   Clears the datapath, the FIFOs, the configuration (to the values above), the replica-valid
   flag, the phase-history flags and the fault causes. The TAP and ``test_mode`` are left
   alone. While it is low the sample bus accepts nothing and ``sd_valid`` is low. After its
   release the chip writes zeros into the delay lines and phase histories, which takes 512
   ``clk`` cycles, and then starts taking packets. A packet that was running when ``rst_n``
   released is discarded: the sample bus ignores beats until it has seen ``sb_valid`` low, so
   the first packet taken is the next one. The host keeps ``sb_valid`` low on the first four
   rising edges of ``sb_clk`` after the release of ``rst_n``. A packet that starts earlier may be
   ignored without a fault cause. Packets that arrive during the clear wait in the
   sample FIFO.

``trst_n``, or five ``tck`` cycles with ``tms`` high
   Resets the TAP to Test-Logic-Reset, the instruction to IDCODE, the boundary-scan register and
   ``test_mode``. It ends a running MBIST_RUN through its normal exit. The datapath is left
   alone.

Where requests meet
-------------------

=====================================================  ============================================
requests                                               outcome
=====================================================  ============================================
echo write by the lanes and read by the phase engine   the write goes first, the read a cycle later
in the same cycle
replica packet and compression                         the packet is dropped while a ping is active;
                                                       otherwise it is written, and a trigger during
                                                       it is refused with TRIG_REFUSED
configuration packet and a ping in flight              the packet changes only the shadow set
two triggers close together                            the second is ignored unless the first
                                                       ping's window has ended and a bank is free
trigger and the end of a sample packet close together  a packet that ends less than eight ``clk``
                                                       cycles before the trigger's rising edge is
                                                       sample 0 or the last one before time zero
MBIST_RUN during traffic                               samples and triggers are dropped, ``sd_valid``
                                                       goes low, the memories are overwritten;
                                                       ``rst_n`` and a replica are needed afterwards
CONTROL fault clear and a new fault in one cycle       the new fault is kept
STATUS clear and a new fault in one ``clk`` cycle      the new fault is kept
=====================================================  ============================================

Parts
-----

The chip is built as two parts from the same RTL, release 1.0 (``spirula``) and the two-lane
derivative (``spirula_two_lane``). Their pins, packets, registers and timing are the same. They
differ in the number of compression lanes, and so in the longest replica and the compression time,
and in the IDCODE:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Two-lane derivative
   * - LANES
     - 1
     - 2
   * - longest replica
     - 128 taps
     - 256 taps
   * - lane cycles a sample with K taps (STATUS bits 26:16)
     - 8K
     - 4K
   * - lane cycles at the longest replica
     - 1,024
     - 1,024
   * - REPLICA packet longer than the longest replica
     - dropped with PKT_ERROR from K = 129
     - dropped with PKT_ERROR from K = 257
   * - IDCODE
     - ``0x15B50001``
     - ``0x15B52001``

The BSDL of each part carries its own IDCODE. A REPLICA packet whose K is above the longest
replica of the part is dropped whole with its payload when its header is checked, and sets
PKT_ERROR. It writes nothing, so the stored replica, its length and the replica-valid flag stay as
they were, and the next ping uses the old replica. The outcome at each limit is:

.. list-table::
   :header-rows: 1

   * - Taps K
     - Release 1.0
     - Two-lane derivative
   * - 0
     - dropped, PKT_ERROR
     - dropped, PKT_ERROR
   * - 1
     - accepted
     - accepted
   * - 128
     - accepted, 1,024 lane cycles
     - accepted, 512 lane cycles
   * - 129
     - dropped, PKT_ERROR, old replica kept
     - accepted, 516 lane cycles
   * - 256
     - dropped, PKT_ERROR, old replica kept
     - accepted, 1,024 lane cycles
   * - 257 and above
     - dropped, PKT_ERROR, old replica kept
     - dropped, PKT_ERROR, old replica kept

Every accepted length fits the 1,152 cycles of a sample period on both parts, because no sample
takes more than 1,024 lane cycles.
