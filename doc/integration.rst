==============================
Ancud-CE Integration Notes
==============================

1 Placement
===========

Ancud-CE is delivered as one flat hard block of about 312 x 208 um (*Ancud-CE Specification*,
section 11.1) for each component carrier. The FFT sits to the west of it and link adaptation to
the east. The pins are placed as follows, and the north edge carries none.

=======  ===========================================================  ====
Edge     Pins                                                         Count
=======  ===========================================================  ====
west     ``fft_``                                                     109
east     ``sinr_``, ``rlm_``                                          50
south    ``axi_``, ``mbist_``, ``scan_``, ``clk`` at mid-edge,        147
         ``rst_n``, ``axi_rst_n``, ``clk_div_phase``, ``test_mode``
=======  ===========================================================  ====

Signals use M1 to M7 inside the block. M8 and M9 carry power only, and the chip must not route
signals over the block on those layers.

2 Clock
=======

The block's ``clk`` pin hangs off the same modem tree as the FFT and the demodulator. Inside the
block the tree reaches each flop and macro clock pin in at most 350 ps (420 ps for ``axi_clk``)
with at most 80 ps of skew, and it aims at 300 ps. The port budgets count from the mean clock
arrival at the block's own registers. The chip tree must therefore deliver ``clk`` to the pin
earlier than to the neighbours' registers by the block's insertion, as reported in the block's
timing model, so that the registers on both sides of each port see the same mean arrival.

The chip must not add a divider or gate for the AXI clock of the block. The block makes
``axi_clk`` itself from ``clk`` and ``clk_div_phase``.

3 Divider phase
===============

``clk_div_phase`` must alternate 0 and 1 in successive ``clk`` cycles and must be the same signal,
with the same phase, that the AXI interconnect uses for its own half-rate clock. ``axi_clk`` rises
at the ``clk`` edge after each edge that samples the phase high. The interconnect must launch and
capture the block's ``axi_`` signals on those edges.

A phase stuck low stops ``axi_clk``, and then ``axi_rst_n`` takes no effect. A phase stuck high
lets ``axi_clk`` run at half rate with an undefined phase, which can be opposite to the
interconnect's.

4 Port budgets
==============

The chip must meet the external delays below. The internal share is the period less the external
delay and the 28 ps setup uncertainty. It is left to the block for the path from the pin to its
first register, or from its last register to the pin.

=================  ===========  ============  ==============  ==============
Interface          Clock        Period (ps)   External (ps)   Internal (ps)
=================  ===========  ============  ==============  ==============
``fft_`` inputs    ``clk``      941           376             537
``sinr_`` outputs  ``clk``      941           423             490
``rlm_`` outputs   ``clk``      941           423             490
``axi_`` in, out   ``axi_clk``  1,882         1,035           819
=================  ===========  ============  ==============  ==============

Each of these ports is characterised with a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF load, as the
neighbours are on-chip blocks close to the edge. The ``fft_ready`` output belongs to the FFT port.
The ``mbist_``, ``scan_``, reset, phase and mode pins are constrained by the project's SDC and are
driven by the chip's test and reset controllers.

5 Reset sequencing
==================

Both resets are asserted asynchronously and released synchronously inside the block. ``rst_n``
must be held low for at least 4 ``clk`` cycles and ``axi_rst_n`` for at least 6, with ``clk``
running and ``clk_div_phase`` alternating. They may be released in any order. The AXI
interconnect must be reset together with ``axi_rst_n``, because a transfer in flight is abandoned
without a response.

The power-up sequence is as follows.

1. Start ``clk`` and ``clk_div_phase`` with both resets low, and hold them for at least 6 cycles.
2. Release both resets.
3. Write the configuration registers with ``CTRL.run`` clear.
4. Write the coefficient, EESM and BLER tables, then write ``CTRL.tables_ready``.
5. Set ``CTRL.run`` and let the FFT deliver TRS symbols.

The FFT must not deliver TRS symbols before step 3 is complete, because a symbol takes the
configuration present at its first RE. Symbols ingested earlier are cleared only by ``rst_n``.
After a later ``rst_n`` alone, the tables are kept, and software writes ``CTRL.tables_ready`` once
it knows them to be good. After ``axi_rst_n`` alone, software writes the configuration again
before the next TRS symbol. To change a table, software clears ``CTRL.run``, waits for
``STATUS.pass_busy`` to read 0, writes the table and sets ``CTRL.run`` again.

At a change of the serving cell or of its TRS layout, the modem must pulse ``rst_n`` before the
new cell's first TRS symbol. Only the reset clears the history tags and the Doppler loop, and a
stored symbol of the old cell can otherwise pass the lag checks of the new cell's first slot.
The tables are kept, and software writes ``CTRL.tables_ready`` again. The TRS must lie on symbols
l and l + 4 with l at most 5, since a pair on 6 and 10 starts no pass.

6 Power grid
============

The block's grid has M1 and M2 followpins, M5 and M6 straps, and an M8 and M9 mesh joined through
M7 by via stacks. It is fed from the chip's bump grid on the M9 straps, and the chip must provide
the following.

* A bump grid of 50 um pitch for each of VDD and VSS over the whole block, at least 24 bumps per
  rail.
* Pads of 16 um, each landing on at least two M9 straps of its rail.

The static IR drop of 2.5% of the supply (17.5 mV at 0.70 V) is taken whole inside the block, from
the pads to the cells. The drop in the bumps, the package and the chip's grid above the block
belongs to the chip's own budget. The history band draws about 1.6 W/mm2 (estimate), and the
macros are taken at 3.0, 1.8 and 1.2 mW each (*Ancud-CE Specification*, section 11.7). The macro
clocks are not gated, and the macro power does not drop between passes.

7 Scan and test mode
====================

Scan insertion replaces all flops except the reset synchronizers' by an ASAP7 scan flop and
stitches 12 chains by placement, with lengths within 5% of each other. The first full pass had
12 chains of 704 to 705 flops. The chip's test controller drives ``scan_in[11:0]``, ``scan_en``
and ``test_mode`` and observes ``scan_out[11:0]``, shifting at 100 MHz on ``clk``.

``test_mode`` must be 1 for scan shift and capture only, and 0 in function and memory BIST. It opens
the ``axi_clk`` gate, which puts the AXI logic on ``clk``, and bypasses both reset synchronizers,
which lets the reset pins act directly. The macros are not in the chains. Memory BIST is run through
``mbist_start``, ``mbist_done`` and ``mbist_fail`` or through the registers, as described in
*Ancud-CE Memory Test*.

8 Hand-off views
================

The block is handed over with GDS, the netlist, a LEF with its pin order, Liberty timing models,
extracted parasitics (SPEF) and constraints for the modes ``func``, ``mbist`` and ``scan``. The
figures that rest on the typical-only SRAM model are estimates until the macros are characterised
at all corners.
