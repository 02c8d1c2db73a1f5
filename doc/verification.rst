Verification
============

The chip is verified by one self-checking testbench, ``spirula_tb``, which sees the design only at
its pins. It plays the host: it sends packets on the sample bus, raises ``trig_ping``, drives the
TAP and receives the sounding bus. What the chip must send back is computed beforehand by the
reference model (``model/compress.py`` for the front end, ``model/backend.py`` for the back end),
so the bench compares every sounding byte with the model and checks everything else against the
rules of :doc:`interface`. The bench never looks inside ``dut`` and overrides no parameter.

Testbench
---------

=========================  =================================================================
module                     function
=========================  =================================================================
``spirula_tb``             the chip, the run sequencer and the TAP procedures
``tb_clocks``              ``clk`` 8.680 ns, ``sb_clk`` 34.722 ns and ``tck`` 100 ns, each
                           free-running with its own start offset
``tb_sample_bus``          sends one beat per ``sb_clk`` cycle, 12 ns after the rising edge
                           (inside the 15.6 ns input budget); idle beats carry moving data
``tb_sounding_monitor``    samples ``sd_valid`` and ``sd_data`` on the rising edge of
                           ``sd_clk`` and compares each byte with the expected stream
``tb_tap_driver``          IEEE 1149.1 master: TMS and TDI change on the falling edge of
                           ``tck``, TDO is read on the rising edge
``tb_pin_checks``          output rules that hold in every run
``tb_watchdog``            ends a run that has not finished within its cycle limit
=========================  =================================================================

A run is chosen with ``+test=NAME``, and the clock period with ``+period_ns``. Its stimulus and its
expected output are in ``tests/cases/NAME/``, written by ``model/cases.py`` (``make cases``) with
fixed seeds, and read with ``$readmemh``:

``stimulus.hex``
   one 24-bit word per line, the operation in bits 23 to 16 and its argument in bits 15 to 0. The
   sequencer executes them in order: a beat, idle cycles, a trigger pulse, a wait for the n-th
   ``trig_done``, ``rst_n`` low and high, a ``trst_n`` pulse, a check of ``stat_fault``, a STATUS
   read with its expected value and mask, a TAP procedure, and the run's cycle limit.

``expected.hex``
   the sounding bus stream, one byte per line, with a marker line (0x1nn) before each ping. When
   ``rst_n`` cuts a ping short, the bytes already sent must be the beginning of that ping's
   expected stream (its header and the soundings closed in its first block), and checking goes on
   at the next ping's marker.

A run passes when every expected byte has arrived and matched, no other byte arrived, every check
held, the number of ``trig_done`` pulses is that of the finished pings, and the sequencer reached
the end of its stimulus. It then prints ``BENCH PASS`` as its last line, and otherwise ``BENCH
FAIL``.

Timing of the stimulus
~~~~~~~~~~~~~~~~~~~~~~

The generator spaces packets from what :doc:`interface` guarantees, not from the RTL's latencies.
After a reset it waits 140 ``sb_clk`` cycles (560 ``clk`` cycles) for the 512-cycle clear before
sending a packet longer than the sample FIFO. Samples before the window follow each other with one
idle cycle (18 ``sb_clk`` cycles a sample). Window samples are spaced by the compression time of the
part, 8 / LANES rounds (rounded up) of K cycles, plus 160 cycles. The workload sends them at the
nominal 1,152 cycles, and the review case that needs a busy back end at 18 ``sb_clk`` cycles. A trigger is raised for six ``clk`` cycles, eight ``sb_clk`` cycles
after the last packet, and the first sample follows four cycles later. A trigger after a ping waits
for that ping's ``trig_done``, except in run ``pings``, where overlap is the point, in the
review cases that aim a trigger into a replica packet or at a busy back end, and in the case of
run ``soundings`` that queues a ping behind a busy binner.

The generator takes LANES from the define ``SPIRULA_LANES`` in the level's design file, which also
sets it for the RTL, and stops when it can't find it. The lane count sets the longest replica
(KMAX = min(128 x LANES, 256)), the compression time that spaces the window samples and the lane
cycles that STATUS must report, so a new value of LANES needs only ``make cases``.

