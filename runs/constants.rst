============================================
Run record: constant inputs after synthesis
============================================

1 Cause
=======

Run E's netlist (``1_synth.v``, 91,928 standard cells) had one TIELO cell driving 725 cell
inputs and two output ports, and one TIEHI cell driving 31 cell inputs. Run G's placement
gave each of these 758 loads a tie cell of its own (727 TIELO, 31 TIEHI). The loads of run E's
netlist are given by cell and pin in the next table.

==========================  ======  =====  ============================================
Cell and pin                Tie     Loads  Source
==========================  ======  =====  ============================================
``AO21x1`` A2               low     350    carry units of ``flow/lcu_map.v``
``AO21x1`` B                low     349    carry units of ``flow/lcu_map.v``
``OR2x2`` A                 low     20     carry-in cell of a unit with a carry in of 1
``AO21x1`` A1               high    1      carry units of ``flow/lcu_map.v``
``AND2x2`` A                high    1      carry units of ``flow/lcu_map.v``
``DFFHQNx1`` D              low     6      registers whose next state is constant
``DFFASRHQNx1`` SETN        high    27     unused set pin of reset-flop registers
``DFFASRHQNx1`` D           high    2      first stage of the two reset synchronizers
Output port                 low     2      ``axi_rresp[0]``, ``axi_bresp[0]``
==========================  ======  =====  ============================================

The carry units are built from library cells before ABC runs, so that area recovery keeps
them as prefix trees. Neither ``opt`` nor ABC can see through a library cell. An adder with a
constant operand therefore kept its constant generate and propagate terms on cell pins, where
``hilomap`` tied them. Such adders are increments (``word_q + 8'd1``), negations
(``-x_q``, ``16'd0 - arctangent(...)``), comparisons with a constant (``value > 13'sd2047``),
sums with zero-extended operands (``p1_q + {9'd0, power_term_q}``) and the final adders of
the multiply-accumulate units. A synthesis of the same RTL with the same script, stopped
before ABC, had 756 such pins, counted by RTL unit in the next table. The final adders of the
multiply-accumulate units carry no source line and were assigned by the nearest named net.

=============================  ======  ===================================================
Unit                           Pins    Largest source
=============================  ======  ===================================================
``u_doppler_corr`` (4)         166     ``p1_q + {9'd0, power_term_q}``, final adders
``u_doppler_est``              158     negations ``x_q <= -x_q``, ``y_q <= -y_q``
``u_ici_ls``                   141     final adders, saturation compares, ``total_q``
``u_sinr``                     80      saturation compare, ``sinr_re + 1``, final adders
``u_fft_ingest``               55      counters ``re_count_q``, ``offset_q``, ``pilot_count_q``
``u_doppler_loop``             52      ``17'd0 - error_wide``, shift-add product
``u_eesm_rlm``                 43      ``accumulator_high``, step compare
``u_pass_ctrl``                36      ``re_q + 1``, ``word_q + 1``
``u_axi_regs``                 16      address range compares
``u_descrambler``              8       sequence counter
``u_mbist``                    1       address counter
=============================  ======  ===================================================

The six constant registers are bit 1 of the carry-save squares (``s_sum_q[1]`` in each Doppler
correlator, ``partial_real_sum_q[1]`` and ``partial_imag_sum_q[1]`` in the ICI canceller). The
bit is always zero, which only ABC found, after the flip-flops had been mapped.

2 Fix
=====

``flow/const_fold_map.v`` maps an AO21, AND2 or OR2 cell with a constant input to a smaller
cell, a wire or a constant, and fails on a cell with none. ``flow/synth.tcl`` runs it after
``synth`` with ``opt`` after each pass, until the cell counts settle, then removes the constant
registers with ``opt_dff -sat`` (register copies left out) and folds again::

    constant folding settled after 7 passes: 6475 5844 20
    constant folding settled after 6 passes: 6457 5840 20

The counts are the AO21, AND2 and OR2 cells left. The SAT check adds about three minutes to
synthesis. Ties then drive only the pins that must stay constant: the unused set pins, the
reset synchronizers and the two output ports.

3 Results
=========

The figures of run E's synthesis and of this one (``make synth`` of commit ``cc7b4e3``) are
compared in the next table. They come from ``synth_stat.rpt`` and from the sign-off command's
``size`` check (``--only size``).

==========================  ===========  ===========
Figure                      Run E        This fix
==========================  ===========  ===========
Constant inputs             758          31
Logic cells (``size``)      85,699       84,743
TIELO loads                 727          2 (ports)
TIEHI loads                 31           29
Standard cells              91,928       91,017
Registers                   8,481        8,469
Cell area (um2)             10,861       10,782
==========================  ===========  ===========

The fold alone (commit ``3180f2f``) gave 91,020 cells and 37 constant inputs, the six extra
ones being the D pins of the constant registers. Removing those registers let opt fold the
registers and carry cells behind them (``product_s_q[1]``, ``square_real_q[1]``), which gave
the further 3 cells and 12 registers. Synthesis took 449 s against run E's 141 s, 183 s of it
in ``opt_dff``.

The sign-off command's ``equiv`` check (``--only equiv``) compared the new netlist with run E's
final netlist, which had been proved equal to run E's netlist in run E. No layout of the new
netlist exists, so run E's ``final.odb`` was copied into the build folder for the check::

    PASS  equiv        6 of 6 items passed, 86 s
    registers  8481 of 8481 registers' next states proved equal to the synthesised netlist
    clocks     8469 of 8469 registers' clocks and edges proved equal to the synthesised netlist

The CI flow (``make ci-flow THREADS=2``) built the same netlist (identical MD5) through global
placement and stitching and passed every check, with 49.3% utilization and 12 chains of 703 to
704 flops (8,442 scan flops). The early sign-off on its ``6_stitch.odb`` passed ``placement``,
``sdc``, ``constrained`` and ``exceptions``. Its ``lock`` check read N/A in this working tree
and compared nothing.

4 Not run
=========

The new netlist was not taken past global placement and was not timed, so the effect of the
smaller carry units on setup is not measured. The ``rtl``, ``structure`` and ``gatesim``
checks were not run on it, and neither were the scan shift simulation and the BIST fault runs.
``equiv`` compared it with a final netlist of the old synthesis, not with its own layout.
No project check counts constant inputs in the netlist, so a return of tied carry cells would
show only at placement as extra tie cells.
