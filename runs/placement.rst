=======================================
Run record: first placement at 941 ps
=======================================

1 Run
=====

The full-size netlist at two lanes was taken through synthesis, floorplan, power grid, scan
flop swap, timing-driven global placement, chain stitching, detailed placement and timing repair
(``make THREADS=6 place report picture`` on a clean checkout of commit ``5b8393e``). A run of
the same scripts in the working tree earlier gave the same figures to the last digit. They are
placement estimates with both corners loaded and ideal clocks.

::

    wns_ss_ps        -1505.7
    tns_ss_ps       -1349903.9
    hold_ss_ps          13.0
    hold_ff_ps           2.1
    Design area 39810 um^2 53% utilization.

The repair log shows where the time goes::

    [INFO RSZ-0038] Inserted 6684 buffers in 1941 nets.
    [INFO RSZ-0094] Found 4313 endpoints with setup violations.
       0* | ... | -2253.469 | ... | 4313 | g_lane\[1\].u_freq_interp.g_re\[15\]$_SDFFE_PN0P_/D
    final | ... | -1503.953 | ... | 3867 | u_sinr.square_im\[58\]$_SDFFE_PN0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

2 Diagnosis
===========

The target is a worst slack no worse than -47 ps (5% of the period). The run misses it by
1.46 ns, and the causes lie in the RTL and in synthesis, not in the floorplan.

* The SINR squarers (``u_sinr.square_re``, ``square_im``) take the 16-bit interpolated estimate
  through the lane select and a full 16 x 16 squarer in one cycle: about 55 cells in series and
  2.38 ns at SS. The same holds for the Doppler correlators' 12 x 12 products and the time
  interpolator's products, which the unrepaired CI placement shows at up to 5.3 ns.
* Yosys maps the adders of these products as carry chains that ABC restructures only in part.
* Before repair, the frequency interpolator's enables hang on a ladder of 20 ``BUFx2`` cells in
  series (fanout 10 each) that synthesis built for ``u_pass_ctrl.advance_delay[3]``, 2.2 ns alone.
* The ``axi_`` ready and valid outputs miss their 1,035 ps budget by about 570 ps, because they
  are gated by the AXI reset synchronizer, a ``clk`` flop whose release can fall in the middle
  of an ``axi_clk`` period (DR-24).

Hold is met at both corners before the clock tree.

2.1 Second run
--------------

Mapping the logic to LVT only after ABC (flow of commit ``5e775f5``, run in the working tree
before that commit with the same scripts and RTL) gave 99,801 cells and, after placement::

    wns_ss_ps        -1103.8
    tns_ss_ps       -693704.1
    hold_ss_ps          11.6
    hold_ff_ps           1.6

The worst paths are the same kinds: ``u_sinr.square_re`` from the frequency interpolator
(-1,104 ps), the frequency interpolator's enables (-705 ps), the time interpolator's products
(-704 ps), the Doppler loop's class products (-699 ps), the noise-power sum in ``ici_ls``
(-662 ps) and the correlators (-646 ps). The outputs gated by the reset synchronizers miss by
up to 556 ps (``axi_arready``), 516 ps (``rlm_valid``) and 406 ps (``sinr_valid``), so the
valid gates of DR-22 need a registered reset as well. This run was not repeated from a clean
checkout.

3 What is fixed first
=====================

1. Split every multiplier and squarer over two stages (partial products, then the sum), and
   give the SINR squarer its own stage after the lane select. The history-read-to-port budget
   has one spare cycle (15 of 16), so the SINR path must take the extra stage from the
   logarithm, which has slack to give.
2. Synthesize with a carry-lookahead adder map, or with ``abc`` on the adders' cones, and
   remove synthesis buffers before placement so that repair builds balanced trees.
3. Move the AXI reset synchronizer's last stage to ``axi_clk`` after review (DR-24).

4 Layout
========

The picture in ``runs/place.png`` is the placed layout of this run, scaled. The history macros
stand in four antenna groups along the north edge with their channels filled by each antenna's
logic, the coefficient banks in the north-west corner, the map macros at the east edge and the
lane, SINR, AXI and BIST logic in the south band.

5 Not run
=========

Clock tree synthesis, routing, parasitic extraction, GDS and the sign-off command in the three
modes have not been run. Placed figures are estimates.
