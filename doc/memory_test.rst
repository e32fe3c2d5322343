======================
Ancud-CE Memory Test
======================

1 Algorithm
===========

One BIST controller tests all 22 macros in parallel with March C-. All macros are 256 words deep,
so one address counter drives all collars, and the data are solid backgrounds (all bits 0 or
all bits 1). The six march elements are listed below, with one operation per ``clk`` cycle and
the read and write of an element on the same address in consecutive cycles.

=======  ===============  ==============  =====================
Element  Address order    Operations      Cycles
=======  ===============  ==============  =====================
1        up               w0              256
2        up               r0, w1          512
3        up               r1, w0          512
4        down             r0, w1          512
5        down             r1, w0          512
6        up               r0              256
Total                                     2,560
=======  ===============  ==============  =====================

The march detects stuck-at, transition and address faults and coupling between cells of different
words. With solid backgrounds it does not detect coupling between bits of one word.

2 Collars and compare
=====================

Each macro wrapper contains a collar that selects the macro's chip enable, write enable, address
and write data from the BIST controller when the select register ``u_mbist/select_q`` is set. The
controller's single data bit is copied to all bits of the word. The read data go straight from the
macro output to the functional capture register. Beside that path the wrapper forms
``bist_all0`` (no bit set) and ``bist_all1`` (all bits set). The controller registers the compare
of each macro with the expected background in the cycle after each read and collects the results
one cycle later. BIST therefore adds no logic between a
macro's read data and its capture register.

The controller uses a binary address counter and a fixed compare rather than an LFSR and a
signature register (*Understanding BIST*, Tallinn University of Technology lab slides, section
"LFSR"), because a signature cannot give the first failing address. The test does not run
concurrently with function as in *Online and Offline Testing Of C-Bist Using Sram*, section II,
because the march overwrites the tables.

3 Start and results
===================

A run is started by a rising edge of ``mbist_start`` or by writing ``MBIST_CTRL.start``. It is
accepted only while no pass is running or pending, no symbol is in ingest and no table access is in
progress, and otherwise ``MBIST_STATUS.refused`` is set. An accepted start clears the results,
sets ``MBIST_STATUS.busy`` and lowers ``mbist_done``. ``rst_n`` aborts a run and clears its results.

The first miscompare of a macro sets its fail flag and latches its address. At the end of the run
the results below are available until the next accepted start or ``rst_n``.

===============================  =================================================
Result                           Meaning
===============================  =================================================
``mbist_done``                   high from the end of the run
``mbist_fail``                   OR of the 22 fail flags, valid with ``mbist_done``
``MBIST_STATUS`` (0x0054)        busy, done, fail, refused
``MBIST_FAIL`` (0x0058)          fail flag of macro i in bit i
``MBIST_ADDR_i`` (0x0080 + 4i)   first failing address in bits 7:0, fail flag in bit 8
===============================  =================================================

Macros 0 to 15 are the history of antenna a and slot s at i = 4a + s, macros 16 to 19 the
coefficient banks, 20 the EESM table and 21 the BLER table.

4 Run time
==========

The march takes 10 x 256 = 2,560 operation cycles. With the start, the collar switch and the
compare of the last read, a run ends within the limit of 3,000 ``clk`` cycles from the accepted
start to ``mbist_done``, or 2.82 us at 941 ps. The macros are clocked in function as well, and
their Liberty charges power per clock edge. A run therefore adds no macro power (estimate, typical-only
SRAM model).

5 State after a run
===================

A run leaves all words of all macros at zero, because the last writes are the w0 of element 5.
The history valid flags are clear and ``STATUS.tables_lost`` is set, so no pass starts and
``rlm_valid`` stays low until software rewrites the coefficient, EESM and BLER tables and writes
``CTRL.tables_ready``. The first pass then needs two newly ingested symbols. The configuration
registers, the Doppler loop state and the ``DOPPLER``, ``NOISE`` and ``RLM`` registers are kept.

6 Simulation
============

The BIST fault simulation in ``tests/bist`` runs the march on all 22 macros with the project's
behavioural macro models. A fault is injected with the plusarg
``+mem_fault=<instance>:<address>:<bit>:<value>``, which forces one bit of one address to a
value on each read of the named instance. The run passes when a fault-free run reports no failure
and each corrupted macro is reported with its index and address, and no other macro is flagged.
