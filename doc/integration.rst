==============================
Ancud-CE Integration Notes
==============================

1 Placement
===========

The modem contains two instances of ``ancud_ce``, one for each component carrier. Each is a flat
hard block with its own pins, supply grid and bump field. The die is 344.25 x 229.50 um, fixed at
RTL freeze (*Ancud-CE Specification*, section 11.1). Runs E and F, whose figures appear below,
still have the earlier die of 340.20 x 226.80 um.

Each instance is placed with its FFT to the west and its link adaptation to the east. The pins
lie on three edges as follows, and the north edge carries none.

=======  ==========================================================  =====
Edge     Pins                                                        Count
=======  ==========================================================  =====
west     ``fft_``                                                    109
east     ``sinr_``, ``rlm_``                                         50
south    ``axi_``, ``mbist_``, ``scan_``, ``clk`` at mid-edge,       147
         ``rst_n``, ``axi_rst_n``, ``clk_div_phase``, ``test_mode``
=======  ==========================================================  =====

Signals use M1 to M7 inside the block, and M8 and M9 carry its supply only. The chip must not
route signals over the block.

1.1 Pin order
-------------

The pins follow the port order of the RTL (*Ancud-CE Interface*, section 1), and the bits of a bus
follow in ascending index. The west pins are on M4 and run from the north down, starting below
the coefficient banks. The east pins are on M4 and run from the north down below the EESM and BLER
tables, ``sinr_`` first. The south pins are on M5 at a pitch of 0.48 um. From west to east they
carry the AXI ports, ``axi_rst_n``, ``rst_n`` and ``clk_div_phase``, then ``clk`` at mid-edge,
then ``test_mode`` and the ``mbist_`` and ``scan_`` pins. The position and layer of every pin are
given by the LEF of the hand-off views (section 8).

2 Clock
=======

The ``clk`` pin of each instance hangs on the modem tree that also feeds the FFT and the
demodulator. Inside the block one tree reaches every register and every macro clock pin, and
``axi_clk`` is gated from it at the root of the trunk, so both clocks count from the ``clk``
pin. The chip must add no divider or gate for the block's AXI clock.

2.1 Insertion
-------------

The insertion below was measured on run R's final database with its extracted parasitics, in the
``func`` constraints with propagated clocks and one corner per session (``make insertion``). Min
is the earliest arrival with the early derate of 0.95, max the latest with the late derate of
1.05, and mean the average over the sinks of the midpoint of both. The figures count from the
``clk`` pin with the driver that the constraints put on it (``BUFx2_ASAP7_75t_L``), whose delay
is included. The macros have a typical view only, which is used at every corner. The insertion at
each corner is listed below.

=======  =====================  =====  =====  =====  =====
Corner   Sinks                  Count  Min    Mean   Max
=======  =====================  =====  =====  =====  =====
SS       ``clk`` registers      8,523  223.3  280.0  339.3
SS       ``clk`` macro pins     22     234.2  275.4  316.5
SS       ``axi_clk`` registers  494    247.0  269.7  293.3
TT       ``clk`` registers      8,523  179.6  223.3  273.2
TT       ``clk`` macro pins     22     188.2  223.3  260.1
TT       ``axi_clk`` registers  494    191.4  208.7  227.1
FF       ``clk`` registers      8,523  157.1  194.0  238.2
FF       ``clk`` macro pins     22     164.4  196.7  231.7
FF       ``axi_clk`` registers  494    160.8  175.6  191.4
=======  =====================  =====  =====  =====  =====

All figures are in ps. The specification caps the insertion at 350 ps for ``clk`` and 420 ps for
``axi_clk`` at SS, and the latest sink, a register's clock pin, reads 339.3 ps.

2.2 Balancing
-------------

