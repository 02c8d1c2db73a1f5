Design review
=============

The plan was reviewed against the requirements before design work started, by reading concrete
cases through it: area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. A second review of the plan
added cases D1 to D6, and the review of the two-lane derivative's plan added T1 to T3. Each
finding below gives the failing case, its severity, the fix now in the specification and the test
or run that covers it. Bench runs are named as in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - TDO changes on the falling edge of ``tck``, which leaves 4.74 ns from pin to pin. Pad,
       inverter, flop and a 16 mA tri-state pad into 3 pF take 4.66 ns, so a 1 ns flow-built
       ``tck`` tree misses by 0.97 ns.
     - high
     - negative-edge TDO flop beside the ``tdo`` pad, clocked from the ``tck`` pad on its own
       branch outside tree balancing; ``tck`` and ``tdo`` are neighbours
     - sign-off slack on ``tdo`` in every mode at the slow corner
   * - R2
     - ``trig_done`` and ``stat_fault`` can't meet half a period into 10 pF in one cycle; the
       pad alone takes 4.11 ns of the 4.08 ns left.
     - high
     - both registered, held four cycles, multicycle of four (setup 4, hold 3)
     - bench assertion on every run that each change holds four cycles; sign-off slack on both
   * - R3
     - Output pads' Liberty max_capacitance (0.66 to 2.63 pF) is below every board load.
     - high
     - each output pad's outside pin listed under the sign-off's macro-pin entries
     - sign-off electrical check
   * - R4
     - Switching configuration at a trigger corrupts the previous ping's second block, which is
       still being processed.
     - high
     - a descriptor copied at the trigger travels with each block; two in flight
     - bench run ``pings`` (window change on back-to-back pings against the model)
   * - R5
     - Unwritten SRAM words are read after reset: X in simulation, a self-sustaining wrong
       ambiguity in silicon.
     - high
     - delay lines and histories cleared after ``rst_n``; history-valid flag per side
     - every bench run starts from reset with no X at an output; four-state reset simulation
       (``make reset-x``); gate simulation from random starts on the synthesised netlist
   * - R6
     - Scan shift through a reset synchroniser resets the ``clk`` domain mid-load.
     - high
     - in test mode each domain's reset bypasses its synchroniser
     - scan shift simulation with a 0011 pattern through every chain (``make scan-shift``)
   * - R7
     - MBIST_RUN during traffic breaks the macros' A_BIST_EN rule and leaves a zeroed replica
       with no fault.
     - medium
     - hold handshake around A_BIST_EN, same exit on TAP reset, replica invalid afterwards
     - bench runs ``mbist_pass`` (MBIST_RUN in mid-ping) and ``mbist_abort`` (``trst_n`` during
       a march), each followed by ``rst_n``, a replica and an exact ping
   * - R8
     - At-speed MBIST on all macros at once draws five times the functional SRAM power.
     - medium
     - one macro at a time (43,520 cycles)
     - bench run ``mbist_pass`` bounds the march at 48,000 cycles; the exact count at the pins is
       open, because the TAP shows completion only through MBIST_STATUS
   * - R9
     - Releasing ``rst_n`` mid-packet misframes every later sample.
     - medium
     - beats discarded after reset until ``sb_valid`` is low; wrong-length runs dropped
     - bench run ``resets``
   * - R10
     - A replica packet during continuous survey mixes old and new taps.
     - medium
     - replica packets dropped while a ping is active, REPLICA_DROPPED set
     - bench run ``review``
   * - R11
     - Across-track distance is not monotonic along range; a one-bin binner loses soundings.
     - medium
     - four open bins a side, late cells dropped and counted, flush before ``trig_done``
     - bench run ``soundings`` (non-monotonic case from the model, a cell dropped behind the
       oldest open bin)
   * - R12
     - Range leaves out the matched filter's delay of K-1 samples.
     - medium
     - R = (start + i - (K-1)) c / (2 fs)
     - model self-test; bench run ``soundings``, whose generator asserts that the soundings lie on
       the bottom only with the K-1 term
   * - R13
     - ``stat_fault`` could only be cleared by ``rst_n``.
     - medium
     - STATUS clears on Update-DR; a CONTROL packet also clears
     - bench runs ``tap`` and ``review``
   * - R14
     - The die width left out the bond-pad band; a core sized from synthesis area ends near 58%.
     - medium
     - die re-derived (3,405 um with the kit's seal-ring offset); core from synthesis area times the
       measured growth to the routed design (1.5, from run r10)
     - floorplan script and floorplan check in CI; utilisation on the routed design
   * - R15
     - Three lanes can't reach 683 cycles with two staves a word.
     - medium
     - three lanes read two macros at once, 768 cycles a sample
     - trial synthesis of each LANES value (run records)
   * - R16
     - The cell ceiling, 96,000 (1.5 times the plan of 64,000), is three times the requirements'
       estimate of 32,000.
     - medium
     - not changed; LANES set nearest 32,000 and utilisation held by the floorplan check
     - trial synthesis record; floorplan check
   * - R17
     - The boundary-scan register was left out of scan, so pads without scan data were neither
       driven nor observed.
     - medium
     - in SCAN_MODE the boundary-scan register shifts through ``tdi``/``tdo``
     - scan shift simulation, which shifts the 33-cell register through ``tdi`` and ``tdo`` beside
       the chains (``make scan-shift``); bench run ``tap`` shifts it under SCAN_MODE
   * - D1
     - The compression formula was a convolution. With waveform +1, +1, -1, +1 it gives 0 at
       n = K-1, where a matched filter gives 4.
     - high
     - replica stored reversed, y[n] = sum x[n-k] conj(r[K-1-k]) with r in transmit order
     - model self-test with that code; bench run ``workload`` with a one-sided chirp, whose
       generator asserts that an unreversed replica would change the soundings
   * - D2
     - A replica packet cut short by a trigger or by ``sb_valid`` leaves half of each replica.
     - high
     - replica-valid flag cleared by the first tap and set by a complete packet; triggers refused
       while it is clear
     - bench run ``review``
   * - D3
     - Phase history stays valid when window length, wavelength or replica length changes, so
       new cells seed from zeros or stale phases.
     - high
     - history-valid cleared when any of start, length, taps, wavelength, baselines or tilt
       differ from the previous ping, compared when the back end starts the ping
     - bench run ``pings``: length only, wavelength only and replica length only between pings,
       each built so that a kept history would change a sounding
   * - D4
     - One wrong ambiguity near nadir advances the open bins and drops about 67 good cells.
     - medium
     - the running median acts on across-track distance as well as depth before binning
     - model self-test; bench run ``review`` (no cell dropped, against 13 a side without the
       median on across-track distance)
   * - D5
     - A trigger during an active window or with two pings in flight has no defined result.
     - high
     - trigger accepted only with no window active, a free bank and a valid replica; else
       ignored with TRIG_REFUSED
     - bench run ``review``
   * - D6
     - Scan capture (test_mode 1, scan_en 0) is timed in no mode, so hold misses between domains
       that share ``clk`` only in test sign off clean.
     - high
     - mode capture, with ``clk`` at 40 ns, no functional asynchronous exceptions, and the scan
       enable and the test-mode reset timed as inputs against ``clk``
     - the whole sign-off run's timing of mode capture at every corner
   * - T1
     - The derivative could not set its lane count or IDCODE through the design file, because
       LANES was only a parameter of ``spirula`` and ``spirula_core`` (default 1) and the IDCODE
       a constant of ``tap_ctrl``. A derivative configuration that set a define would still
       elaborate one lane, drop the workload's 256-tap REPLICA packet with PKT_ERROR, refuse the
       trigger, print no ``lane_cycles`` figure, fail equivalence against a two-lane netlist and
       read ``0x15B50001`` like release 1.0.
     - high
     - ``spirula`` takes LANES and the IDCODE part number from the defines ``SPIRULA_LANES`` and
       ``SPIRULA_PART_NUMBER`` (1 and ``16'h5B50`` when undefined) and passes the part number
       through ``spirula_core`` to ``tap_ctrl``. Each level's design file sets both, and the
       flow, the bench and the sign-off configuration read it.
     - ``spirula``'s synthesised netlist byte for byte that of release 1.0, and its bench, equiv
       and rtl checks at sign-off; the derivative's bench run ``workload`` at 256 taps
       (``FIGURE replica_taps 256``, ``FIGURE lane_cycles 1024``); IDCODE read through the TAP on
       both parts and in each BSDL
   * - T2
     - Sign-off's size check was thought to count ABC's buffers (52,766 cells in release 1.0's
       netlist, 108,312 at the two-lane trial), which would break the ceiling of 96,000 cells.
     - none
     - no fault. The size check leaves buffers and ties aside (41,784 cells in release 1.0's
       netlist, at most 96,000). The buffering still weighs on gate simulation and equivalence,
       which run on the synthesised netlist, so the derivative's synthesis traced it to the
       wire-load model that the Liberty picks for ABC by area, now pinned to ``50k`` (56,038 ABC
       buffers to 14,033, see :doc:`plan`, section Two-lane derivative)
     - synthesis record of run d01; sign-off's size and gatesim checks on the derivative
   * - T3
     - The power section of the derivative's plan named 1.6% and 56% as the limits at 1.25 x
       peak. They are the limits at the peak itself, and 2% and 70% are those at 1.25 x peak.
     - low
     - wording corrected; the derivative's limits at the peak of its 256-tap workload are 1.6% and
       56%, as in :doc:`plan`, section Two-lane derivative
     - sign-off's ir check and our current-density check (``make layout-checks``) on the
       derivative's 256-tap workload
