Sounding processing
===================

The back end turns each finished block of echo cells into soundings. The phase engine
(``phase_eng``) forms the conjugate products of stave pairs (0,1), (0,2) and (0,3) on each side
and sums them over a trailing window. The angle solver (``angle_solver``) turns the six sums into
phases, resolves the long baseline and rotates the range into across-track distance and depth.
The median filter and binner (``median_bin``) reduce the cells of a ping to at most 512 soundings
a side, and the sounding transmitter (``sd_tx``) sends the records on the sounding bus. Port
(staves 0 to 3) is side 0 and starboard (staves 4 to 7) is side 1.

The Python model in ``model/backend.py`` produces the same byte stream bit for bit and is the
reference for every rounding below. Its self-test checks a flat bottom against floating-point
geometry (3 cm per cell) and the wrong-ambiguity case described under the binner.

Phase engine
------------

For cell *i* of a block that starts at cell *f*, with average window *W*, each pair (0,k) of a
side gives

  P\ :sub:`k`\ (i) = sum over j = max(f, i-W+1) .. i of s\ :sub:`0`\ (j) conj(s\ :sub:`k`\ (j))

with re = a\ :sub:`I` b\ :sub:`I` + a\ :sub:`Q` b\ :sub:`Q` and
im = a\ :sub:`Q` b\ :sub:`I` - a\ :sub:`I` b\ :sub:`Q`. A product needs 33 bits and a sum
37 bits, so nothing wraps. We keep a running sum: for each cell the engine reads the cell that
leaves the window (when i - W >= f) and subtracts its products, then reads cell *i* and adds its
products. The echo word is read once for each of the six pairs, 12 reads a cell at most, and four
serial 16 x 16 multipliers form one complex product in 16 cycles. The engine pulses ``blk_done``
when the data of the block's last read has arrived.

Angle solver
------------

Angles are 20-bit two's complement fractions of a turn (LSB 2\ :sup:`-20` turn) and wrap. One
CORDIC engine of 26-bit x and y and 18 iterations serves all vectoring and rotation. Its
arctangent table holds round(atan(2\ :sup:`-i`) / 2 pi x 2\ :sup:`20`) for i = 0 to 17, each
iteration shifts arithmetically (floor). An iteration turns as for a positive value when y
(vectoring) or z (rotation) is 0. Vectoring first turns the vector by half a turn when
x < 0, and rotation does so when the angle lies outside [-1/4, 1/4) turn.

Phases
~~~~~~

A sum (re, im) is scaled by a power of two until both parts lie in [-2\ :sup:`22`, 2\ :sup:`22`)
and not both in [-2\ :sup:`21`, 2\ :sup:`21`). Left shifts are exact and right shifts are
arithmetic. A zero sum has phase 0. The phase is the vectoring result, f\ :sub:`1`, f\ :sub:`2`,
f\ :sub:`3` for pairs (0,1), (0,2), (0,3). A positive phase means that the echo arrives below the
array's broadside.

Block ratios
~~~~~~~~~~~~

At the first cell of each block three ratios are divided out of the block's descriptor. Each is
unsigned with 16 fraction bits and saturates at 2\ :sup:`24` - 1, which is also the result of a
zero divisor. The baselines must not be equal, and the ratios are meant to stay below 256.

.. list-table::
   :header-rows: 1

   * - ratio
     - value
   * - vernier
     - floor(short2 x 2\ :sup:`16` / \|short2 - short1\|)
   * - long
     - floor(long x 2\ :sup:`16` / short2)
   * - sine
     - floor(lambda x 2\ :sup:`16` / long)

Long-baseline resolution
~~~~~~~~~~~~~~~~~~~~~~~~

All values are in 2\ :sup:`-20` turn, shifts are arithmetic and ``>>`` is a floor division by a
power of two.

1. v = wrap(f\ :sub:`2` - f\ :sub:`1`), or wrap(f\ :sub:`1` - f\ :sub:`2`) when short2 < short1.
2. E\ :sub:`2` = (v x vernier) >> 16, n\ :sub:`2` = (E\ :sub:`2` - f\ :sub:`2` + 2\ :sup:`19`)
   >> 20 and F\ :sub:`2` = f\ :sub:`2` + n\ :sub:`2` 2\ :sup:`20` (short2 unwrapped).
