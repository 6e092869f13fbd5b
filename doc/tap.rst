.. ============================================================================
.. tap.rst    Koto-WCB TAP and memory BIST access
.. ============================================================================

=====================================
Koto-WCB TAP description
=====================================

1. TAP
======

``wcb`` contains an IEEE 1149.1 test access port (module ``wcb_tap``) that
gives access to an identification register, a bypass register and the control
and status of the memory BIST. It runs on ``jtag_tck`` at up to 25 MHz,
asynchronous to ``clk``. Its 63 flip-flops are not on the scan chains. They
take ``jtag_trst_n`` asynchronously and are tested through the TAP's own
protocol.

The ports are given in the following table.

=================  =====  ==================================================
Port               Dir    Function
=================  =====  ==================================================
``jtag_tck``       in     test clock, up to 25 MHz
``jtag_tms``       in     test mode select, sampled at the rising edge
``jtag_tdi``       in     test data in, sampled at the rising edge
``jtag_tdo``       out    test data out, launched at the falling edge
``jtag_tdo_en``    out    high while ``jtag_tdo`` carries data, launched at
                          the falling edge
``jtag_trst_n``    in     asynchronous TAP reset, active low
=================  =====  ==================================================

The controller follows the 16-state machine of IEEE 1149.1. Five rising edges
of ``jtag_tck`` with ``jtag_tms`` high bring it to Test-Logic-Reset from any
state, and so does ``jtag_trst_n``. Every register shifts towards
``jtag_tdo``, least significant bit first.

2. Instruction register
=======================

The instruction register is 4 bits long. It captures 0001 in Capture-IR, so
the first bit shifted out is 1 and the next is 0, as IEEE 1149.1 requires. A
new instruction takes effect at the falling edge of ``jtag_tck`` in
Update-IR. ``jtag_trst_n`` and the Test-Logic-Reset state select IDCODE. The
instructions are given in the following table.

===============  ======  =====  ======================  ======
Instruction      Code    Hex    Data register           Length
===============  ======  =====  ======================  ======
IDCODE           0001    0x1    identification          32
``BIST_CTRL``    1000    0x8    BIST control            1
``BIST_STATUS``  1001    0x9    BIST status             18
BYPASS           1111    0xF    bypass                  1
any other code   -       -      bypass                  1
===============  ======  =====  ======================  ======

3. Data registers
=================

3.1 IDCODE
----------

The identification register reads 0x15CB0001. Its fields are given in the
following table.

=======  ======================  =========
Bits     Field                   Value
=======  ======================  =========
[31:28]  version                 0x1
[27:12]  part number             0x5CB0
[11:1]   manufacturer identity   0x000
[0]      fixed                   1
=======  ======================  =========

3.2 Bypass
----------

The bypass register is one bit. It captures 0 in Capture-DR.

3.3 BIST control
----------------

``BIST_CTRL`` is one bit, ``RUN``. Capture-DR loads the current value of
``RUN``, and the shifted value is written to ``RUN`` at the falling edge of
``jtag_tck`` in Update-DR. ``jtag_trst_n`` and the Test-Logic-Reset state
clear it.

A rising edge of ``RUN`` requests a BIST run. ``RUN`` passes a two-stage
synchronizer on ``clk``, and the run is requested at the first ``clk`` edge
that sees the synchronized value rise. A rising edge while a run is
requested or in progress is ignored, and so is one during ``rst_n``. The
synchronizer and its edge detector reset to 1, so a ``RUN`` left at 1 through
a core reset starts nothing. For every run, ``RUN`` is written 0 and then 1.
Clearing ``RUN``, or a TAP reset, does not stop a run.

3.4 BIST status
---------------

``BIST_STATUS`` is 18 bits long and read only. Update-DR changes nothing. The
bits are given in the following table.

=======  ===========  =======================================================
Bits     Field        Meaning
=======  ===========  =======================================================
[0]      done         1 once a run has ended. Cleared when the next run is
                      requested and by ``rst_n``.
