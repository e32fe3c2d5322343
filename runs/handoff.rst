============================
Run record: hand-off views
============================

1 Run
=====

``make handoff`` was run on a copy of run F's final database (``final.odb``, ``final.def``,
``final.v`` and ``final.spef``), with ``FLOW_DIR`` in a build folder of its own. Run F has no GDS,
so the flow's own ``gds`` rule streamed it from run F's DEF first (18 s). Every view was then
written from that database and read back, and ``make handoff-faults`` and ``make handoff-compare``
followed on the same views. Writing the views took 10 minutes at 3 threads, most of it in the three
constraint sessions and the three models, and the read-back about 9 minutes.

2 Read-back
===========

Every check passed on run F's views. The verdict lines were as follows.

.. code-block:: text

   RESULTS

Each check then failed on a copy of the views with one fault, as ``make handoff-faults`` expects.

.. code-block:: text

   FAULTS

3 Findings
==========

The first read-back of the GDS failed. The flow's ``final.gds`` places the three SRAMs without
defining them, because they have no layout in the kit, and KLayout reads them as cells without a
definition. The hand-off GDS stays the file that sign-off reads, and the check accepts exactly
those three cells while the kit has no layout for them. Any other undefined cell fails.

``write_abstract_lef -bloat_occupied_layers`` drew its obstruction only up to the last shape,
0.97 um short of the north edge, and also over the threshold implant layers. The abstract is
therefore written with the tool's pins and an obstruction over the whole outline on M1 to M9.

The first models had no arcs on the 114 AXI data and handshake pins, because the AXI registers run on ``axi_clk``,
which is made inside the block and which a model cannot hold. The models are now written with
``constraints/model.sdc``, which leaves ``axi_clk`` out so that those registers run on ``clk``
through the divider gate. Every AXI pin then has its arcs except the four unread address bits and
the two constant response bits. The arcs of the ``fft_`` pins came out the same in both (``fft_valid``
setup 157.9 ps, hold 156.8 ps at SS), so leaving ``axi_clk`` out changed the AXI arcs alone.

The model compared with flat timing is optimistic by 14 to 31 ps at SS setup and by up to 118 ps
at FF hold on the outputs (*Ancud-CE Integration Notes*, section 8.3). A flat run without derates
gave slacks 5 to 9 ps above the model's. The setup slacks at SS were as follows.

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
