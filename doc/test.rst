Test structure
==============

The chip is tested through an IEEE 1149.1 TAP on the five east pads. The TAP and the
boundary-scan register run on ``tck`` and are reset by ``trst_n`` or in Test-Logic-Reset
(five TCK cycles with TMS high), both stages of the boundary-scan register to 0. Private instructions start a March C- memory BIST on all eleven SRAM macros
at the core clock, read its result and the fault status, and put the chip into scan mode,
where the bus pads carry the internal scan chains. ``rst_n`` never touches the TAP, the
boundary-scan register or ``test_mode``, and ``trst_n`` never touches the datapath.

Memory BIST
-----------

One sequencer (``mbist_seq``) and a collar beside each macro (``mbist_collar``) test the
macros through their BIST ports at the core clock, one macro at a time, in the order dl0,
dl1, dl2, dl3, replica, echo0, echo1, echo2, echo3, hist0, hist1. Each macro gets March C-
with one operation a cycle:

  ⇑(w0) ⇑(r0, w1) ⇑(r1, w0) ⇓(r0, w1) ⇓(r1, w0) ⇑(r0)

Data 0 is the alternating background ``0x5555...`` (bit 0 set) and data 1 its inverse, so
that adjacent data bits always hold opposite values. The collar registers the read data,
compares it with the expected background and keeps the address of the first mismatch. A
full run takes 10 x 4,352 = 43,520 operations, and ``bist_hold`` is high for 43,581 clk
cycles (0.378 ms) in simulation.

A run starts when the TAP enters Run-Test/Idle with MBIST_RUN loaded: the request is set on
the falling edge of ``tck`` in Run-Test/Idle, so ``tck`` may stop low right after the rising edge
that enters it. The request reaches the ``clk`` domain through a synchroniser, and the sequencer
then works as follows:

#. It raises ``bist_hold``. Every functional unit drops its SRAM enables from the second
   cycle on and returns to its reset state.
#. After at least 4 cycles, and once ``func_idle`` is 1, ``A_BIST_EN`` rises on all
   macros. No access on either port falls on the clock edges next to the change.
#. It marches the macros in order, with 4 idle cycles after each macro so that the last
   compare lands in the collar.
#. It waits 4 idle cycles, lowers ``A_BIST_EN`` and keeps ``bist_hold`` high for 4 more
   cycles after the change reaches the macros.

The run continues while MBIST_RUN stays loaded, and the TAP may sit in Run-Test/Idle. Any
Update-IR or TAP reset aborts it through the same exit (steps 3 and 4 end early). An
aborted run leaves ``all done`` at 0 and sets fault cause BIST_ABORT. Loading MBIST_RUN
again and entering Run-Test/Idle starts a new run. Asserting ``rst_n`` during a run stops it
at once, without the exit sequence, and ``rst_n`` alone never starts a run. The accesses stop
at once, and each collar's ``A_BIST_EN`` register, which has no asynchronous reset, follows on
the first ``clk`` edge of the reset, so no access falls on the clock edges next to that change
either.

The march destroys the memory contents. After MBIST, ``rst_n`` and a new replica packet are
needed before functional use.

The result is read with MBIST_STATUS, whose layout is given in :doc:`interface`.

Scan mode
---------

SCAN_MODE sets ``test_mode`` from a flop that changes in Update-IR. It should be loaded
with ``rst_n`` low, because the clock multiplexers switch at that moment. In test mode:

* the ``sb_clk`` and ``sd_clk_div`` domains are clocked by ``clk`` through their clock
  multiplexers (``u_clk_rst/u_sb_clk_mux`` and ``u_clk_rst/u_sd_clk_mux``),
* each domain reset is ``rst_n`` from the pad through a delay line of six delay cells, taken
  after its synchroniser,
* clock gates are enabled by ``scan_en``, which is ``sb_valid`` from the pad through a delay
  line of six delay cells; the delay lines hold the hold and removal checks at the flops behind
  the clock multiplexers, whose clock comes late,
* the bus pads are steered as in the table below.

.. list-table::
   :header-rows: 1

   * - Pad
     - Functional, SAMPLE
     - EXTEST
     - SCAN_MODE
   * - ``sb_valid``
     - sample bus valid
     - sample bus valid
     - ``scan_en``. The core's ``sb_valid`` comes from cell 26
   * - ``sb_data[7:0]``
     - sample bus data
     - sample bus data
     - ``scan_in[7:0]``. The core's data comes from the cells
   * - ``sb_data[15:8]``, ``trig_ping``
     - functional
     - functional
     - the core's value comes from the cells
   * - ``sd_data[7:0]``
     - sounding data
     - update stage
     - ``scan_out[7:0]``
   * - ``sd_clk``, ``sd_valid``, ``trig_done``, ``stat_fault``
     - functional
     - update stage
     - update stage