[1]      fail         1 if any read of the run did not match.
[2]      running      1 from the request to the end of the run, so also
                      while the block drains its entries before the test.
[5:3]    macro        column macro (0 to 7) of the first failing read
[11:6]   row          row (0 to 63) of the first failing read
[17:12]  bit          bit (0 to 63) of the macro word that failed first
=======  ===========  =======================================================

The first failing read is the earliest one in the test. Where several macros
or bits fail in that read, the lowest macro and, in it, the lowest bit are
recorded. After a run that passed, macro, row and bit read 0.

done and running pass two-stage synchronizers on ``jtag_tck``. running
follows the BIST controller one or two ``jtag_tck`` cycles late. The other
fields are loaded into a ``jtag_tck`` register at the first rising edge at
which the synchronized done is 1, and done reads 1 only after the
synchronized done has been 1 at four rising edges in a row. Counting the
rising edges of ``jtag_tck`` after the BIST controller's done rises, a
Capture-DR at the fifth edge reads done as 0 and one at the sixth reads it as
1. The core's done was then still 1 one edge after the load, so the fields
shown are those of the run that set done, also when ``rst_n`` or a new
request clears the result at about that time. When the core's done falls,
done and the fields read 0 one or two cycles later, and they read 0 while
done reads 0. A TAP reset clears the synchronizers and the register, and
done reads 1 again from a Capture-DR at the sixth rising edge after the
reset ends.

4. Memory BIST through the TAP
==============================

4.1 Conditions
--------------

BIST runs the March C- and mask test of the Koto-WCB specification (section 7)
on all eight macros at the speed of ``clk``. It is run with ``clk`` at 800 MHz,
``rst_n`` and ``jtag_trst_n`` high, and ``scan_mode`` and ``scan_en`` low.
The request stops the element lanes at once (``elem_ready`` low). The test
starts only when every entry has drained, so L2 must keep returning fills,
grants, ``drain_done`` and credits until done reads 1. While the test runs,
``fill_ready`` and ``drain_req`` are low. At the end the block returns to
functional operation with its entry queue empty.

The test takes 1,682 ``clk`` cycles (four steps of 128 cycles and 18 of 65).
It starts at the first ``clk`` edge A at which the controller finds the core
empty, with its first write at A+3, and done is set at A+1,688, 2.11 us at
800 MHz or about 53 cycles of ``jtag_tck`` at 25 MHz. The synchronizers, the
drain of the entries before the test and the last reads come on top of it.

4.2 Sequence
------------

The sequence is given in the following table. It starts in Run-Test/Idle and
each step returns there. The TMS, TDI and TDO columns list the values of
successive ``jtag_tck`` cycles from left to right. TMS and TDI are applied
before the rising edge of their cycle, TDO is sampled at that edge, and a dot
is a value that does not matter.

====  ====================  =============================  =============================  ========================
Step  Action                TMS                            TDI                            TDO
====  ====================  =============================  =============================  ========================
1     Reset the TAP         ``111110``                     ``......``                     ``......``
2     Load ``BIST_CTRL``    ``1100 0001 10``               ``.... 0001 ..``               ``.... 1000 ..``
3     Write ``RUN`` = 1     ``100 1 10``                   ``... 1 ..``                   ``... r ..``
4     Load ``BIST_STATUS``  ``1100 0001 10``               ``.... 1001 ..``               ``.... 1000 ..``
5     Read the status       ``100 000000000000000001 10``  ``... 000000000000000000 ..``  ``...`` s0 to s17 ``..``
====  ====================  =============================  =============================  ========================