The modem tree is balanced when the registers of the FFT, the demodulator and this block see
``clk`` at the same time. The block's pin must therefore receive ``clk`` earlier than the
neighbours' registers by the block's mean insertion (280.0 ps at SS and 194.0 ps at FF in run R).
The port budgets of section 4 count from that mean arrival, so the registers of the FFT and of
link adaptation that face the ports are then timed against the same edge. The AXI interconnect's
registers are balanced in the same way against the ``axi_clk`` mean (269.7 ps and 175.6 ps).
Because the block's insertion does not scale between SS and FF exactly as the chip's own tree
does, the balance holds at one corner only, and the remainder is skew that the chip's timing with
the block's Liberty model must cover.

3 Divider phase
===============

``clk_div_phase`` must alternate 0 and 1 in successive ``clk`` cycles. Both instances and the AXI
interconnect take the same signal, with the same phase, and the interconnect's own half-rate clock
must follow the rule of the block's divider. The divider flop has no reset, and at each ``clk`` edge
it takes ``clk_div_phase`` AND NOT its own value. ``axi_clk`` rises at the ``clk`` edge after each
edge that samples the phase high while the flop is low, and the interconnect must launch and
capture the block's ``axi_`` signals on those edges. From any start state the divider aligns
within two ``clk`` cycles.

A phase stuck low stops ``axi_clk``, and then ``axi_rst_n`` has no effect. A phase stuck high lets
``axi_clk`` run at half rate with an undefined phase, which can be opposite to the interconnect's.
``clk_div_phase`` is timed as an input with the FFT budget of section 4.

4 Port budgets
==============

The chip must meet the external delays below, counted from the mean arrival of the port's clock
(section 2.2). The internal share is the period less the external delay and the 28 ps setup
uncertainty, and it is left to the block for the path between the pin and its first or last
register. The minimum external delay is 0 on every port, so an input must not change before the
mean clock edge, and an output changes only after it.

=============================================  ===========  ======  ========  ========
Ports                                          Clock        Period  External  Internal
=============================================  ===========  ======  ========  ========
``fft_`` inputs, ``fft_ready``                 ``clk``      941     376       537
``sinr_``, ``rlm_`` outputs                    ``clk``      941     423       490
``axi_`` inputs and outputs                    ``axi_clk``  1,882   1,035     819
``mbist_start``, ``clk_div_phase``,            ``clk``      941     376       537
``scan_en``, ``scan_in``
``mbist_done``, ``mbist_fail``, ``scan_out``   ``clk``      941     423       490
=============================================  ===========  ======  ========  ========

All figures are in ps. Every input is characterised with a ``BUFx2_ASAP7_75t_L`` driver and every
output with a 5 fF load, because the neighbours are on-chip blocks close to the edge. A weaker
driver or a larger load slows the block's own share and is not covered by its timing. In scan mode
``clk`` has a 10 ns period and the same external delays apply. ``test_mode`` is held by case
analysis in every mode and has no budget.

5 Resets
========

Both resets are asserted asynchronously and released through synchronizers inside the block, so
the chip's reset controller may release them at any time. In ``func`` and ``mbist`` a reset pin is
timed only to its synchronizers, within one ``clk`` period from the pin. In scan mode the
synchronizers are bypassed, and the resets are timed as inputs with the FFT budget.

The minimum lengths are counted in rising ``clk`` edges, with ``clk`` running and
``clk_div_phase`` alternating, and are listed below.

===============  ========  ==============================================================
Reset            Minimum   Resets
===============  ========  ==============================================================
``rst_n``        4 cycles  core, BIST and the core registers
``axi_rst_n``    6 cycles  AXI slave and configuration registers
===============  ========  ==============================================================

The resets may be asserted at any time, alone or together, and released in any order. The AXI
interconnect must be reset together with ``axi_rst_n``, because a transfer in flight is abandoned
without a response. The power-up sequence is as follows.

1. Start ``clk`` and ``clk_div_phase`` with both resets low, and hold them low for at least 6
   cycles.