Checks in every run
~~~~~~~~~~~~~~~~~~~

- ``trig_done`` and ``stat_fault`` hold every new value for at least four ``clk`` cycles. This is
  the proof behind their multicycle constraint. A procedural check counts the cycles of each value,
  and a concurrent assertion checks the length of every ``trig_done`` pulse. Both fail on a
  three-cycle pulse, which was tried on a stand-in for the chip.
- From 16 cycles after reset, no output is unknown, and ``tdo`` is driven whenever the TAP is in
  Shift-IR or Shift-DR.
- ``sd_valid`` is low while ``rst_n`` is low and while MBIST runs. The check starts once
  ``rst_n`` has been seen low on two ``clk`` edges. A gate-level run from a random start can hold
  ``rst_n`` low from time 0, and its two-state flops then take the reset only at their first clock
  edge, so before that the pins show the random start and not the design.
- ``sd_clk`` runs out of reset with a period of four ``clk`` cycles and a 50% duty cycle, and
  ``sd_data`` and ``sd_valid`` change only in the time step of a falling edge of ``sd_clk``.
- The IR capture value is 0101 on every instruction load.
- Every STATUS read shifts all 32 bits and compares the zeros in bits 15:13 and 31:27, and all but
  the two reads right after MBIST compare every cause and flag in bits 12:0. Once a window cell has
  been compressed since the last ``rst_n`` or MBIST, a read also compares the lane cycles in bits
  26:16 with 8 / LANES rounds (rounded up) of K cycles, where K is the replica length of that cell's
  ping. The runs cover K from 4 to 128.

The checks pause while the boundary-scan register drives the pins (EXTEST) and from SCAN_MODE until
the next ``rst_n``.

Runs
----

==================  ===========  ==================================================================
run                 clk cycles   what it checks
==================  ===========  ==================================================================
``workload``        about 186 k  sustained compression with an asymmetric chirp replica of KMAX taps
                                 (128 with one lane): 300 samples before the window, then 48 window
                                 cells in two blocks of 24 at 1,152 cycles a sample, every byte of
                                 the soundings against the model, no fault; STATUS read after the
                                 window for ``FIGURE lane_cycles``; two pings with impulse replicas
                                 of 128 and 64 taps for the pin-level cross-check
``resets``          about 35 k   ``rst_n`` in mid-ping and mid-packet, released while the same run of
                                 ``sb_valid`` goes on; ``rst_n`` on an idle bus with a replica packet
                                 starting in the first ``sb_clk`` cycle after release, which must be
                                 discarded (the following trigger is refused); the TAP keeps BYPASS
                                 across ``rst_n``; ``trst_n`` in mid-ping leaves the soundings exact,
                                 and IDCODE is read in the first ``tck`` cycle after it
``pings``           about 79 k   window start and length changed between two pings while the first
                                 ping's second block is still in the back end (no ``trig_done`` yet at
                                 the second trigger); scaling and sound speed changed in mid-ping
                                 reach only the next ping; history kept for an unchanged geometry and
                                 dropped by CONTROL bit 1, with cells whose ambiguity only the history
                                 resolves; history dropped when only the window length, only the
                                 wavelength or only the replica length changes (D3)
``tap``             about 22 k   IDCODE after ``trst_n`` and after five TMS-high cycles, IDCODE
                                 pass-through, BYPASS for 1111 and six unused codes, STATUS read and
                                 clear of a PKT_ERROR, a cause set again just after its clear, which
                                 must stay set, SAMPLE/PRELOAD capture of the input pins, EXTEST on
                                 every output pin, a 33-cell register between ``tdi`` and ``tdo``
                                 under SAMPLE/PRELOAD, EXTEST and SCAN_MODE (loaded with ``rst_n``
                                 low, shifting with ``sb_valid`` high), SCAN_MODE with the core
                                 running, then a ping
``mbist_pass``      about 67 k   MBIST_RUN started in mid-ping: ``sd_valid`` stays low, a trigger
                                 during the march is refused, every macro done and passing within
                                 48,000 cycles, replica and histories invalid afterwards; ``rst_n``,
                                 a reload and an exact ping follow
