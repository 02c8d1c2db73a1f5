Netlist runs of memory BIST and the TAP on r13
==============================================

The sign-off's gate-level check runs the whole bench on the netlists at zero delay. These are
the project's own runs on the routed netlist of run r13 (``flow/final.v`` of the r13 build), aimed
at the test logic. They run the bench's MBIST and TAP cases, read a planted SRAM fault back
through the TAP, measure the length of MBIST_RUN at the pins, and repeat the TAP and MBIST runs
with the delays of the routed chip at the slow and fast corners::

    make netlist-sims NETLIST=/var/cache/spirula/r13build/flow/final.v \
      NETSIM_OUT=/var/cache/spirula/netsim/r13

which runs ``tests/netlist/netlist_sim.py`` on that netlist. The whole run took 12 min 19 s on
three cores, with both Verilator builds already made. A first run adds two builds of about
160 s each and the two SDF files (32 and 35 s).

How the runs are made
---------------------

The zero-delay runs use Verilator, with the cells' functions read from Liberty by Yosys and the
testbench's own models of the pads, the clock gate and the SRAMs. The kit's Verilog models do not
work there, because Verilator leaves the delayed copies of their timing checks undriven and no
flop ever loads. The bench (``tb/spirula_tb.sv``) runs its cases ``tap``, ``mbist_pass`` and
``mbist_abort`` with the fault of ``design.json`` (``+sram_fault=u_echo2:163:5``) unchanged. Our own
top, ``tests/netlist/netlist_tb.sv``, drives the pins with the bench's TAP driver and clocks. It
covers IDCODE, BYPASS, SAMPLE/PRELOAD, EXTEST, SCAN_MODE, STATUS and its clear, an MBIST run with
or without a planted fault, and the MBIST time. Icarus cannot compile the bench itself, because
it parses neither the concurrent assertion of ``tb_pin_checks.sv`` nor the use of ``BSR_LENGTH``
before its declaration, and it orders the bench's pin updates differently.

Timed runs with SDF
-------------------

Verilator 5.046 reads no SDF and ignores specify blocks, so it can only run at zero delay.
Icarus 13 has ``$sdf_annotate``, and OpenROAD writes the SDF from the final database with the
SPEF scaled as sign-off does (``write_sdf`` in ``tests/netlist/write_sdf.tcl``). Three things
stopped a direct annotation on this chip:

- OpenSTA writes ``(min::max)`` triplets, and Icarus takes the typical value, so every entry
  failed with ``Chosen value not defined`` until ``write_sdf -include_typ``.
- Icarus finds no escaped name with a dot in an INTERCONNECT port path
  (``Submodule u_core in port path not found``), and every name in this flat netlist is one.
- Icarus looks each SDF name up by a linear search of the flat scope. In 15 minutes it had read
  1.1 MB of the 31 MB file, which puts the annotation alone at several hours a run.

What stands in is a copy of the netlist that carries the same SDF's delays. Each driving pin of
a cell feeds its net through a delayed assignment, one rise and one fall delay: the largest of
its IOPATH arcs plus the largest wire delay to its loads at the slow corner, and the smallest of
each at the fast corner. Each SRAM type's clock-to-output time, with the wire on its read data,
goes to a copy of its model as one delay (6.605 ns for the 512 x 64 macros at the slow corner,
1.865 ns for the 256 x 64 ones at the fast corner). The kit's flops have negative hold times (for
example -0.095 ns), and Icarus samples at the clock edge itself, so every data input with a
negative hold is delayed by it, as a simulator with negative timing checks does. The first
version of the copy failed the fast-corner TAP run in the boundary-scan shift, where sign-off
finds 0.06 ns of hold slack from ``chain[7]`` to ``chain[6]`` behind 0.25 ns of clock skew. The
hold delays alone did not clear it. The flops' asynchronous reset arc is written as 0 ns, and
taking the smallest arc had left ``chain[6]`` a clock-to-Q fall delay of 0.0001 ns; with that arc
left out the run passes. Timing checks are not simulated, so a setup miss shows only as a wrong
result, and a path arriving within the setup window still passes.

The copy agrees with static timing where they can be compared. ``tdo`` follows the falling edge
of ``tck`` by 4.416 ns at the slow corner and 1.934 ns at the fast one. The flow reports 0.108 ns
of slack against the 4.74 ns budget at the slow corner, so a path of 4.632 ns with its 5%
derate, or 4.41 ns without it.

Results
-------

=============================  ==========================================  ======  ======
run                            what it checks                              result  time
=============================  ==========================================  ======  ======
``bench_tap``                  bench case ``tap``                          pass    8 s
``bench_mbist_pass``           bench case ``mbist_pass``, every macro      pass    26 s
                               passes
``bench_mbist_fault``          bench case ``mbist_abort``, echo2 fails     pass    21 s
                               at 0x0A3, then an abort by ``trst_n``