2. Release both resets.
3. Write the configuration registers with ``CTRL.run`` clear.
4. Write the coefficient, EESM and BLER tables, then write ``CTRL.tables_ready``.
5. Set ``CTRL.run`` and let the FFT deliver TRS symbols.

The FFT must not deliver TRS symbols before step 3 is complete, because a symbol takes the
configuration present at its first RE. After ``rst_n`` alone the tables are kept, and software
writes ``CTRL.tables_ready`` once it knows them to be good. After ``axi_rst_n`` alone, software
writes the configuration again before the next TRS symbol. The behaviour of each reset is given in
*Ancud-CE Specification*, section 9.

5.1 Change of serving cell
--------------------------
At a change of the serving cell or of its TRS layout, the modem must pulse ``rst_n`` before the
new cell's first TRS symbol. Only the reset clears the history tags and the Doppler loop, and a
stored symbol of the old cell can otherwise pass the lag checks of the new cell's first slot.
The tables are kept, and software writes ``CTRL.tables_ready`` again. The TRS must lie on symbols
l and l + 4 with l at most 5, since a pair on 6 and 10 starts no pass.

6 Power grid and bumps
======================

The block's supply pins are its M9 straps, 1.6 um wide, which repeat every 25 um for each rail with
VDD and VSS in pairs 2 um apart. The layers below them are given in *Ancud-CE Specification*,
section 11.7. The chip feeds the straps from bumps over the block, as follows.

* Each rail has one bump every 50 um in both directions, with a 16 um pad.
* The bump rows are centred on the die height. Along each row VDD and VSS alternate, about a
  quarter pitch either side of the vertical centre line, and each pad lies over one M9 strap of its
  rail.
* On the frozen die, from its lower left corner, the VDD bumps are centred at x = 9.632 + 50i um
  and the VSS bumps at x = 32.632 + 50i um (i = 0 to 6), both at y = 14.75 + 50j um (j = 0 to 4),
  which gives 35 bumps for each rail.
* The sign-off models each bump as feed points every 2 um along the 16 um of its strap under the
  pad (``signoff/ancud_ce.bumps.toml``, written by ``flow/bumps.py``).

The specification's limit on static IR drop is 2.5% of each rail (17.5 mV at 0.70 V). It covers
the block's own grid only, that is, the drop from the feed points under the pads to the supply pins
of every cell and macro, at the power of the workload at TT. The block is one level and uses the
whole 2.5%. The bumps, the package and the chip's supply network are not part of it. Their drop
adds to the block's, and the chip's own supply budget must hold it in addition to the 2.5%.

Run J, the run that signed off release 1.0, read the figures below at 97.4 mW on the workload at
TT, with 66.1 mW in the macros (2.99 mW each from their Liberty, and 0.02 mW added to each 256x128
to reach the specified 3.0 mW). The macro power rests on the typical-only SRAM model, so the
figures are estimates.

====  ================  ========
Rail  Worst IR drop     Limit
====  ================  ========
VDD   16.2 mV (2.32%)   17.5 mV
VSS   17.2 mV (2.46%)   17.5 mV
====  ================  ========

These figures hold only for bumps at the positions above with 16 um pads. A wider pitch, a smaller
pad or a pad that misses its rail's strap needs a new analysis. The macro clocks are not gated,
so the macro power does not drop between passes.

7 Scan and test mode
====================

Scan insertion replaces all flops except those of the reset synchronizers by scan flops and
stitches 12 chains by placement, with lengths within 5% of each other. Run J had 12 chains of
714 to 715 flops. The chip's test controller drives ``scan_in[11:0]``, ``scan_en`` and
``test_mode`` and observes ``scan_out[11:0]``, shifting on ``clk`` at 100 MHz.