``mbist_abort``     about 77 k   with ``+sram_fault=u_echo2:163:5`` the march fails on ``u_echo2``
                                 alone with first failing address 163; a second march ended by
                                 ``trst_n`` after 12,000 cycles reports not done and sets
                                 BIST_ABORT; ``rst_n``, a reload and an exact ping follow
``review``          about 132 k  FIFO_OVERFLOW from a 129-beat packet during the post-reset clear;
                                 trigger refused with no valid replica, and the cause cleared by
                                 CONTROL; nine malformed packets; the trigger rules (D5), the replica
                                 rules (D2), a replica header of KMAX + 1 taps and the wrong ambiguity
                                 near nadir (D4), as described below; causes read and cleared by
                                 STATUS
``soundings``       about 91 k   a flat bottom at 1.5 m behind a 16-tap replica, with phase noise and
                                 three wrong-ambiguity cells: across-track distance is not monotonic,
                                 cells land behind the newest open bin and one is dropped behind the
                                 oldest; the soundings lie on the bottom, which holds only with the
                                 K-1 filter delay in the range; then a weak echo on a turn boundary,
                                 and a ping whose first result waits for a busy binner
``mbist_tck_stop``  about 51 k   MBIST_RUN loaded and ``tck`` stopped low right after the rising
                                 edge into Run-Test/Idle for 48,000 cycles: every macro done and
                                 passing, no BIST_ABORT in STATUS
``bsr_tap_reset``   about 1 k    SAMPLE/PRELOAD of all ones into the boundary-scan register, a TAP
                                 reset by five TMS-high cycles, then EXTEST: every output pin that
                                 a boundary cell drives is 0 from the falling edge of ``tck`` in
                                 Update-IR
``mbist_reset``     about 218 k  ``rst_n`` asserted at eight moments of a march, from 100 to 43,000
                                 cycles after its start and at different phases of ``clk``; the SRAM
                                 models report no access next to an ``A_BIST_EN`` change, and a
                                 last march passes
==================  ===========  ==================================================================

The cycle counts are those of the RTL simulation with one lane. The eleven runs together take
3.3 s of simulation in Verilator, and the bench check about 24 s with its build. The watchdog
limit of each run is about twice its stimulus, counting 1,152 cycles a cell for the back end. Run ``mbist_abort`` needs the plusarg
``+sram_fault=u_echo2:163:5``, which the SRAM simulation models take (see :doc:`test`).

The two-lane derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make cases`` writes the derivative's stimulus from its own design file
(``designs/spirula_two_lane.json``, ``SPIRULA_LANES`` = 2) into ``tests/cases/two_lane``, and its
bench runs the same testbench over twelve runs: the eleven above (from the case folders where a
run has one) and ``replica_lengths``. KMAX is then 256, and the runs differ from release
1.0's in these points:

- ``workload`` compresses with the full 256-tap chirp replica over 40 window cells in two blocks of
  20 (the requirements' peak-power workload), prints ``FIGURE lane_cycles`` (1,024: four rounds of
  256 taps) and then ``FIGURE replica_taps``: the replica length that the lane cycles in STATUS
  give, which the run fails unless it equals four rounds of the length it loaded.
- ``replica_lengths`` (derivative only) loads replicas of 256, 255, 129, 128 and 1 taps in turn,
  each an impulse with a small random tail, and checks every sounding byte against the model. The
  generator asserts that a chip reading one tap too few, one tap too many, or with the two lanes'
  staves exchanged would send other soundings, and each longer replica carries a large word just
  past the next shorter length.
- ``mbist_abort`` plants its fault in ``u_dl1`` (``+sram_fault=u_dl1:92:40``, first failing
  address 92), and ``tap`` reads the derivative's IDCODE, 0x15B52001.

Release 1.0 was signed off with the first eight runs; the generator takes the runs by the lane
count of the design file, and the last three runs, sequenced by the bench itself, read no case
folder.

