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

The block is handed over in the views below, which ``make handoff`` writes into ``build/handoff``
from the flow's final database and reads back with the tool that uses each one. A view that does
not read back fails the target, and ``make signoff`` runs it after the project's own checks. The
figures in this section come from run F's final database (340.20 x 226.80 um, before the outline
was frozen), and those that rest on the typical-only SRAM model are estimates until the macros are
characterised at all corners.

8.1 Views
---------

The views and their contents are as follows.

=====================  ===========================  =====================================================
View                   File                         Contents
=====================  ===========================  =====================================================
Layout                 ``ancud_ce.gds``             the flow's ``final.gds`` as sign-off reads it,
                                                    with the kit's cell layouts merged
Netlist                ``ancud_ce.pg.v``            the final netlist with supply pins, fill and taps
Simulation netlist     ``ancud_ce.v``               without tap, fill and decap cells, tie cells kept
Constraints            ``ancud_ce_<mode>.sdc``      ``func``, ``mbist``, ``scan``, with the port budgets
Parasitics             ``ancud_ce_ss.spef``,        the flow's extraction, ``flow/extract.tcl``
                       ``ancud_ce_ff.spef``
Abstract               ``ancud_ce.lef``             pins, supply pins and obstructions
Pin order              ``pin_order.rst``            every pin by edge and position
Timing models          ``ancud_ce_<corner>.lib``    SS, FF and TT, mission mode
=====================  ===========================  =====================================================

Each constraint file is the project's SDC of that mode, resolved on the routed block and written
again by OpenSTA. The port budgets then count from a named register clock pin (``-reference_pin``)
instead of from a measurement at read time, so the file needs nothing outside itself. The kit has
one set of extraction rules, so the SS and FF parasitics are the same extraction.

The abstract has every signal pin on its edge and layer as placed (M4 on the west and east edges,
M5 on the south edge), ``VDD`` and ``VSS`` as the 14 M9 straps of each rail, and an obstruction over
the whole outline on every layer from M1 to M9. The chip therefore connects to the block's grid on
the M9 straps only, and routes no signal over the block. The pin order is ``doc/pin_order.rst``,
generated by ``flow/pin_order.py`` from the same database (``make pin-order``).

8.2 Read-back
-------------

Each view is read back as listed below (``tests/checks/handoff_views.sh``). A check also fails on
any warning or error that its tool prints after the kit's own files are read, and on a missing
verdict. On run F's views every check passed.

=========================  ========  ==========================================================
Check                      Tool      Passes when
=========================  ========  ==========================================================
``handoff_gds``            KLayout   ``ancud_ce`` is the only top cell and every placed cell is
                                     defined, the three SRAMs excepted
``handoff_lef``            OpenROAD  the macro's signal pins are the netlist's ports with their
                                     directions, each on the die edge, the supply pins on M9, and
                                     M1 to M9 obstructed over the outline
``handoff_liberty``        OpenROAD  each model reads, has the LEF's pins and directions, the
                                     clock's insertion delay, and arcs from ``clk`` on every
                                     ``fft_``, ``sinr_``, ``rlm_`` and ``axi_`` pin
``handoff_netlist``        OpenSTA   the simulation netlist links, each instance to a kit cell
``handoff_power_netlist``  OpenROAD  the netlist with supplies links to the kit's LEF, and every
                                     supply pin is on ``VDD`` or ``VSS``
``handoff_spef_ss``, _ff   OpenSTA   every net with a load is annotated (the 227 drivers left out
                                     drive nothing: four unread address bits and the clock
                                     tree's dummy loads)
``handoff_sdc``            OpenSTA   all three modes read on the simulation netlist without a
                                     warning, and every interface port has a delay in each
=========================  ========  ==========================================================

Every check was seen to fail once on a copy of the views with one fault (``make handoff-faults``):
a tap cell left undefined in the GDS, a pin removed from the LEF, an open group in the FF model, a
tie cell of unknown type, a tie cell's ``VDD`` on a net of its own, one net's parasitics removed,
and a constraint on a port that does not exist. The three SRAMs have no layout in the kit, so the
GDS places them without defining them, and the chip must merge their layouts.

8.3 Timing models
-----------------

The models are written by OpenSTA's ``write_timing_model`` from the routed block with its
extraction, one corner in each session, in mission mode (``constraints/model.sdc``). They hold
setup and hold arcs from ``clk`` to each input and clock-to-output arcs to each output, with the
tree's insertion delay inside the arcs and given on ``clk`` as its clock tree path. A model cannot
hold the ``axi_clk`` that the block makes, so the AXI arcs also count from ``clk``, and the chip
must time the ``axi_`` ports on the ``clk`` edges of the AXI interconnect's half-rate clock
(section 3). The ``clk`` pin carries no driving cell in the model, because the chip times its own
driver into the pin. The insertion delays in the models are as follows.

=======  =====================  =====================
Corner   Shortest (ps, rise)    Longest (ps, rise)
=======  =====================  =====================
SS       253.8                  372.0
TT       197.2                  290.6
FF       158.6                  244.7
=======  =====================  =====================

Each model was compared with flat timing of the routed block under the same plain budgets (clock
from its source, the budgets of section 4 without a reference pin, ``BUFx2_ASAP7_75t_L`` drivers
and 5 fF loads), on run F's database (``make handoff-compare``). Setup is at SS and hold at FF,
and the flat run also has the 5% derates of the sign-off constraints.

===============  =====  =========  ==========  =================
Port             Check  Flat (ps)  Model (ps)  Model - flat (ps)
===============  =====  =========  ==========  =================
``fft_valid``    setup  331.2      362.3       +31.1
``fft_data[0]``  setup  607.3      625.5       +18.2
``fft_slot[0]``  setup  603.8      621.4       +17.6
``fft_ready``    setup  -168.8     -143.6      +25.2
``sinr_valid``   setup  -132.2     -111.2      +21.0
``sinr_db[0]``   setup  17.7       31.4        +13.7
``rlm_valid``    setup  -119.7     -99.0       +20.7
``fft_valid``    hold   -142.4     -125.6      +16.8
``fft_data[0]``  hold   -145.3     -127.7      +17.6
``fft_slot[0]``  hold   -139.5     -121.8      +17.7
``fft_ready``    hold   321.5      394.9       +73.4
``sinr_valid``   hold   247.5      353.0       +105.5
``sinr_db[0]``   hold   237.6      266.9       +29.3
``rlm_valid``    hold   228.7      346.4       +117.7
===============  =====  =========  ==========  =================

The negative slacks come from the plain budgets, which count from the clock source and not from
the block's mean arrival. They are not the block's timing, which the sign-off constraints give.
The model is optimistic at every port. At SS setup the difference is 14 to 31 ps. Without the
derates the flat slacks lie 5 to 9 ps above the model's, so most of the difference comes from the
5% derates, which the model carries only in part. At FF hold the outputs differ by up to 118 ps, because a Liberty arc has a single delay table
and the model takes the slowest path to each output. The chip must therefore time the block's ports
with at least the 31 ps found here as added setup margin, and must take hold at the block's outputs from the flat
timing of the block (``final_<mode>.rpt``), not from the model.