3. E\ :sub:`3` = (F\ :sub:`2` x long) >> 16 and n\ :sub:`3` = (E\ :sub:`3` - f\ :sub:`3` +
   2\ :sup:`19`) >> 20, limited to [-2046, 2046].
4. When the side's history is valid, with entry H for this cell,
   n = (H - f\ :sub:`3` + 2\ :sup:`19`) >> 20 limited to [n\ :sub:`3` - 1, n\ :sub:`3` + 1],
   so the history picks among the three turns next to the vernier's. Otherwise n = n\ :sub:`3`.
5. F\ :sub:`3` = f\ :sub:`3` + n 2\ :sup:`20` is written back to the history at the cell's address.
6. u = (F\ :sub:`3` x sine) >> 16, limited to [-2\ :sup:`20`, 2\ :sup:`20`], is the sine of the
   angle from broadside in 2\ :sup:`-20` units.

The history is written for every processed cell, including cells dropped for negative range.

Range and geometry
~~~~~~~~~~~~~~~~~~

For cell *i* the sample count is n = start + i - (K - 1). A negative n drops the cell on both
sides (counted twice). Otherwise the range in 1/16 cm, divided by the CORDIC gain (1.6467603 for
18 iterations), is

  R = floor(n x c x 2\ :sup:`8` / 843141)

where c is the sound speed in 1/16 m/s and 843141 = round(32000 x 16 x gain). With
w = floor(sqrt(2\ :sup:`40` - u\ :sup:`2`)), the angle is the vectoring result of (w, u) (scaled
as above), and the depression is that angle plus tilt x 16. Rotating (R, 0) by the depression
gives (x, y), and across = (x + 8) >> 4 and depth = (y + 8) >> 4 in cm, both signed.

Example (reset configuration, start 4000, c = 24000, K = 1, flat bottom at 20 m): cell 0 has a
range of 30.00 m, a depression of 41.8 degrees, and comes out at 2236 cm across and 2000 cm deep.

Phase history
-------------

Each side has one 32-bit entry per cell (``u_hist0`` port, ``u_hist1`` starboard), holding
F\ :sub:`3` as a signed value in 2\ :sup:`-20` turn. After ``rst_n`` and after MBIST the back end
writes zeros to all 512 entries of both macros (512 cycles) and then raises ``hist_clear_done``.
The history-valid flag of a side follows these rules.

.. list-table::
   :header-rows: 1

   * - event
     - flag
   * - reset, ``bist_hold``
     - cleared
   * - control packet bit 1 (``hist_invalidate``)
     - cleared at once, so the back end resolves its next cells without history on each side;
       not set at the end of the ping that the back end is resolving. A ping whose window is
       still open sets it at its end as usual.
   * - start of a ping whose start, length, K, lambda, short1, short2, long or tilt differ from the
       previous ping's
     - cleared
   * - end of a ping that was processed to its last window cell
     - set
   * - end of a ping cut short by an echo overrun
     - cleared

Median filter
-------------

Each side keeps the across-track distance and depth of its last five cells in the ping that were
not dropped for negative range. For every such cell the filter returns the median of the window
for each quantity separately. While the window holds fewer than five cells at the start of a ping,
it returns the lower median, the value of rank floor((m - 1) / 2) among the m values present.
The window restarts at every ping, not at block boundaries.

Binner
------

Each side keeps the bins from its highest bin H so far in the ping down to H - 3 open. A cell
with median across-track distance a and depth d is handled in this order:

1. a < 0 drops the cell.
2. b = floor(a / bin width). b >= 512 drops the cell.
3. b < H - 3 drops the cell (it lies behind the open bins).
4. When b > H (or the side has no bin yet), every open bin with index b - 4 or lower closes in
   ascending order and H becomes b.
5. The cell adds min(a, 65535) and d limited to [0, 65535] to bin b, opening it when needed.