In step 1, a pulse of ``jtag_trst_n`` with ``jtag_tms`` high followed by
one cycle with ``jtag_tms`` low does the same. Instruction codes shift in
least significant bit first, so the TDI bits of step 2 are the code 1000 read
from the right. In step 3, r is the old value of ``RUN``. ``RUN`` is written
at the falling edge of ``jtag_tck`` in Update-DR, and the run is requested two
or three ``clk`` cycles later. In step 5, s0 to s17 are bits 0 to 17 of
``BIST_STATUS``. Step 5 is repeated until done (s0) is 1. fail (s1) is then 0
when every macro passed, and otherwise s3 to s17 give the macro, row and bit
of the first failure. A second run loads ``BIST_CTRL``, writes ``RUN`` = 0 and
then ``RUN`` = 1 as in step 3, and reads the status as in steps 4 and 5.

5. Timing
=========

``jtag_tms`` and ``jtag_tdi`` have an input budget of half a ``jtag_tck``
period (20 ns) before the rising edge that samples them. ``jtag_tdo`` and ``jtag_tdo_en``
are launched at the falling edge of ``jtag_tck`` and must be valid at the next
rising edge, where the next device samples them, so their budget of half a
period counts from the falling edge. The block's own delay to them is given in
the Koto-WCB integration notes (section 5.1). ``jtag_trst_n`` is released
with ``jtag_tms`` high, so that a release near an edge of ``jtag_tck`` leaves
every TAP register in its reset state.

``RUN`` enters the ``clk`` domain, and done and running enter the
``jtag_tck`` domain, each through a two-stage synchronizer. The result
fields enter the ``jtag_tck`` register of section 3.4, loaded under the
synchronized done. These crossings are bounded to one ``clk`` period in
every mode.

6. Test results
===============

The production test (``make production_test``, ``scripts/production_test.sh``)
runs the TAP's own tests on a netlist of the block. The following table
gives its results on the final netlist of release 1.0 (run 016, RTL
8a633a0), in a zero-delay simulation with the project's macro model, where
all 22 production tests passed. The same tests had passed on the placed
netlist of run 012 and on the routed netlist of run 014 before its timing
ECO. Two BIST runs with a fault between neighbouring rows (a word-line
short from row 10 to row 11 and a coupling fault from row 11 to row 10)
were added with the repaired March order. They have run only on the placed
netlist of run 020, where each logged its victim row exactly.

=====================  ======  ====================================================
Test                   Result  Figure
=====================  ======  ====================================================
IDCODE after           pass    0x15cb0001, also after a reset in Shift-IR
``jtag_trst_n``
IDCODE after           pass    0x15cb0001 from Run-Test/Idle, Shift-DR and Shift-IR
Test-Logic-Reset
BYPASS                 pass    one bit, captures 0, for 1111 and 12 unassigned codes
Instruction capture    pass    0001 on 7 scans, 4 bits long
Data registers         pass    lengths 32, 18, 1 and 1; RUN read back; status 0x00001
``jtag_trst_n`` in     pass    IDCODE selected, RUN cleared, the started BIST ran to
mid-scan                       its end and passed
BIST through the TAP   pass    7 of 7: no fault, three stuck bits and three
                               write-mask pins stuck at enabled, each logged with
                               exactly its macro, row and bit
=====================  ======  ====================================================

7. IEEE 1149.1 items not provided
=================================

The TAP is a block-level TAP on the chip's internal test network. It is not a
complete IEEE 1149.1 device, and the chip's own TAP must provide what the
standard requires of the device. The following items are not provided.

- There is no boundary-scan register, so the instructions that the standard
  makes mandatory for it, EXTEST and SAMPLE/PRELOAD, are not implemented. No
  other optional instruction (INTEST, RUNBIST, CLAMP, HIGHZ, USERCODE) is
  implemented either. Every code other than the four of section 2,
  including 0000, selects BYPASS.
- The manufacturer identity field of IDCODE is zero, which is not a JEDEC
  manufacturer code. The register identifies the part and its version only,
  and the value is fixed in the hardened block.
- ``jtag_tdo`` is not a three-state output. The chip's TDO driver or chain
  multiplexer uses ``jtag_tdo_en``. The pull-ups on ``jtag_tms``,
  ``jtag_tdi`` and ``jtag_trst_n`` belong to the chip's pads.
- No BSDL description of the block is delivered.
