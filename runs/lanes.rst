===============================================
Run record: lane count from the first synthesis
===============================================

The lane count was set from the first full-size synthesis of the RTL at commit ``e7e7c69``
(``make synth``, Yosys with the flow's script at the SS corner, LVT and RVT libraries, clock
gates mapped, macros as black boxes). The same script was run a second time with ``LANES=4``
into its own build folder (``make FLOW_DIR=build/flow-lanes4 LANES=4 build/flow-lanes4/1_synth.v``).

The table below gives the counts from ``synth_stat.rpt`` of each run. Cells include the 22
macros and the clock gate.

=====  ==========  ================  ===================  ==============
LANES  Cells       Area (um2)        of which macros      Sequential
=====  ==========  ================  ===================  ==============
2      104,889     37,361            25,982               1,882 um2
4      136,946     41,054            25,982               2,168 um2
=====  ==========  ================  ===================  ==============

``LANES`` = 2 is the value nearest the planned 50,000 cells and stays the default of the top
level. Both counts are above the plan, because the ASAP7 cells are small and the mapped
multipliers and adders use many cells each. The standard-cell area at two lanes (11,380 um2) is
about 40% above the plan's estimate of 8,000 um2. The units that exceed their planned size
most are the time interpolators (about 9,800 cells a lane, recomputing the time-interpolated
pilot on every RE although it changes once in four), the four Doppler correlators (about 3,800
cells each) and the ICI canceller with its word assembly (about 6,000 cells). Sharing the time
interpolator across the four REs of a pilot interval is the first saving to take.
