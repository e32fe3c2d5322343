===================
Power recovery
===================

Release 1.0 (run J, commit ``5e94baf``, tag ``release-1.0``) read 97.4 mW on the workload at TT.
The 22 macros take about 66.1 mW of it, 2.99 mW each from their Liberty while their clocks run and
0.02 mW more on each 256x128 from the configuration, and that share stays. The rest, about 31 mW,
is logic. This record gives where the logic power goes, what release 1.1 changes for it, and what
the development runs of this work measured. Runs K, L and M are listed in ``runs/runs.rst``.

1 Where the power goes
======================

Run K rebuilt release 1.0 from its tag at 12 threads, and ``signoff run --only power`` on its
final database read 97.445 mW, run J's figure exactly. The table below splits it by class, with
run L beside it: release 1.0's RTL through the release 1.1 flow, with 2,205 hold buffers in place
of 8,700, which read 97.266 mW. The classes come from ``flow/power_classes.py`` on the power folder
of each run (``instances.tsv`` and the clock and register groups of ``clocks.log``). The split of
the registers into clock pin and data comes from ``flow/power_clock_pins.tcl``, which repeats the
sign-off power session with every register pin but the clock held still.

===================  ===========  ==========  ===========  ==========
Class                Run K cells  Run K (mW)  Run L cells  Run L (mW)
===================  ===========  ==========  ===========  ==========
Macros               22           65.882      22           65.881
Register clock pins  8,604        10.050      8,604        10.045
Clock tree buffers   619          8.926       620          8.936
Combinational logic  77,822       7.630       77,677       7.506
Register data        8,604        2.403       8,604        2.379
Repair buffers       9,415        1.906       9,315        2.167
Hold buffers         8,700        0.327       2,205        0.031
Divider clock gate   1            0.001       1            0.001
Total of the table                97.125                   96.946
===================  ===========  ==========  ===========  ==========

The instance table leaves out the 0.32 mW that the configuration adds to the 256x128 macros. The
cell names of the routed netlist carry no unit, so the combinational logic could not be split by
unit from them.

Leakage, within those figures, is 0.157 mW for run K's standard cells (LVT 0.112, SLVT 0.041,
RVT 0.004 mW) and 2.836 mW for the macros. The register clock pins and the tree that drives them
take 19.0 mW, 61% of the logic power. Each flop's clock pin takes 1.2 uW on its own (SDFHx1 LVT at
TT), whether its data changes or not.

2 Decisions
===========

The changes the release asks for were weighed against those figures.

* Register clock gating pays. About three quarters of the flops hold in most cycles of the
  workload, so most of their 10.0 mW of clock pin power and part of the leaf tree behind the
  gates can go, less what the gates' own clock pins take.
* Fewer hold buffers change little power: run K's 8,700 take 0.33 mW and run L's 2,205 take
  0.03 mW. They pay in area and in the run time of the global-route stage,
  and are cut for those.
* RVT by default is dropped. The standard cells leak 0.16 mW in all, and with RVT leaking about a
  third of LVT it could save about 0.1 mW, while it would slow every path of a block that closes
  with little setup margin.
* The reset release copies and the setup target of the ECO are timing changes, not power ones.

3 Register clock gates
======================

The RTL has 94 register clock gates behind the ``clock_gate`` wrapper (section 8.1 of *Ancud-CE
Specification*), on 6,412 of the 8,692 flops of the synthesized netlist. That netlist has 86,044
cells, against 92,789 for release 1.0, since the groups whose enable equals their load condition
lost their feedback multiplexers. The enable duty of each
gate on the workload is in ``runs/enable_duty.txt`` (``make enable-duty``). The locked bench
passes unchanged, with the same slot cycles (91,727), and the mutants check passes with 90% of
all mutants and 80% of control mutants caught. The seven survivors are listed in ``tb/pending``.
A reviewer who had only the requirements and the specification found four faults in the change
(DR-42 to DR-45 in *Ancud-CE Design Review*).

The first tree of run M gave each gate a tree of its own behind it, which no ungated branch
matched: the clock arrivals reported after it spread over 257 ps (139 to 396 ps), and repair
after the tree added 6,719 hold buffers. The tree step now builds one tree over all registers
with the gates taken out. Each group of a gate's registers on one leaf then gets an ICGx4 of its
own, fed from the net above the leaf in place of the leaf buffer, and branches that take many
gates are split among copies of their buffer. Run M's tree so built has 822 gates on 274 leaves.
Its clock arrivals at SS, from the placement estimate, are below.

