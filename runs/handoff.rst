============================
Run record: hand-off views
============================

1 Run
=====

``make handoff`` was run on a copy of run F's final database (``final.odb``, ``final.def``,
``final.v`` and ``final.spef``), with ``FLOW_DIR`` in a build folder of its own. Run F has no GDS,
so the flow's own ``gds`` rule streamed it from run F's DEF first (18 s). Every view was then
written from that database and read back, and ``make handoff-faults`` and ``make handoff-compare``
followed on the same views. The whole target took 11 minutes at 3 threads, nearly all of it in
the three constraint sessions and the three models. A second run from an empty folder wrote the
same LEF, netlist, models and constraints byte for byte.

2 Read-back
===========

Every check passed on run F's views. The verdict lines of the last ``make handoff``, after the
wording of three verdicts was changed, were as follows (2 minutes with every view up to date).

.. code-block:: text

   check handoff_gds    PASS  176 cells, top ancud_ce 340.20 x 226.80 um, fakeram_256x128, fakeram_256x64, fakeram7_256x32 referenced without layout as in the kit
   check handoff_lef    PASS  ancud_ce 340.20 x 226.80 um, 306 signal pins against 306 netlist ports, VDD 14 straps, VSS 14 straps, 9 of M1-M9 obstructed
   check handoff_liberty PASS  ancud_ce_ff.lib 193 inputs and 104 outputs timed, ancud_ce_ss.lib 193 inputs and 104 outputs timed, ancud_ce_tt.lib 193 inputs and 104 outputs timed, pins compared with the LEF
   check handoff_netlist PASS  ancud_ce.v: 107002 instances, 109327 nets, 0 without a kit cell
   check handoff_power_netlist PASS  ancud_ce.pg.v: 777750 instances linked to the kit's LEF, 0 supply pins off VDD and VSS
   check handoff_spef_ss PASS  ancud_ce_ss.spef on ancud_ce.v: 109327 nets, 0 nets with loads unannotated, 227 unannotated drivers without a load, 0 partly annotated
   check handoff_spef_ff PASS  ancud_ce_ff.spef on ancud_ce.v: 109327 nets, 0 nets with loads unannotated, 227 unannotated drivers without a load, 0 partly annotated
   check handoff_sdc    PASS  3 modes read on ancud_ce.v, every interface port with a budget

Each check then failed on a copy of the views with one fault, as ``make handoff-faults`` expects.

.. code-block:: text

   check handoff_gds    FAIL  176 cells, top ancud_ce 340.20 x 226.80 um, fakeram_256x128, fakeram_256x64, fakeram7_256x32 referenced without layout as in the kit; 1 cells placed but not defined (TAPCELL_ASAP7_75t_R)
   check handoff_lef    FAIL  ancud_ce 340.20 x 226.80 um, 305 signal pins against 306 netlist ports, VDD 14 straps, VSS 14 straps, 9 of M1-M9 obstructed; 1 netlist ports without a pin (fft_valid)
   check handoff_liberty FAIL  ancud_ce_ss.lib 193 inputs and 104 outputs timed, ancud_ce_tt.lib 193 inputs and 104 outputs timed, pins compared with the LEF; ancud_ce_ff.lib unreadable: STA-0164
   check handoff_netlist FAIL  ancud_ce.v: 107002 instances, 109327 nets, 1 without a kit cell (_173633_)
   check handoff_power_netlist FAIL  ancud_ce.pg.v: 777750 instances linked to the kit's LEF, 1 supply pins off VDD and VSS (_173633_/VDD)
   check handoff_spef_ss FAIL  ancud_ce_ss.spef on ancud_ce.v: 109327 nets, 1 nets with loads unannotated, 227 unannotated drivers without a load, 0 partly annotated (_096357_/Y)
   check handoff_sdc    FAIL  tool messages: Warning 366: ancud_ce_scan.sdc line 947, port 'fft_missing' not found.

3 Findings
==========

The first read-back of the GDS failed. The flow's ``final.gds`` places the three SRAMs without
defining them, because they have no layout in the kit, and KLayout reads them as cells without a
definition. The hand-off GDS stays the file that sign-off reads, and the check accepts exactly
those three cells while the kit has no layout for them. Any other undefined cell fails.

