===========================================
Run record: placed timing closure at 941 ps
===========================================

1 Runs
======

Four placements followed the second run of ``runs/placement.rst``. Each took the full design
through synthesis, floorplan, grid, scan swap, timing-driven global placement, stitching,
detailed placement and the bounded repair of ``flow/place.tcl`` (``make THREADS=4 place report``,
each into its own build folder). Figures are placement estimates at SS in ``func`` with ideal
clocks, 5% derates and 28 ps of setup uncertainty, as in the earlier runs.

The table below lists the four runs against the second run.

=====================================================  ==========  ===========  ===========  ========  ==========
Run                                                    WNS (ps)    TNS (ns)     Hold SS/FF   Cells     Area (um2)
=====================================================  ==========  ===========  ===========  ========  ==========
Second run (LVT-only mapping, ``runs/placement.rst``)  -1,103.8    -693.7       11.6 / 1.6   99,801    --
A: synthesis buffers removed before placement          -1,106.8    -988.8       11.8 / 1.7   99,801    39,130
B: A with the re-pipelined pass and ingest units       -318.0      -64.3        11.5 / 1.6   79,369    37,763
C: B with prefix carry units mapped before ABC         -301.5      -174.0       17.8 / 3.7   91,598    38,916
D: C with the re-pipelined loop, BIST and resets       +5.1        0.0          14.8 / 2.7   91,950    38,934
=====================================================  ==========  ===========  ===========  ========  ==========

Cells are counted after synthesis, and area is OpenROAD's design area after repair (52% of the
core in every run). Runs A to D were made in a separate working copy. Run D's RTL and scripts
are those of commit ``f3ed13b``, except for a comment in ``flow/synth.tcl``.

2 Causes and fixes
==================

Run A showed that the flow alone does not move the figure, since removing the synthesis buffers
left the worst path at -1,107 ps. The paths of the second run and of runs B and C had four
causes, each fixed in the RTL or in synthesis.

* Registers that drive many loads across the die. ``u_pilot_history.old_slot_q`` reached the
  4:1 select of 16 macros through 15 buffer levels, and ``u_ici_ls.stored_field_q`` reached all
  four correlators and the history addresses. Yosys had also merged the four correlators' equal
  control flops into one set. Such registers are now copied once for each group of loads, with
  ``_copy`` in their names, and ``flow/synth.tcl`` keeps every ``_copy`` register, asynchronous
  ones included. Copies must be separate registers, since equal bits of one vector are still
  merged.
* Logic too deep for one stage. Products and squarers are split into carry-save rows and a final
  sum, the Doppler estimator's CORDIC adds take two cycles each, and the EESM accumulator is
  split into two halves. The read-to-port latency stays at 14 cycles (latency probe of
  ``make own-latency``) and the slot at 91,727 cycles.
* Ripple carry chains from ABC. With a flat netlist, ABC's area recovery relaxes each path up to
  the slowest cone of the whole design, and it had turned the Kogge-Stone adders back into chains
  of up to 33 ``MAJx2`` cells (1,520 ps on ``u_doppler_est.x_q``). Carry units of 8 bits and more
  are now mapped to AO21 and AND2 cells before ABC runs (``flow/lcu_map.v``), which ABC does not
  restructure. This added 12,200 cells in run C.
* One reset net for the whole core. The second synchronizer stage drove about 6,000 flops through
  up to 16 buffers (about 1,050 ps), and the AXI and valid outputs were gated by it. The core
  synchronizer now has a third stage with one copy for each unit, and each output leaves a
  port-gate flop of its own clock (DR-22, DR-24, DR-25).

3 Result
========

Run D meets the placed target, a worst slack no worse than -47 ps::

    wns_ss_ps            0.0
    worst_slack_ps       5.1
    tns_ss_ps            0.0
    hold_ss_ps          14.8
    hold_ff_ps           2.7

The repair log shows how little was left to repair::

    0* | ... | -167.791 | -5177.2 | -2281.9 |   53 | u_pilot_history.u_hist_a0_s0.u_ram/ce_in
    final | ... |  5.034 | -4140.0 |     0.0 |    0 | u_pilot_history.u_hist_a2_s3.u_ram/ce_in

The worst paths after repair, with slack in ps::

    u_pilot_history.u_hist_a2_s3.u_ram/ce_in (fakeram_256x128)          5.08
    u_fft_ingest.write_slot_q[1]$_SDFFE_PN0P_/D                         5.35
    u_ici_ls.g_antenna[3].estimate_copy_q[22]$_DFF_P_/D                 7.36
    u_fft_ingest.lag2_slot_q[1]$_SDFFE_PN1P_/D                          8.67
    u_pilot_history.u_hist_a0_s0.u_ram/ce_in (fakeram_256x128)         11.29

The ``axi_clk`` group's worst slack is +253.5 ps, and every ``axi_`` output, ``sinr_valid`` and
``rlm_valid`` meets its budget.

4 Not checked
=============

These are placement estimates with ideal clocks. Clock tree, routing and extraction follow in the
first full pass. The worst path runs through a ``NAND3x1`` on the history chip-enable path whose
output slew the estimate puts at 2.6 ns, which repair left in place and the tree stage must
repair. The new RTL passed the bench (12 of 12 runs) and the mutant bars, with survivors 99
(``armed_q`` stuck at 1, as before) and 102 (lane 1's ``stage1_valid``, as before). Coverage was
not measured again.

5 Picture
=========

``runs/place.png`` is run D's placed layout, scaled.