=============  =====  ========  ===========  ========  ========
Sinks          Count  Min (ps)  Median (ps)  95% (ps)  Max (ps)
=============  =====  ========  ===========  ========  ========
Ungated flops  1,786  271.5     294.5        331.5     339.0
Gated flops    6,412  274.5     313.0        332.2     340.9
Macro pins     22     287.4     309.6        344.4     344.9
=============  =====  ========  ===========  ========  ========

The spread is 73 ps against the 80 ps limit and the latest pin 344.9 ps against 350 ps, before
the ECO's clock cells go to SLVT. The gated flops sit 18 ps later than the ungated ones in the
median, which is where the tree can still be balanced better.

4 Hold buffers
==============

Release 1.0 repaired hold on the global routes to 27 ps, the 99.9th percentile of that estimate's
error, and carried about 8,700 hold buffers. The global-route margin is now 12 ps, the 99th
percentile, and the ECO sessions list any endpoint still short after their threshold swaps for
buffers that ``flow/eco_route.tcl`` inserts on the routed database.

Run L took release 1.0's RTL through the new margins and ECO at 4 threads.

==========================  ==================  ==================
Stage                       Run J               Run L
==========================  ==================  ==================
After the tree              2,026               2,004
Global routes, ``func``     6,449               129
Mode sessions               226                 72
ECO                         none                none planned
Total                       about 8,700         2,205
==========================  ==================  ==================

After routing and extraction, run L's ECO sessions read hold at FF of +3.0 ps in ``func`` and
``mbist`` and +3.9 ps in ``scan`` with no buffer needed. Its global-route stage took 27.6 minutes
at 4 threads, against 105 minutes for run J's at 12. The hold buffers after the tree are now the
larger part. On the gated RTL of run M that step added 3,223 with a 12 ps margin, the test-mode
sessions 61 and the global routes 344, so the margin after the tree is now zero and the global
routes alone keep 12 ps. 1,412 of run M's buffers after the tree sit in front of scan inputs:
a chain, stitched by placement before the tree, hops between registers of different gates whose
clocks arrive up to some tens of picoseconds apart. Run M's global-route stage took about 60
minutes at 4 threads, 1,650 of its buffers repairing 476 slew misses, and left setup at -21.9 ps
on the estimate.

The ECO's buffer insertion on the routed database crashed in release 1.0. A reproduction on a
small routed block showed the cause: ``insert_buffer`` without ``-buffer_name`` hands a null
instance name to ``dbInsertBuffer::checkAndCreateBuffer``, which reads it with ``strlen``. With
the name given it works, but only in a session that has not extracted, since the extraction
rewrites every routed wire and the router then fails its connectivity check. The ECO sessions
therefore only list the buffers, and the insertion and routing run in a session of their own.
Run L needed none, so that stage has run on the block only with an empty list.

5 Setup margin and the reset release
====================================

Each core reset release copy and each register clock gate is now placed at the centre of the
pins it drives before repair. On release 1.0's RTL (run L against run K) the placed worst setup
slack at SS went from -34.5 ps to +9.3 ps, and after the tree from -8.0 ps to +0.5 ps. The ECO's
threshold swaps now aim at +5 ps at SS instead of the first slack that is not negative. In run L
the ``mbist`` session's swaps took the routed design from -7.2 ps to +7.1 ps after extraction,
and ``func`` read +7.1 ps after them.

Moving the copies had a cost that run L showed after extraction: 37 pins over the 320 ps slew
limit, up to 469 ps, all on one inverter's net that reaches the gates beside each copy. The net
comes from ``test_mode``, which every mode holds by case analysis, so no repair step ever buffered
it. Placement and the repair after the tree now repair the nets behind ``test_mode`` with the
case lifted, which also covers the test enables of the clock gates. That fix has not been through
a run yet.

6 Not run
=========

* The sign-off command in full on runs K, L and M; only their power was measured, on K and L. The
  power of the gated design is not known yet.
* Run M stopped after the tree and the global routes, so the gated design has not been routed.
