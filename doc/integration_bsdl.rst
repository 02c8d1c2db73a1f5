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
IDCODE                                  ``IDCODE_VALUE`` in ``rtl/tap_ctrl.sv``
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