The generator also asserts what each case is meant to contain, so a change of the model that
makes a case trivial stops ``make cases``: for example that the soundings run has a non-monotonic
across-track sequence and a dropped cell, that ping history changes the soundings in run
``pings``, and that the workload sends at least 20 soundings from a KMAX-tap ping of at least 40
cells, whose soundings would differ if the replica were applied unreversed (the convolution of D1).
It also asserts the conditions of the back-end cases described below.

Review cases
~~~~~~~~~~~~

The review findings D2 to D5 each have a directed case, checked byte for byte against the model and
by STATUS reads against the rules of :doc:`interface`.

=====  ========  =========================================================================
case   run       stimulus and check
=====  ========  =========================================================================
D2     review    A 40-tap replica packet with a trigger raised after 41 of its 81 beats,
                 with no window active and the back end empty: the trigger is refused
                 (TRIG_REFUSED alone), and the next ping uses the new replica. Its soundings
                 are a flat bottom, and the generator asserts that the old replica would
                 have given other bytes.
D2     review    A 24-tap replica packet whose ``sb_valid`` ends after the I beat of tap 10:
                 PKT_ERROR, replica valid reads 0 and the next trigger is refused. It is
                 still refused after a WINDOW packet and three samples, and after a 6-tap
                 replica packet one beat too long. A whole 5-tap replica then gives an
                 exact ping.
D3     pings     Three pings after one that left the history valid, each changing one field
                 that the history rule compares: window length 8 to 12, wavelength 50 to 60,
                 replica 8 to 12 taps. Each ping has wrong-ambiguity cells where the previous
                 ping resolved correctly. The generator asserts that exactly that field
                 changed and that the bytes with the history kept would differ from the
                 expected ones.
D4     review    Flat bottom at 3 m, window start 158 behind a 4-tap impulse replica, sound
                 speed 4,000 m/s, bin width 5 cm, cell 3 (just outside nadir) resolved one
                 turn low, which puts it 84 cm too far out. With the median no cell is
                 dropped. The generator asserts that the model without the median
                 (``use_median=False`` in ``model/backend.py``, which leaves binning exactly
                 as a median on depth alone would) drops 13 good cells a side.
D5     review    A replica packet and a trigger inside the window (REPLICA_DROPPED,
                 TRIG_REFUSED), a STATUS read in mid-window (window active 1), then a
                 trigger alone at a later window sample: TRIG_REFUSED, window active 0 after
                 the ping and exactly one more ``trig_done``.
D5     review    A trigger after a two-block window whose samples came 72 ``clk`` cycles
                 apart, so that the back end still holds block 0 and block 1 is queued: the
                 trigger is refused, the ping has not yet finished at that point, and it then
                 finishes exactly once.
=====  ========  =========================================================================

The case with both banks held relies on the back end being slower than 72 cycles a cell. One
CORDIC engine of 18 iterations serves a cell's six phases and each side's angle and rotation, at
least 180 cycles, so that holds with a wide margin.

The review run also sends a replica header of KMAX + 1 taps with a full payload after a valid
replica. It must give PKT_ERROR and leave replica valid at 1, and the next ping's soundings must
show the stored replica in use. The generator asserts that a replica overwritten by that
packet would have given other bytes.

Back-end and test-mode cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four more directed cases reach paths that ordinary traffic leaves alone.

===============  =========  ==================================================================
case             run        stimulus and check
===============  =========  ==================================================================
weak echo        soundings  Six identical cells of a weak echo, the largest product component
                            below 2^18, whose long-baseline estimate lies a few LSB from a turn
                            boundary. The angle solver must bring each vector into
                            [2^21, 2^22) before the CORDIC, with one-bit steps after the
                            four-bit ones. The generator asserts that the soundings differ
                            when the one-bit steps are left out, because the phase then moves
                            by a few LSB and the resolution by a whole turn.
busy binner      soundings  Ping A (12 cells of a flat bottom, bins of 3 cm) ends with a cell
                            that leaves ten records, the most one cell can. Ping B is
                            triggered while A is still in the back end, with three zero cells
                            at negative range. The generator asserts both conditions.
