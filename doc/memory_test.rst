======================
Ancud-CE Memory Test
======================

1 Algorithm
===========

One BIST controller tests all 22 macros in parallel with March C-. All macros are 256 words deep,
so one address counter serves them all, and the data are solid backgrounds (all bits 0 or all
bits 1). The march elements are listed below, with one operation per ``clk`` cycle.

=======  =============  ==========  ======
Element  Address order  Operations  Cycles
=======  =============  ==========  ======
1        up             w0          256
2        up             r0, w1      512
3        up             r1, w0      512
4        down           r0, w1      512
5        down           r1, w0      512
6        up             r0          256
Total                               2,560
=======  =============  ==========  ======

The march detects stuck-at, transition and address faults and coupling between cells of different
words. With solid backgrounds it does not detect coupling between bits of one word. A binary
address counter and a fixed compare are used instead of an LFSR and a signature register
(*Understanding BIST*, Tallinn University of Technology lab slides, section "LFSR"), because a
signature cannot give the first failing address.

2 Collars and compare
=====================

Each macro wrapper holds a collar of multiplexers on the macro inputs (chip enable, write
enable, address and write data), switched to the controller by the select register
``u_mbist/select_q``. The controller's one data bit is copied to every bit of the word. The macro
output feeds the functional read path with no BIST gate on it, so BIST adds no logic between read
data and the capture register. Beside the read path the wrapper forms ``bist_all0`` (no bit set) and
``bist_all1`` (all bits set). The controller registers both flags in the cycle after the read,
compares them with the expected background one cycle later, and latches the fail flag and address
in the cycle after that.

3 Start and results
===================

A run is started by a rising edge of ``mbist_start`` or by writing 1 to ``MBIST_CTRL.start``
(0x0050). It is accepted only while no pass is running or pending, no symbol is in ingest and no
table access is in progress, and otherwise ``MBIST_STATUS.refused`` is set. An accepted start
clears the results, sets ``MBIST_STATUS.busy`` and lowers ``mbist_done``. ``rst_n`` aborts a run
and clears its results. Software polls ``MBIST_STATUS`` until ``done`` reads 1, or the test
controller waits for ``mbist_done``, and then reads the results below. They are kept until the next
accepted start or ``rst_n``.

===============================  =================================================================
Result                           Meaning
===============================  =================================================================
``mbist_done``                   high from the end of the run
``mbist_fail``                   OR of the 22 fail flags, valid with ``mbist_done``
``MBIST_STATUS`` (0x0054)        busy (bit 0), done (bit 1), fail (bit 2), refused (bit 3, W1C)
``MBIST_FAIL`` (0x0058)          fail flag of macro i in bit i
``MBIST_ADDR_i`` (0x0080 + 4i)   first failing address in bits 7:0, fail flag in bit 8
===============================  =================================================================

Macros 0 to 15 hold the history of antenna a and slot s at i = 4a + s, macros 16 to 19 are the
coefficient banks, 20 the EESM table and 21 the BLER table.

4 Run time
==========

The march takes 2,560 cycles. The start decision, the collar switch and the drain of the compare
pipeline add a few cycles. A start written to ``MBIST_CTRL`` reaches the controller at the first
``axi_clk`` edge after the write's last request handshake, two ``clk`` cycles after it, and is then
decided as a ``mbist_start`` transition sampled at that edge (*Ancud-CE Interface*, section 1.5).
The limit is 3,000 cycles from the start to ``mbist_done`` (2.82 us at 941 ps). The bench of run R
(``make signoff`` on commit ``db7c9e7``, ``test=bist`` at 941 ps, the run that signed this RTL
off) measured the following, as runs E and J had on the earlier RTL.

=======================  ==================================================  ======  =======
Start                    Counted from                                        Cycles  Time
=======================  ==================================================  ======  =======
``mbist_start`` edge     the ``clk`` edge that samples the transition        2,567   2.42 us
``MBIST_CTRL`` write     the ``axi_clk`` edge of the last request handshake  2,569   2.42 us
=======================  ==================================================  ======  =======

The macro clocks are not gated, and the macros' Liberty charges power per clock edge, so a run
adds no macro power (estimate, typical-only SRAM model).

5 State after a run
===================

A run leaves all words of all macros at zero, as the last writes are those of element 5. The
history valid flags are clear and ``STATUS.tables_lost`` is set, so no pass starts and
``rlm_valid`` stays low until software rewrites the coefficient, EESM and BLER tables and writes
``CTRL.tables_ready``. The first pass then needs two newly ingested symbols. The configuration
registers and the ``DOPPLER``, ``NOISE`` and ``RLM`` registers are kept.

6 Fault simulation
==================

``make bist-faults`` (``tests/bist``) runs March C- through the AXI port on the RTL with the
behavioural macro models, once without a fault and once for each macro with one bit stuck at one
address (plusarg ``+mem_fault=<instance>:<address>:<bit>:<value>``). The addresses include 0 and
255, and the stuck value alternates. A run passes when ``mbist_fail``, ``MBIST_STATUS`` and
``MBIST_FAIL`` flag exactly the corrupted macro and its ``MBIST_ADDR_i`` holds the fault address.
In run R (the run that signed this RTL off) all 23 runs passed, as in runs E and J, so each of the
22 macros was reported with its address and no other macro was flagged, and every run took 2,569
cycles from the ``MBIST_CTRL`` write.
