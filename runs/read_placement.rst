=========================================
Run record: fences for the history reads
=========================================

1 Cause
=======

In run E two endpoints missed setup at SS by up to 288 ps after routing. Both are fed by history
read nets (``u_hist_a3_s0`` ``rd_out[8]`` to ``h_new[32]``, ``u_hist_a1_s0`` ``rd_out[14]`` to
``h_old``), whose six loads lie far apart. The same nets were traced in the placed database of
run G (flow of main, frozen die, stack gap, from run E's netlist). Each read bit has six loads:
two gates of the 20-way read select (old and new estimate), two of the 4-way lag select (correlator
taps) and the BIST all-zero and all-one compare. On ``u_hist_a3_s0`` ``rd_out[8]`` they read::

    _130680_ AO22x1   B1   230.04  91.53   A2 from u_hist_a3_s1 rd_out[80]
    _129982_ AO22x1   B1   230.04  92.07   A2 from u_hist_a3_s1 rd_out[80]
    _121369_ AO221x1  B1   291.55  91.26   A2 from u_hist_a3_s1 rd_out[8]
    _120934_ AO221x1  B1   291.49  91.53   A2 from u_hist_a3_s1 rd_out[8]
    _105451_ AND5x1   C    285.55 144.18   BIST compare
    _104733_ OR5x1    C    285.17 136.62   BIST compare

The pin is at (282.10, 145.69), so the two AO22 gates sit in antenna 2's channel, 52 um to the
west. Synthesis builds the first select stage from bits of two macros at a time, and the loads
of the 2,048 history read pins fall into the classes given in the next table (run G, after
synthesis buffers are removed).

===========================================  =======  ==========
First load fed by                            Cells    Area (um2)
===========================================  =======  ==========
one macro (BIST compare)                     1,191    134.6
the two stacked macros of one column         2,157    297.8
two macros side by side across the channel   245      33.0
three or four macros of one group            263      35.4
macros of two antennas (the lane OR)         1,008    137.6
===========================================  =======  ==========

A gate fed by both macros of a column cannot lie beside both pin rows, which are 85 um apart.
A gate fed by two antennas has one input from another channel whatever its place.

2 Fence
=======

Commits ``1962fc8`` and ``a289b2f`` gave each history group an exclusive region over its
channel in ``flow/global_place.tcl``. The script finds the macros by the name ``u_hist_a*_s*``,
follows every ``rd_out`` net through buffers to its first loads and puts each load into the group
of the antenna that feeds most of its inputs (ties to the lower antenna). The region spans the
channel between the halos and runs from 4 um below the lowest read pin to 4 um above the highest.
The regions are removed after global placement, so that legalization and the later stages
treat new buffers as before::

    read fence a0: 79.14 54.28 95.16 183.96 um
    read fence a0: 1471 cells
    read fence a1: 961 cells
    read fence a2: 1465 cells
    read fence a3: 967 cells

The first try stopped with ``GPL-0305`` (step length NaN). The placer charges every placement
blockage of the core to each region, so the five slot blockages (12,623 um2 of fixed area) left
the regions a target density of -0.03. The slot blockages were then lifted for the ``global_placement``
command alone, since their rows are cut and the placer keeps cells out of them anyway. The
regions then read 10 to 16% utilization and the run completed.

3 Results
=========

Both runs start from the same copies of run G's ``1_synth.v``, ``2_floorplan.odb``,
``3_pdn.odb`` and ``4_scan.odb``. ``make place THREADS=4`` reran global placement, stitching and
placement only. Slack is from placement parasitics with ideal clocks. Read-path figures come from
``make read-report`` (``flow/read_report.tcl``), run on run G's ``7_place.odb`` for the first
column and on the fenced one for the second. The summary is given in the next table.

==================================  ===========  ===========
Figure                              Run G        Fenced
==================================  ===========  ===========
Setup WNS at SS before repair (ps)  -145.4       -315.0
Endpoints failing before repair     89           679
Placed WNS (ps)                     +9.49        -25.70
Placed hold, worst corner (ps)      +2.10        +1.76
Buffers from repair_design          6,256        7,760
Design area (um2)                   38,993       39,331
Floorplan checks                    9 of 9 pass  9 of 9 pass
==================================  ===========  ===========

The worst path through the read pins of each macro is given in the next table (ps). Hold through
these pins stays above +211 ps at both corners in both runs.

==============  ================  ================  ================  ================
Macro           Setup SS          Setup FF          Hold SS           Hold FF
                run G / fenced    run G / fenced    run G / fenced    run G / fenced
==============  ================  ================  ================  ================
u_hist_a0_s0    356.6 / 179.8     476.8 / 371.3     241.2 / 316.5     218.8 / 266.3
u_hist_a0_s1    389.5 / 241.6     523.5 / 424.3     243.2 / 257.6     218.4 / 226.5
u_hist_a0_s2    359.7 / 222.9     484.1 / 390.6     242.2 / 317.8     219.5 / 267.8
u_hist_a0_s3    387.7 / 195.5     527.3 / 402.0     243.1 / 255.8     217.4 / 224.3
u_hist_a1_s0    331.9 / 170.6     445.6 / 353.1     252.7 / 329.2     227.7 / 272.4
u_hist_a1_s1    379.9 / 213.3     496.2 / 389.5     240.6 / 258.7     217.2 / 225.7
u_hist_a1_s2    317.0 / 178.3     437.8 / 344.1     247.3 / 329.6     222.7 / 277.9
u_hist_a1_s3    378.3 / 214.2     493.2 / 390.8     238.6 / 270.6     216.7 / 233.5
u_hist_a2_s0    324.2 / 8.6       448.3 / 241.0     236.1 / 272.8     215.7 / 232.5
u_hist_a2_s1    349.8 / 26.4      482.9 / 274.6     235.9 / 267.0     213.0 / 228.5
u_hist_a2_s2    339.9 / 19.2      465.6 / 258.0     237.5 / 275.3     215.8 / 233.0
u_hist_a2_s3    348.2 / 48.9      482.4 / 279.4     248.8 / 267.8     221.1 / 231.3
u_hist_a3_s0    286.9 / 12.3      407.3 / 230.9     249.2 / 332.4     225.4 / 274.7
u_hist_a3_s1    324.6 / 39.5      456.9 / 275.6     233.0 / 280.8     211.6 / 239.4
u_hist_a3_s2    283.9 / 16.7      413.4 / 227.1     256.3 / 317.8     230.3 / 266.9
u_hist_a3_s3    337.3 / 71.6      462.0 / 275.8     235.9 / 270.4     214.6 / 234.0
==============  ================  ================  ================  ================

The spread of a read net is the box around its pin and the centres of its first loads, taken
through repair buffers. The next table gives, for each macro, the mean of width plus height over
its 128 read nets and the box of its widest net (um).

==============  =============  ===============  =============  ===============
Macro           Mean, run G    Widest, run G    Mean, fenced   Widest, fenced
==============  =============  ===============  =============  ===============
u_hist_a0_s0    78.7           15.9 x 104.8     85.7           14.4 x 109.1
u_hist_a0_s1    28.0           15.3 x 49.5      28.3           17.4 x 38.3
u_hist_a0_s2    80.4           14.4 x 103.1     83.6           9.8 x 109.4
u_hist_a0_s3    30.3           17.3 x 48.7      26.5           16.6 x 38.2
u_hist_a1_s0    126.1          70.9 x 98.3      117.6          60.0 x 105.6
u_hist_a1_s1    76.3           64.1 x 47.1      54.0           64.7 x 34.7
u_hist_a1_s2    138.8          82.7 x 98.0      130.0          72.7 x 107.8
u_hist_a1_s3    89.5           77.7 x 46.3      77.1           74.1 x 38.9
u_hist_a2_s0    67.7           13.9 x 92.2      87.4           17.2 x 115.7
u_hist_a2_s1    38.6           15.8 x 66.0      28.6           14.8 x 41.5
u_hist_a2_s2    67.1           14.9 x 90.9      83.5           7.7 x 114.9
u_hist_a2_s3    39.1           12.3 x 66.2      25.9           12.5 x 41.5
u_hist_a3_s0    113.1          73.0 x 85.3      115.8          58.4 x 115.1
u_hist_a3_s1    85.8           65.5 x 64.1      55.3           63.5 x 38.4
u_hist_a3_s2    125.6          81.8 x 85.1      130.4          72.2 x 113.5
u_hist_a3_s3    99.2           79.0 x 60.2      76.6           71.1 x 40.4
==============  =============  ===============  =============  ===============

Over all 2,048 nets the mean fell from 80.3 to 75.4 um, and nets wider than 30 um fell from 960
to 740, while nets taller than 60 um rose from 605 to 818. The two nets of run E's failure read:

===================================  ==============  ==============
Net                                  Run G (um)      Fenced (um)
===================================  ==============  ==============
``u_hist_a3_s0`` ``rd_out[8]``       61.5 x 54.3     5.3 x 46.7
``u_hist_a1_s0`` ``rd_out[14]``      58.6 x 54.7     60.1 x 56.0
===================================  ==============  ==============

The fence cures the first net, whose loads all belong to antenna 3. On the second, one AO221
is shared with antenna 0 and went to antenna 0's fence, as it had gone without one.

4 Assessment
============

The fences keep every other cell out of 130 um of each channel's 169 um. That span also holds
the write pins of the lower macros (``wd_in`` starts 39 um up the macro) and, in run G, the
select's later stages and part of the lane logic. Before repair the worst endpoint moved to
``g_lane[1].u_time_interp.saved_rows[16]``, and after repair it is ``u_hist_a3_s0`` ``ce_in``
(-25.4 ps in repair's last line), both outside the read paths. The picture
``runs/read_fence.png`` (``make picture``) shows the fenced parts of the channels nearly empty at
the 10 to 16% the loads need, and the evicted logic packed above them and in the south band.

.. image:: read_fence.png

The first stage then drives long wires instead of the read pin. The path through
``u_hist_a3_s0`` went from 239.8 ps at ``rd_out[93]`` through three repeaters to
``h_old[45]`` (872.0 ps arrival), where run G's worst path reached its register straight from
the last gate.

At placement the fences cost 35 ps of WNS and raised the endpoints failing before repair from 89
to 679. They also leave the stacked and cross-antenna spreads, which the netlist sets. They were therefore
withdrawn (commit ``99a85fe``), and ``flow/global_place.tcl`` is again that of run G. Only the
report (``flow/read_report.tcl``, target ``read-report``) stays. The repeaters that the
global-route stage adds on wires over 100 um remain the fix in the flow.

The cause lies in synthesis: a select whose first stage combines the five fields of one macro
(one AO222 and one AO22 for each estimate bit, placed at the pins) would send one wire per
estimate bit out of each macro instead of five read wires. A fence that covers only a strip
beside the pins, with the channel's middle free, was not tried.

5 Not run
=========

Clock tree, routing and sign-off were not run on the fenced placement. Placement parasitics put
the read paths at +284 ps in run G, where run E's routed paths missed by 288 ps, so these
figures do not show the routed failure itself. Run G's own routing is in progress and has no
figure here.