``write_abstract_lef -bloat_occupied_layers`` drew its obstruction only up to the last shape,
0.97 um short of the north edge, and also over the threshold implant layers. The abstract is
therefore written with the tool's pins and an obstruction over the whole outline on M1 to M9.

The first models had no arcs on the 114 AXI data and handshake pins, because the AXI registers
run on ``axi_clk``, which is made inside the block and which a model cannot hold. The models are
now written with ``constraints/model.sdc``, which leaves ``axi_clk`` out so that those registers
run on ``clk`` through the divider gate. Every AXI pin then has its arcs except the four unread
address bits and the two constant response bits. The arcs of the ``fft_`` pins came out the same
in both (``fft_valid`` setup 157.9 ps, hold 156.8 ps at SS), so leaving ``axi_clk`` out changed
the AXI arcs alone.

The model compared with flat timing is optimistic by 14 to 31 ps at SS setup and by up to 118 ps
at FF hold on the outputs (*Ancud-CE Integration Notes*, section 8.3). A flat run without derates,
made by hand with the derate lines taken out of a copy of ``flow/handoff_compare.tcl``, gave
slacks 5 to 9 ps above the model's. The setup slacks at SS were as follows.

===============  ==================  ====================  ==========
Port             Flat, derated (ps)  Flat, no derate (ps)  Model (ps)
===============  ==================  ====================  ==========
``fft_valid``    331.2               367.0                 362.3
``fft_data[0]``  607.3               630.3                 625.5
``fft_slot[0]``  603.8               626.9                 621.4
``fft_ready``    -168.8              -135.1                -143.6
``sinr_valid``   -132.2              -102.6                -111.2
``sinr_db[0]``   17.7                40.2                  31.4
``rlm_valid``    -119.7              -90.7                 -99.0
===============  ==================  ====================  ==========

4 Not checked
=============

The views are those of run F, whose die (340.20 x 226.80 um) predates the frozen outline and
whose routing keeps 11 violations. They show that the hand-off works, and they are not the
views to hand over. The SRAM models are typical only, so every model figure is an estimate. The
simulation netlist was linked, not simulated, and the SDC files were read on the netlist but
not used for a timing run of their own. The models cover mission mode only.

5 Views of run J
================

``make signoff`` of run J (``runs/release_1_0.rst``) built the views from its final database
(344.25 x 229.50 um) and read each back. Every check passed::

    check handoff_gds    PASS  170 cells, top ancud_ce 344.25 x 229.50 um, fakeram_256x128, fakeram_256x64, fakeram7_256x32 referenced without layout as in the kit
    check handoff_lef    PASS  ancud_ce 344.25 x 229.50 um, 306 signal pins against 306 netlist ports, VDD 14 straps, VSS 14 straps, 9 of M1-M9 obstructed
    check handoff_liberty PASS  ancud_ce_ff.lib 193 inputs and 104 outputs timed, ancud_ce_ss.lib 193 inputs and 104 outputs timed, ancud_ce_tt.lib 193 inputs and 104 outputs timed, pins compared with the LEF
    check handoff_netlist PASS  ancud_ce.v: 105183 instances, 107506 nets, 0 without a kit cell
    check handoff_power_netlist PASS  ancud_ce.pg.v: 806537 instances linked to the kit's LEF, 0 supply pins off VDD and VSS
    check handoff_spef_ss PASS  ancud_ce_ss.spef on ancud_ce.v: 107506 nets, 0 nets with loads unannotated, 229 unannotated drivers without a load, 0 partly annotated
    check handoff_spef_ff PASS  ancud_ce_ff.spef on ancud_ce.v: 107506 nets, 0 nets with loads unannotated, 229 unannotated drivers without a load, 0 partly annotated
    check handoff_sdc    PASS  3 modes read on ancud_ce.v, every interface port with a budget

``make handoff-compare`` on the same database (in a hand-off folder of its own) gave the model
against flat timing in *Ancud-CE Integration Notes*, section 8.3: the model is optimistic by 11 to
28 ps at SS setup and by up to 146 ps at FF hold on the outputs. The SS and FF models of that
folder equal the ones of ``make handoff`` byte for byte. ``make handoff-faults`` was not run again
on these views; it ran on run F's (section 2).
