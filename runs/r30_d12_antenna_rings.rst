r30 and d12: a diode of its own at every macro pin after each repair, and the core rings 5 um apart
===================================================================================================

Both runs are one ``make signoff SIGNOFF_ARGS="-j 6 --record"`` in the main checkout at commit
a81a3ae, the two levels side by side. The build folder was empty at the start of the session;
synthesis to placement had run there at c6a4612, whose stages up to placement a81a3ae leaves
unchanged, and the run kept them. Commit 3e395e1, made while the run was in its ECO, changes only
the GDS antenna check's report and the README.

Faults found on r29's and d11's GDS
-----------------------------------

Two faults of the signed-off layouts were measured on their GDS, outside the whole sign-off run:

- ``spirula_two_lane``: the kit's antenna deck, in a copy that counts a driver or diode only from
  the metal that joins it, read 226 on Metal4 against 200 at ``u_core.u_echo3.u_macro/A_ADDR[6]``
  (net ``net13162``), with the gate and wire inside the SRAM.
- ``spirula``: the kit's recommended rule TM2.bR (5 um beside a TopMetal2 line over 5 um wide on a
  run over 50 um), two markers at (1702.32, 347.38) and (1702.32, 2060.48). The whole run leaves
  the kit's extra rules out, and they were not run on r29's GDS.

TM2.bR. The core ring is 10 um wide on TopMetal1 and TopMetal2, VDD outside and VSS inside, and
its south and north sides run on TopMetal2. With ``PDN_RING_SPACING = 2`` the two rings stood
2 um apart over the whole core width: in r30's power grid before the change (read from
``pdn.odb``) the south VDD ring spanned x 333.5 to 3,071.14 um at y 336.38 to 346.38, the VSS ring
y 348.38 to 358.38, and the north rings y 2,049.48 to 2,059.48 and 2,061.48 to 2,071.48. Both
markers lie at the middle of these gaps: x (333.5 + 3,071.14) / 2 = 1,702.32, y 347.38 and
2,060.48. ``PDN_RING_SPACING`` is now 5 um (commit c6a4612); the grid of r30 has the rings at y
333.38 to 343.38 and 348.38 to 358.38 in the south, 2,049.48 to 2,059.48 and 2,064.48 to
2,074.48 in the north, and the stage joined all twelve core supply pads as before.

Antenna. The SRAM abstracts carry an antenna gate area but the router's check does not see the
SRAM's own wire to the gate (up to 41% of the limit), nor the driver inside an SRAM behind an
output pin. The flow had put a diode beside each macro input pin and each gate that a macro
drives once, before global routing. The repairs after it (at global route, and the ECO's setup,
test and hold passes) put buffers and delay cells ahead of SRAM inputs, and the pin then sits on
a new net without a diode; ``net13162`` is such a repair's name. d11's database was not at hand
to trace that net.