A closing bin sends one record with the floor of its mean across-track distance and mean depth.
After the ping's last cell the open bins close in ascending order, port first. Every drop above,
and every cell dropped for negative range, adds one to the ping's dropped count.

The median on across-track distance matters near nadir, where a wrong long-baseline turn moves a
single cell many bins outward. Without the median that cell would raise H and every following cell
would land behind the open bins. In the model's test case (start 2730, a flat bottom at 20 m,
bin width 50 cm, one cell resolved a turn low) 382 side cells are lost without the median and none
with it.

Records
-------

Multi-byte fields are big-endian. Counts in the trailer saturate at 65535, and the record count
at 255.

.. list-table:: Ping header (sent before the ping's first record)
   :header-rows: 1

   * - byte
     - content
   * - 0
     - 0xA5
   * - 1
     - seq
   * - 2, 3
     - window start
   * - 4, 5
     - window length, as configured, also for a ping cut by an echo overrun

.. list-table:: Sounding record
   :header-rows: 1

   * - byte
     - content
   * - 0
     - 0x80 + side x 2 + bin[8]
   * - 1
     - bin[7:0]
   * - 2, 3
     - across-track distance, cm
   * - 4, 5
     - depth, cm
   * - 6
     - cells in the bin
   * - 7
     - XOR of bytes 0 to 6

.. list-table:: Ping trailer (after the flush)
   :header-rows: 1

   * - byte
     - content
   * - 0
     - 0x5A
   * - 1
     - seq
   * - 2, 3
     - soundings sent, both sides
   * - 4, 5
     - cells dropped, both sides

Records of both sides are interleaved in the order their bins close. Within a cell the port side
is handled first.

Sounding transmitter
--------------------

Bytes queue in a 16-byte FIFO in the ``clk`` domain, and the back end waits while it is full, so
no byte is ever lost. The output register is clocked on the falling edge of ``sd_clk_div``, and
``sd_clk`` is ``sd_clk_div`` itself, so ``sd_data`` and ``sd_valid`` change on the falling edge of
``sd_clk`` and the receiver samples on the rising edge. In test mode a clock multiplexer gives the
output register the rising edge of ``clk`` instead, like every other scan flop.

The output side toggles a flop on every falling edge. The ``clk`` side samples it, and two ``clk``
cycles after each falling edge it loads the next byte (or an idle slot) into a hold register that
the next falling edge takes. The hold register is therefore stable for two ``clk`` cycles before
and after the edge that samples it. Because ``sd_clk_div`` is ``clk`` divided by four, both
crossings are ordinary synchronous paths. The hold register to output path may be given a
multicycle of two for setup and one for hold, since the protocol leaves that margin.

``trig_done`` rises two ``clk`` cycles after the falling edge of ``sd_clk`` that ends the trailer's
last byte, and stays high for exactly four ``clk`` cycles.

``sd_valid`` falls at the first falling edge of ``sd_clk`` after ``bist_hold`` rises, and stays low
while ``bist_hold`` is high, because the output register gates it. A reset of the ``clk`` domain
alone empties the FIFO and the hold register, so ``sd_valid`` is low from the next falling edge. A
reset of the ``sd_clk_div`` domain alone clears the output at once and stops the transmitter; the
byte in the hold register is lost and the rest wait in the FIFO until the reset ends.

Throughput
----------

The three units work on successive cells at the same time, so a cell costs the time of the
slowest, the angle solver. The figures below are ``clk`` cycles from the unit bench.

.. list-table::
   :header-rows: 1

   * - unit
     - cycles a cell
     - worst case
   * - phase engine
     - about 280
     - 12 reads, with 30% of read requests refused for a cycle or more
   * - angle solver
     - about 570
     - 738, first cell of a block (three ratio divisions) with the longest normalization
   * - median filter and binner
     - about 160
     - 376 with four bins closing on each side

The budget is 1,152 cycles a cell (one sample period). The last cell of a ping also flushes up to
eight bins (about 37 cycles each) and sends the trailer, while the angle solver already works on
the next ping.