clear and cause  tap        A refused trigger, a STATUS read that captures and clears
                            TRIG_REFUSED, and a second refused trigger 12 ``clk`` cycles after
                            that read's Update-DR. ``stat_fault`` and the next read must show
                            the cause.
SCAN_MODE run    tap        See below.
===============  =========  ==================================================================

The busy-binner case relies on the RTL's cycle counts, which :doc:`interface` does not give.
B's first cell costs the angle solver about 415 cycles (three ratio divisions, no CORDIC work),
while the binner needs about 470 cycles for A's ten records and trailer, so B's result waits
about 55 cycles for the binner. This was measured in an instrumented copy of the RTL. A result
that is lost or taken twice changes B's header and trailer. With other back-end timing the case
still passes, but may then hold nothing back.

In the clear-and-cause case the trigger comes 12 cycles after Update-DR, because the clear reaches
``clk`` through a synchroniser a few cycles after the edge. A trigger raised at the Update-DR edge
itself sets its cause before the clear arrives, and the cause is then cleared with the captured
one. From two cycles after the edge the cause is kept. A clear that repeats while the request is
high, as it does with a broken edge detector, clears a cause set up to about 22 cycles after the
edge, so 12 cycles leaves a margin of about ten cycles each way.

The SCAN_MODE run follows the register-length checks in SCAN_MODE, with ``rst_n`` still low:

1. The register is loaded with ``scan_en`` high. Cell 27 (``sb_clk``, which the core does not
   read) holds a 1, and the ``sb_data``, ``sb_valid`` and ``trig_ping`` cells hold 0.
2. ``scan_en`` falls, and ``rst_n`` rises on a falling ``clk`` edge. The TAP stays in Shift-DR
   for at least 64 ``tck`` cycles, which covers the post-reset clear. The output cells capture on
   every ``tck`` edge, so ``tdo`` shows cell 0, the ``sd_clk`` phase, one edge later. The bench
   counts ``clk`` edges from the release, because in test mode the divider is reset by ``rst_n``
   directly, and compares bit 1 of its count at every edge that lies more than 0.5 ns from a
   ``clk`` edge. Both values must be compared at least four times (about 30 of each are).
3. One shift moves the 1 into the ``sb_valid`` cell over ``sb_data`` cells of 0. In this mode
   the sample bus runs on ``clk``, so it takes beats whose header has type 0, and PKT_ERROR
   follows.
4. After eight more captures ``rst_n`` falls and the register is shifted out. The
   ``sb_valid`` cell must read 1 and the ``stat_fault`` cell 1.

A stitched netlist shifts its internal chains on ``clk`` while ``scan_en`` is high. The bench
therefore keeps ``scan_en`` high only while ``rst_n`` is low, except for the shift of step 3,
where it is high for 2 ns around a ``tck`` edge that lies more than 1.5 ns from every ``clk``
edge. Runs ``tap`` and ``soundings`` also pass on the synthesised and on the final netlist, from
three random starts and from all ones.

Lane cycles
~~~~~~~~~~~

The figure for the lanes is the number of ``clk`` cycles from the first to the last tap issued for
one sample, all staves, with the full replica. The specification predicts 8 / LANES rounds, rounded
up, of K cycles, which is 1,024 for one lane and 128 taps. We measure it in two independent ways.

The chip counts it itself and reports the count of the most recently compressed sample in STATUS
bits 26:16. The workload reads STATUS after the first ping's last window cell has been compressed,
prints those bits as ``FIGURE lane_cycles`` and fails when they differ from the prediction for the
part. This count includes any idle cycles between rounds, but not the pipeline before the first tap
or after the last. It is only as good as the counter, so we also check it at the pins.

The pin-level method compares the latency of the ping header for two replica lengths. For each ping
the bench takes the time from the rising ``sb_clk`` edge that captured the last beat of the first
block's last sample to the first header byte on the sounding bus. The header leaves only after the
back end has worked on the block's first cell, about 850 cycles after the echo write, and that time
depends on the cell's data through the normalisation of the phase sums. Two pings with different
cells therefore differ by a few cycles (the chirp replica at 128 and 64 taps gave 508 cycles
instead of 512). The workload uses two pings with impulse replicas of 128 and 64 taps whose window
starts differ by 64 samples, so that their cells and their ranges are identical and only the
compression differs. Then

   lane_cycles = (latency(128 taps) - latency(64 taps)) x 128 / 64