As in the reduced pin-count scheme, the boundary-scan register is shifted through ``tdi``
and ``tdo`` while the internal chains shift. The TAP is parked in Shift-DR with SCAN_MODE
loaded, and ``scan_en`` then controls the register on every ``tck`` rising edge. With
``scan_en`` high it shifts. With ``scan_en`` low the output cells capture the core's
values and the input cells hold the values that they apply to the core. The TAP and
boundary-scan flops are not part of the internal chains.

Scan chains
-----------

The flow stitches eight chains after placement, ordered by location, each from the scan input of
``sb_data[i]`` to the scan output of ``sd_data[i]``. In the RTL each scan output comes from a kept
tie cell (``rtl/cells/scan_tail.sv``), so that synthesis keeps the test multiplexer of the
``sd_data`` pads; the stitch replaces the tie by the chain's last flop.

* Every flop clocked by ``clk`` in test mode is in a chain. Release 1.0 has 8,468 of them, 1,058
  or 1,059 a chain (run r22; r12 had 8,477), and the two-lane derivative 1,149 or 1,150 a chain.
* Flops clocked by ``tck`` (the TAP, the boundary-scan register and the TDO flops) are left out,
  with their scan inputs tied low.
* Each synchroniser's first stage sits directly before its own second stage, so no chain ends on
  a first stage.
* Every chain flop takes the rising edge of ``clk`` in test mode. The sounding transmitter's output
  register, which launches on the falling edge of ``sd_clk_div`` in function, has a test clock
  multiplexer of its own that gives it ``clk`` itself. A falling-edge flop could not be timed in
  mode capture, because the scan enable and the test-mode reset may change up to 20 ns after the
  rising edge, which at 25 MHz is the falling edge.
* A lockup latch (``sg13g2_dllrq_1``) follows each point where a chain passes from the flops behind
  one test clock multiplexer to those behind another.

The stitched chains go through the clock tree and routing unchanged. The TDO flops become plain
flops there (``sg13g2_dfrbpq_2``), since they shift no scan data.

The head of a chain that starts behind the sample domain's test clock multiplexer is clocked about
1.9 ns after ``clk`` reaches its pad, through that multiplexer and a gated tree, while its scan
input comes straight from an ``sb_data`` pad. Hold on those paths in shift mode is repaired by the
ECO's test pass with delay cells; in run r12 two of them still missed by up to 0.12 ns at the
fast corner, and in run r22 hold in mode shift is met at every corner (+0.003 ns at fast). A
lockup latch at such a chain head would remove the dependence on the tree's insertion delay.
The scan shift simulation (``make scan-shift``) loads SCAN_MODE through the TAP with ``rst_n``
low, shifts a 0011 pattern through all eight chains and, through ``tdi`` and ``tdo`` at the same
time, through the boundary-scan register, and checks that each delivers the pattern after exactly
its length. The same run on a copy with a broken link, and with a wrong expected length, must
fail, and does.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - MBIST run request
     - ``tck`` to ``clk``
     - level, two-flop synchroniser, armed only after it was seen low
   * - sequencer idle
     - ``clk`` to ``tck``
     - two-flop synchroniser
   * - MBIST result (123 bits)
     - ``clk`` to ``tck``
     - held data, captured only while the synchronised idle flag is 1
   * - STATUS bits 26:0
     - ``clk`` to ``tck``
     - one two-flop synchroniser per bit
   * - STATUS clear request
     - ``tck`` to ``clk``
     - level held two ``tck`` cycles, two-flop synchroniser, rising edge
   * - STATUS clear mask (8 bits)
     - ``tck`` to ``clk``
     - held data, taken on the synchronised request edge

The one-cycle gap of the run request in Update-IR and the two-cycle clear request must be
seen by ``clk``, so ``tck`` must run at no more than a quarter of the ``clk`` frequency.

Simulation models
-----------------

``tb/models`` holds behavioural models of the four SRAM macros and of the kit cells used in
the wrappers, under the kit's module and pin names, for RTL simulation with Verilator or
Icarus. The SRAM model selects its port with ``A_BIST_EN``, reports any access on the clock
edges next to an ``A_BIST_EN`` change, and takes a stuck-at fault from the plusarg
``+sram_fault=<macro>:<address>:<bit>[:<value>]``. Here ``<macro>`` is the wrapper instance
(``u_echo2``) or its index in the test order (7), and ``<value>`` defaults to 0. For
example ``+sram_fault=u_echo2:300:17`` makes MBIST report echo2 failed at address 300.