``flow/scripts/macro_diodes.tcl`` (commits c6a4612 and a81a3ae) gives each macro input pin
and each gate that a macro output drives a diode of its own on its own net: one within 60 um
(``GRT_MACRO_DIODE_REACH``) that no other pin or gate has taken is kept, and otherwise a new one
goes beside it. It runs before global routing (as before), after the hold repair at global route,
and before every reroute of the ECO, and writes each pin and gate with the distance to its diode
(``reports/*_macro_diodes.txt``). Macro clock pins are included now.

Logs of r30 and d12::

    r30 grt:       3338 diodes added ... (3338 such pins and gates)
    r30 grt_hold:  99 diodes added; 3338 pins and gates, 33 without a diode within 60 um
    r30 eco_setup: 69 diodes added; 12 without a diode within 60 um
    d12 grt:       3338 diodes added
    d12 grt_hold:  144 diodes added; 54 without a diode within 60 um
    d12 eco_setup: 100 diodes added; 54 without a diode within 60 um

A pin or gate left beyond 60 um after legalisation (rows stop 20 um from a macro and fill up
beside its pins) still has the diode that was made for it, 60 to 112 um away in r30's report
after global route, and gets another at the next reroute.

The antenna check on the GDS
----------------------------

``make antenna-gds`` (``tests/layout/antenna_gds.py``) writes the stricter copy of the kit's
antenna deck into the build at run time, runs it on the final GDS, names the instance that holds
each marker's gate, and fails on a gate whose cumulative ratio exceeds 1.1 times the rule's
figure (220 against 200). Its spoiled layouts, an inverter whose input has a 300 um Metal1 wire,
fail without a diode (410.3 against 200) and pass with one joined on Metal1.

Probe on r30's routed database, before the ECO: the flow's ``gds.py`` streamed ``route.def``
(copied out of the build) to a GDS in a probe folder, and the check ran on it (70 minutes on the
loaded machine)::

    8 gates over the allowance (78 markers)
      tree_56_0_9 (sg13g2_buf_2): Ant.b_Metal4 410.2 against 200
      u_core.cell_data[101]$_DFF_P_ (sg13g2_sdfrbpq_1): Ant.b_Metal4 324.1 against 200
      u_core.cell_data[124]$_DFF_P_ (sg13g2_sdfrbpq_1): Ant.b_Metal4 312.6 against 200
      u_core.hist1_bist_wdata[1]$_DFF_PN0_ (sg13g2_sdfrbpq_1): Ant.b_Metal3 289.4 against 200
      _86398_ (sg13g2_slgcp_1): Ant.b_Metal2 276.8 against 200
      u_core.u_sb_rx.u_fifo.storage[16][10]$_DFF_P_ (sg13g2_sdfrbpq_1): Ant.b_Metal2 275.7 against 200
      u_core.u_angle_solver.read_pipe[0]$_DFF_PN0_ (sg13g2_sdfrbpq_1): Ant.b_Metal4 227.8 against 200
      u_core.hist1_bist_addr[4]$_DFF_PN0_ (sg13g2_sdfrbpq_1): Ant.b_Metal3 220.5 against 200
    3 gates within 10% of the figure (213.5, 200.7, 200.0)

No marker lay in a macro. Every gate over the allowance is a standard cell. The two traced in the
routed database, ``tree_56_0_9/A`` and the clock gate input ``_86398_/SCE``, are on nets that
standard cells drive, and the route stage's ``check_antennas`` names both with the deck's figures:
409.51 on Metal4 for ``tree_56_0_9/A`` (net ``tree_56_1_1_net``) and 275.85 on Metal2 for
``_86398_/SCE`` (net ``tree_64_0_20_net``), each against 200. They are the detailed route's
leftovers, which the ECO's antenna rounds take up: each ECO reroute repairs until
``check_antennas`` finds none, and r30's test pass ended with none. Whether the final GDS agrees
is for ``make antenna-gds`` on it.

A clock net over an SRAM's edge
-------------------------------

r30's router left shorts on one net from the route stage on: ``clknet_5_13_0__42172_``, from
``clkbuf_5_13_0__42172_`` at (2,103, 1,196) um to ``leaf_split_186_015548`` at (2,077, 928) um,
either side of ``u_echo3``. Its global route (``route.guide``) went 650 um east, down a column of
gcells from x 2,750.4 to 2,757.6 um over the east edge of ``u_hist1`` (x 2,338.5 to 2,755.14 um),
and back west below it. There the SRAM's Metal2 to Metal4 are its supply pins and obstructions,
and the router left Metal4 shorts with the SRAM's VSS and its obstructions at x 2,742 to 2,750 um
in the route stage (10 entries of the net in ``route_drc.rpt``) and in every ECO reroute after it:
the setup pass, the test pass's four (12, 22, 34 and 40 violations), the hold pass (12), and the
first two last rounds of the hold pass as first run (28 and 36), which was stopped then.

The ECO's reroutes remove such a net's wire and route it again in detail, but along the global
route that it had: the incremental global route routes only the nets of cells that were added,
resized or moved. Probes on r30's test-pass database, each closing the incremental global route
and printing the net's guides: removing the wire, moving a cell of the net one row and back, or
taking a pin off and joining it again within one opening left the old route; taking the pin off
across a closing and opening routed the net down the channel between ``u_echo3`` and ``u_hist1``
(x 2,282.4 to 2,289.6 um). The hold pass's last rounds (``flow/scripts/eco_last.tcl``, commit
0e1fe95) now do that for each net of the previous detailed route's report, and a round runs while
any is left, up to ``FIX_LAST_ROUNDS``.

r30's ``eco`` stage was run again from its test pass with this. Round 1 released the net; the
database written after it has the net's wire between x 2,077 and 2,284 um and its guides in that
channel. The router's count after the round's detailed route stayed 12, at the old place and
naming the net, which the database written after it no longer has there; the whole run's routing
check, which reads the database afresh, judges it.

r30 to sign-off
---------------

After the ECO's hold pass was mended (above), r30 was resumed at commit 917d68d in the same build
with ``make signoff-spirula SIGNOFF_ARGS="-j 6 --record"``; the setup and test passes were kept,
since their inputs had not changed. The hold pass's last rounds ran three times and stopped at
``FIX_LAST_ROUNDS``::

    round 1: 2 hold endpoints, 11 macro inputs over their slew, 9 macro outputs near their capacitance, 1 net of the router's report
    round 2: 5 hold endpoints, 0 over their slew, 0 near their capacitance, 1 net
    round 3: 0 hold endpoints, 4 over their slew (u_echo2 A_BIST_DIN[32] to [38]), 0, 1 net
    round 4: 0 hold endpoints, 5 over their slew (u_echo2 A_BIST_DIN[49] to [57]), 0, 1 net: WARNING, stopped

Each round buffered the SRAM inputs over their slew, and the next found others of the same
SRAM's BIST data inputs just over it: the round takes only the pins over the limit, with no margin.

Flow timing of the final database, one corner a session: setup +0.103 ns at slow (worst group
``tck``; ``clk`` +0.180 ns), hold +0.026 ns at slow and +0.022 ns at fast.

The whole run (``build/signoff/spirula/report.json``)::

    FAIL  electrical   41 of 46 items passed
            fail slew/func/slow_1p08V_125C: 5 pins over; worst u_core.u_echo2.u_macro/A_BIST_DIN[57]
            0.5977 ns (at most 0.5952), u_core.u_echo2.u_macro/A_BIST_DIN[55] 0.5977 ns (at most 0.5952)
            (the same in modes mbist, shift, bscan and capture)
    PASS  routing      6 of 6;  PASS  antenna 1 of 1;  PASS  drc 3 of 3;  PASS  lvs 28 of 28
    PASS  slack        102 of 102;  PASS  clocks 52 of 52;  PASS  ir 2 of 2;  PASS  rtl 7 of 7
    SIGNOFF FAIL spirula (not signed off): 28 passed; failed: electrical

Its figures: setup +0.103 ns at slow in every mode, hold +0.022 ns at fast, router violations 0,
DRC violations 0, static drop 0.123% (1.478 mV), power 33.93 mW, 64,404 placed cells, 50.96%
utilisation (``--record`` wrote these to ``runs/signoff.csv``; the file was set back to r29's
and d11's, the signed-off builds). The routing check reads the database afresh and found no short: the clock net over
``u_hist1`` is mended. The FAIL stopped ``make signoff-level`` before the own checks.

``make antenna-gds LEVEL=spirula`` on r30's final GDS (run by hand beside the whole run, after the
path fix of 917d68d)::

    antenna gds: spoiled layouts judged as expected: without a diode FAIL, with a diode pass
    antenna gds: build/flow/final.gds: 0 gates over the allowance (0 markers)
    antenna gds: build/flow/final.gds: 2 gates within 10% of the figure (18 markers)
      place14406 (sg13g2_buf_1): Ant.b_Metal4 200.7 against 200 at (1030.68, 1900.32), 8 markers
      u_core.cell_data[188]$_DFF_P_ (sg13g2_sdfrbpq_1): Ant.b_Metal3 200.4 against 200 at (1384.56, 955.12), 10 markers
    antenna gds: pass, no marker over 1.10 times its figure

No marker lies in a macro. The layout is in ``doc/images/spirula_routed_r30.png`` and its
congestion in ``doc/images/spirula_congestion_r30.png`` (``make -C flow image-routed
congestion-map`` of this build).

State at the end of this record
-------------------------------

Written at 2026-12-26 08:35 UTC, when the session had to land:

- r30 (``spirula``): whole run ``SIGNOFF FAIL`` on the five slew pins above; antenna check on the
  GDS passed. ``make extra-drc LEVEL=spirula`` (the kit's extra rules, TM2.bR among them) was
  started on r30's GDS at 06:52 and had not ended at 08:35. Of its KLayout runs, the back-end
  table's (TM2.bR executed at 08:08, run ended 08:15) reports no TM2.bR marker and 876 markers of
  Pad.fR (recommended metal exit length of 7 um at the pads: 517 on Metal2, 64 on each of Metal3
  to TopMetal1, 103 on TopMetal2); the wells, front-end, density and three of the six extra runs
  report none; three extra runs were still going. How the run judges the Pad.fR markers was not
  seen. The own checks other than the antenna check
  were not run on r30.
- d12 (``spirula_two_lane``): the test pass ended with no router violation; the hold pass, with
  the mended script, was in its third last round (5 SRAM inputs over their slew) and had no GDS.
  Its run stops with this landing.
- CI: ``.ci/run`` on a clean clone of 917d68d with an empty HOME exited 0 in 3,898 s, at low
  priority beside the two layout runs and the antenna and extra DRC checks.

Figures of the runs before the ECO, from the flow's own reports at the slow corner:

==========================  ==========================  ==========================
figure                      r30 (``spirula``)            d12 (``spirula_two_lane``)
==========================  ==========================  ==========================
global route, slow          setup -0.247 ns             setup -0.132 ns
detailed route, slow        setup +0.103 ns             setup -0.440 ns
ECO setup pass, extracted   setup +0.103 ns             -0.231 ns, then two sizing
                                                        rounds (+0.022 ns estimated
                                                        before the second's reroute)
==========================  ==========================  ==========================

On the placed databases of the new grid, ``make -C flow ci`` (floorplan, supply pad and scan
checks, each with spoiled copies that must fail) passed on both levels, and ``make early`` ended
``SIGNOFF PARTIAL``, 4 passed, on both.