``own_tap``                    our TAP run                                 pass    7 s
``own_mbist_fault``            stuck bit in hist0 word 77, read back       pass    13 s
``own_mbist_time``             MBIST time at the pins                      pass    133 s
``sdf_slow_tap``               our TAP run, slow corner                    pass    100 s
``sdf_slow_mbist``             MBIST at 8.68 ns, slow corner               fail    209 s
``sdf_slow_mbist_fault``       echo2 fault at 8.68 ns, slow corner         fail    214 s
``sdf_slow_mbist_9p7ns``       MBIST at 9.7 ns, slow corner                pass    259 s
``sdf_fast_tap``               our TAP run, fast corner                    pass    81 s
``sdf_fast_mbist``             MBIST at 8.68 ns, fast corner               pass    246 s
``sdf_fast_mbist_fault``       echo2 fault at 8.68 ns, fast corner         pass    233 s
=============================  ==========================================  ======  ======

At the slow corner MBIST fails at 115.2 MHz. Macros dl0, dl2, dl3, echo2 and echo3 report a
first failing address of 1::

    MBIST_STATUS 00100201c038010020040380700201d after 4178 tck cycles from Update-IR to Update-IR
    mbist: MBIST macro 0 failed at address 1

This is the setup miss that sign-off reports on r13, 0.956 ns at the slow corner with its worst
path on the control net of the MBIST collars (``u_collar_dl0.invert_compare``). The same image
run by hand at other clock periods (``vvp -n timed/slow/netlist_tb.vvp +run=mbist
+period_ns=P``) fails at 9.0 ns, with dl2, echo2 and echo3, and passes at 9.7 and 10.5 ns. Sign-off
asks for 8.68 + 0.956 = 9.64 ns with its derate and uncertainty, which the simulation does not
add, while the copy takes the largest arc of every pin and of every SRAM type, so the two bounds
are close. The run is left failing, and the make target exits 1 on r13 for this reason alone.

MBIST time
~~~~~~~~~~

``own_mbist_time`` repeats MBIST_RUN with a shorter and shorter stay in Run-Test/Idle, found by
bisection, and reads MBIST_STATUS after each. Any Update-IR before the march ends aborts it, so
the shortest stay whose read shows all done is the length of the run as a tester sees it::

    MBIST trial: idle 3773 tck, done 1
    MBIST trial: idle 3772 tck, done 0
    FIGURE mbist_tck 3784

That is 3,784 ``tck`` cycles from the Update-IR of MBIST_RUN to the Update-IR of MBIST_STATUS at
10 MHz, 378.4 us, or 43,594 ``clk`` cycles at 115.2 MHz, within one ``tck`` cycle. The march itself
is 43,520 operations, and the test structure gives ``bist_hold`` as 43,581 cycles in RTL
simulation. The bench's limit of 48,000 cycles leaves 10%. The run then checks that the read at
3,784 cycles shows every macro passing and that one cycle less shows the run aborted.

Spoiled runs
------------

Each check was run once on a spoiled input, and each of these runs fails, as it must.

=============================  ================================  ========================================
run                            spoiled input                     first failure
=============================  ================================  ========================================
``bench_mbist_pass_planted``   ``mbist_pass`` with a stuck bit   ``MBIST macro 9 failed at 04d``
                               in hist0
``bench_mbist_fault_moved``    ``mbist_abort`` with the fault    ``first failing address 0a4, expected
                               one word up                       0a3``
``bench_tap_spoiled``          ``tap`` case whose third STATUS   ``STATUS 00001000, expected 00001001``
                               read expects PKT_ERROR after
                               the clear
``own_tap_idcode``             expected IDCODE ``0x15B50003``    ``IDCODE 15b50001 after trst_n,
                                                                 expected 15b50003``
``own_mbist_time_limit``       MBIST expected within 40,000      ``MBIST not done within 40000 clk
                               ``clk`` cycles                    cycles``
``sdf_slow_tap_tdo_budget``    ``tdo`` expected within 4.0 ns    ``tdo 4.416 ns after the falling edge
                                                                 of tck, over the 4.00 ns budget``
``sdf_slow_mbist_fast_clock``  ``clk`` at 5 ns at the slow       ``MBIST not done``
                               corner
=============================  ================================  ========================================

The spoiled tap case is a copy of ``tests/cases/tap`` in the output folder. The last two show that
the delays of the timed runs take effect, since both pass at zero delay.

Not checked
-----------

- Setup, hold, recovery and pulse width are not checked in the timed runs, and each pin's delay
  is one value for all its arcs. These runs back up static timing and do not replace it.
- The timed runs use our own top, not the bench, and the bench's sounding bus checks expect
  ``sd_data`` to change with ``sd_clk`` at zero delay.
- No run was repeated from random flop values, as sign-off's gate-level check does. The timed
  Icarus runs start from unknowns, which the resets clear.
- The scan capture pulse is not simulated. ``make scan-shift`` covers the shift.
- A newer final netlist will replace this one, and the runs are to be repeated on it.