which must equal the prediction. With one lane the RTL gives 1,896 and 1,384 cycles, and so 1,024.
This method sees only the cycles that grow with the replica length, so it misses a fixed number of
idle cycles per round, which adds to both latencies alike. A one-tap reference would not do,
because a round of one tap takes longer than one cycle.

The header leaves on ``sd_clk``, a quarter of ``clk``, so each latency is quantised to four cycles.
The workload run therefore locks ``sb_clk`` to exactly four ``clk`` periods (34.720 ns, 0.006%
from nominal). Both samples then have the same phase against ``sd_clk``, and the quantisation
cancels when the compression times differ by a multiple of four cycles, as they do for one or two
lanes.

The run also prints ``FIGURE sustained_start_ns`` and ``FIGURE sustained_end_ns`` around the 48
window samples of the first ping, where lanes and back end run together, as the window for power
analysis.

What is not covered
-------------------

- ECHO_OVERRUN needs a trigger that falls while the back end holds exactly one block, and a bank
  that is still held when the new ping's block 1 starts. The back end's cell time is not specified
  closely enough to place that trigger from the pins, so no run provokes it.
- The lane cycles in STATUS are not checked after ``rst_n`` or MBIST until a window cell has been
  compressed, because the specification gives no value for that interval.
- The bench bounds the time MBIST_RUN takes (48,000 cycles) but does not measure it, because no
  pin shows the end of the march and leaving the instruction aborts it. It was measured at the
  pins of the r13 netlist by ``make netlist-sims``, by repeating the run with shorter waits:
  3,784 ``tck`` cycles at 10 MHz, or 43,594 ``clk`` cycles (run record "Netlist runs of memory BIST
  and the TAP on r13"), and again on run r26's routed netlist before its ECO, with the run request
  on the falling edge of ``tck`` (run record "r26 and d08").
- After an aborted march the bench checks ``all done`` and that the last macro, which the early
  abort never reaches, does not read done. The other per-macro fields are not checked.
- Soundings are bin means after a median filter, so an error in one cell that moves no bin's mean
  is not seen. The compression is checked only through the soundings.
- Scan shift through the internal chains is simulated by its own script (below), not by this
  bench, and no scan capture pattern is run at all.
- The lane cycles read 0 after ``rst_n`` until a window cell has been compressed; the bench does
  not check that value.
- A trigger and a sample packet in the same cycle, a trigger in the cycle of a replica header, and
  a fault set in the cycle of a clear, are not aimed at.
- The interface rule that a cause set after Capture-DR stays set is checked only for a cause set 12
  cycles after Update-DR. A captured cause that is set again at the Update-DR edge is cleared with
  it.

Mutation check
--------------

``signoff run --only mutants`` on commit 4489bfe caught 27 of 30 mutants over all modules and 18 of
20 in control logic (two more in each draw were proved to change no output). Each of the five
survivors now fails a case of `Back-end and test-mode cases`_, and the same draw is caught in full,
30 of 30 and 20 of 20:

- ``angle_solver``: the result handshake held at ready, so that a result is offered for one cycle
  only. The binner is busy in that cycle in the busy-binner case, B's first result is lost, and B's
  header is missing from the sounding bus.
- ``clock_mux`` of the sample domain: its test clock input held high. The sample bus then stops in
  SCAN_MODE, takes no beat, and the ``stat_fault`` cell reads 0 in step 4 of the SCAN_MODE run.
- ``bsr``: the SCAN_MODE capture of cell 0 (``sd_clk``) held low. The cell reads 0 where the
  bench's count predicts 1 in step 2 of the SCAN_MODE run.
- ``angle_solver``: bit 26 held low in the all-ones half of the range test of the CORDIC input's
  imaginary part. A vector with a negative imaginary part then skips the one-bit steps, and the
  weak echo resolves a turn away.
- ``tap_ctrl``: the edge detector of the STATUS clear request inverted. The clear then repeats
  while the request is high and also removes the second TRIG_REFUSED of the clear-and-cause case.

Each case was shown to fail on a copy of the RTL with the mutant made by hand and to pass on the RTL
itself. Together they add about 25,000 ``clk`` cycles to runs ``tap`` and ``soundings``, about
0.3 s of the bench's run time.

On the derivative one mutant survives, and it is equivalent at two lanes: ``pc_sched.sv:187``
holds bit 3 of ``result_round`` at 0. The count runs from 0 to ROUNDS, which is 8 at one lane and
4 at two, and is cleared when the next sample is taken, so at two lanes bit 3 is never set and the
mutant changes nothing. The sign-off run lists it as survived (mutant 8 of the draw over all
modules, run d06), not as proved equivalent. We show the bound with ``tests/rounds/round_check.py``
(``make rounds``), which binds a checker into ``pc_sched`` and runs every bench run of the level
in Verilator. The checker fails a run when ``result_round`` passes ROUNDS and reports the largest
count seen. On both levels every run passed: the count reached 8 of 8 at one lane and 4 of 4 at
two, once for each sample compressed, with bit 3 never set at two lanes. The RTL stays as it is.

On release 1.0's part the draw of run r28 (the RTL of ded8145) left one control mutant, survivor
108: ``median_bin.sv:250`` with ``result_valid`` held at 1 in the logic of ``across_in``. The
register then loads ``result_across`` in every idle cycle rather than only in the cycle that takes
a result. ``across_in`` is read only by the median filter, at ``median_push``, which is set after
the idle state has been left, and the only way out of the idle state is the cycle that takes a
result, in which both versions load the same value. So the mutant is equivalent, although the
sign-off run lists it as survived rather than proved. No test was added for it.

Own checks
----------

Sign-off measures most targets itself. These scripts check what it does not, and each is run once
on a spoiled input that it must reject:

=====================================  ==========================================  ==================================
check                                  what it passes                              spoiled input that must fail
=====================================  ==========================================  ==================================
``tests/scan/scan_shift.py``           0011 shifted through each of the eight      a broken link in one chain, and a
                                       chains and the boundary-scan register of    chain length that the report
                                       the stitched netlist comes out whole,       misstates
                                       after exactly the chain's length
``tests/reset/reset_x.py``             four-state simulation of the RTL: no        ``sd_valid`` left out of its reset
                                       control output is unknown after reset
``tests/layout/utilisation.py``        utilisation of the routed chip, as the      the figure raised to 55%
                                       sign-off run measures it, at most 52%
``tests/layout/current_density.py``    every supply wire and via of the sign-off   every current scaled by five
                                       run's current report at most 56% of the
                                       technology LEF's DC limit
``tests/rounds/round_check.py``        every bench run with ``result_round`` of    the workload run with the bound
                                       ``pc_sched`` at most ROUNDS (8 / LANES)     lowered by one
``tests/rtl_compare/rtl_compare.py``   every bench run of the level on the RTL     the netlist with one two-input
                                       and on a netlist at zero delay, with each   gate of the ``sd_valid`` cone
                                       output pin traced at every ``clk`` and      swapped for its inverse
                                       ``tck`` edge and the traces equal
=====================================  ==========================================  ==================================

The trace comparison stands in for the sign-off command's RTL comparison where that cannot serve
the derivative. It sees only the pins, so a difference inside that no bench run brings out is
missed, and it runs in Verilator, two-state, from the bench's own resets. Both images take the
data inputs 1 ps after the pin, because the bench changes ``trig_ping`` right at a ``clk`` edge and
the two images would otherwise take it on different edges. On a stitched netlist the lines inside
SCAN_MODE are left out, since the RTL has no chains.

The current-density check takes each wire segment's width from the supply shapes of the routed
database (wires, via metal and every instance's supply pins), and counts each via row as if one
cut carried its current, which overstates the density of the grid's via arrays. A row that no
shape holds fails the check.