``test_mode`` must be 1 for scan shift and capture only, and 0 in function and memory BIST. It opens
the ``axi_clk`` gate and every register clock gate, which puts the AXI logic on ``clk`` and clocks
every flop at each edge, and bypasses both reset synchronizers, which lets the reset pins act
directly. The macros are not in the chains. Memory BIST is run through
``mbist_start``, ``mbist_done`` and ``mbist_fail`` or through the registers, as described in
*Ancud-CE Memory Test*.

8 Hand-off views
================

The block is handed over in the views below, which ``make handoff`` writes into ``build/handoff``
from the flow's final database and reads back with the tool that uses each one. A view that does
not read back fails the target, and ``make signoff`` runs it after the project's own checks. The
figures in this section come from run R's final database, the run that signed the block off,
unless they name another run, and those that rest on the typical-only SRAM model are estimates until the macros are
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
verdict. On run F's views, on run I's, on run J's (release 1.0) and on run R's (344.25 x 229.50 um,
the run that signed this RTL off) every check passed.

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
``handoff_spef_ss``, _ff   OpenSTA   every net with a load is annotated (the 152 drivers left out
                                     in run R drive nothing: unread address bits and the clock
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
SS       225.4                  311.0
TT       182.2                  252.0
FF       160.2                  220.7
=======  =====================  =====================

These are the models of run R's final database. Run J's (release 1.0) read 218.7 to 285.0 ps at
SS, and run F's, before the tree was rebuilt, 253.8 to 372.0 ps.

Each model was compared with flat timing of the routed block under the same plain budgets (clock
from its source, the budgets of section 4 without a reference pin, ``BUFx2_ASAP7_75t_L`` drivers
and 5 fF loads), on run R's final database (``make handoff-compare``). Setup is at SS and hold at
FF, and the flat run also has the 5% derates of the sign-off constraints. The last column gives
run J's difference (release 1.0), measured the same way on its database.

===============  =====  =========  ==========  =================  ===========
Port             Check  Flat (ps)  Model (ps)  Model - flat (ps)  Run J (ps)
===============  =====  =========  ==========  =================  ===========
``fft_valid``    setup  357.1      385.3       +28.2              +27.7
``fft_data[0]``  setup  607.0      623.6       +16.6              +17.3
``fft_slot[0]``  setup  657.6      671.5       +13.9              +16.6
``fft_ready``    setup  -166.9     -141.0      +25.9              +24.1
``sinr_valid``   setup  -89.1      -71.7       +17.4              +21.0
``sinr_db[0]``   setup  30.8       42.6        +11.8              +10.9
``rlm_valid``    setup  -96.1      -77.7       +18.4              +20.7
``fft_valid``    hold   -156.7     -139.6      +17.1              +16.6
``fft_data[0]``  hold   -155.5     -139.1      +16.4              +16.2
``fft_slot[0]``  hold   -160.5     -145.4      +15.1              +17.3
``fft_ready``    hold   336.4      396.7       +60.3              +101.2
``sinr_valid``   hold   238.2      334.1       +95.9              +145.6
``sinr_db[0]``   hold   235.1      265.0       +29.9              +28.9
``rlm_valid``    hold   254.3      334.7       +80.4              +141.9
===============  =====  =========  ==========  =================  ===========

The negative slacks come from the plain budgets, which count from the clock source and not from
the block's mean arrival. They are not the block's timing, which the sign-off constraints give.
The model is optimistic at every port. At SS setup the difference is 12 to 28 ps on run R (11 to
28 ps on run J, 14 to 31 ps on run F). Without the derates the flat slacks of run F lay 5 to 9 ps
above the model's (not repeated on runs J and R), so most of the difference comes from the 5%
derates, which the model carries only in part. At FF hold the outputs differ by up to 96 ps on
run R (146 ps on run J), because a Liberty arc has a single delay table and the model takes the
slowest path to each output. The chip must therefore time the block's ports with at least 31 ps,
the largest difference measured (run F), as added setup margin, and must take hold at the block's
outputs from the flat timing of the block (``final_<mode>.rpt``), not from the model.
