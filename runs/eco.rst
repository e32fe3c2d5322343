============================================
Run record: engineering change after routing
============================================

1 Stage
=======

The ECO stage (``make eco``, ``flow/eco.tcl``) reads ``10_route.odb`` and writes
``10_eco.odb``, from which the final database is made. It times the block as sign-off does,
with parasitics extracted by the rules of ``flow/extract.tcl`` and read at both corners, and
fixes what is left in two steps:

1. Threshold swaps. Each cell driving a failing setup path is tried at the next faster
   threshold (R to L, L to SL), one at a time. A swap stays when the setup TNS at SS improves
   and the worst hold slack at SS and FF stays at or above its floor (0, or its starting value if
   already negative). Hold misses are then treated the same way with slower thresholds, against
   a setup floor. A swap is allowed only when both masters have the same outline and the same
   pin and obstruction shapes on every metal and via layer (they differ only in the threshold
   implant), so no routed wire changes and the extracted parasitics stay valid.
2. Tie cells and buffers, only with ``ECO_ROUTE=1`` (off by default, see section 3.3) and only
   when a tie cell drives more than one load or setup still fails. Every placed instance is set
   to ``FIRM``, an incremental global route is opened, one tie cell per load is added (as in
   ``flow/place.tcl``), the off-path loads of the widest net on each failing path are put behind
   a ``BUFx4``, the new cells are legalized and the route is closed. The stage stops if any
   earlier instance moved. The nets left without a wire are listed and detailed routing runs
   with the options of ``flow/detail_route.tcl``. The stage stops if routing leaves more
   violations than ``route_drc.rpt`` of the routed database lists. Every other net's wire
   encoding is compared with its fingerprint from before the change, the layout is extracted
   again, and the stage stops if setup or hold is worse than its floor.

With nothing to fix the stage makes no swap, opens no route and writes the database as read.
It runs at four threads whatever ``THREADS`` says (``ECO_THREADS`` in ``flow/flow.mk``), because
detailed routing depends on the thread count, and ``ECO_ROUTE`` is part of its signature. Its
figures are printed as ``eco:`` lines and written with the swaps, buffers and rerouted nets to
``reports/eco.rpt``.

2 Cause of the earlier failure
==============================

An earlier attempt, not committed, opened ``global_route -start_incremental`` on a routed
database, ran timing repair and detailed placement, closed the route and ran detailed routing.
About 13,000 nets lost connectivity, and restoring the saved guides led to 2.2 million
violations. The routed database does keep its guides (109,321 of 109,325 signal nets in run F's
``10_route.odb``), so missing guides were not the cause. Reading the OpenROAD global router and
repeating the step on run F gave the following.

* When ``-start_incremental`` finds detailed routes, it builds the global routing grid afresh
  and leaves every net that has a wire out of it. The incremental router then has no global
  route for those nets in memory, and the existing wires add no usage to the grid (the report
  after one buffer read 86 of 7,115,439 tracks in use, 0.00%).
* ``-end_incremental`` destroys the detailed wire of every net that the database callbacks
  marked dirty, but it routes again only the nets whose pins changed global-routing cell.
  A net is marked dirty when one of its instances is resized, moved or connected. With one
  buffer and ``detailed_placement``, one neighbour moved by 0.2 um, and 6 nets lost their wire
  while the log read ``rerouting 2 nets``. The four others kept old guides and no wire. Timing
  repair and detailed placement in the earlier attempt touched thousands of instances, which
  explains the 13,000 broken nets.
* ``repair_timing`` on a routed database read with ``read_db`` crashed (signal 11 in
  ``GlobalRouter::addDirtyNet``, called by ``dbInst::swapMaster``) at its first swap, because
  its callback expects a global route in memory. The stage therefore swaps masters with
  ``dbInst swapMaster`` itself, before any incremental route is opened.

The stage therefore resizes only outside the incremental window, holds every placed instance
while the new cells are legalized, stops if one of them moved, and routes exactly the nets left
without a wire. That was not enough: the 2.2 million violations came back in run ECO-C
(section 3.2), and their cause is still open.

3 Runs
======

All runs start from a copy of run F's ``10_route.odb``. Run F meets setup (+11.2 ps at SS) and
hold, and has 784 pins over the slew limit, all on the one TIELO cell that drives 726 loads.
The stage was exercised on tighter targets in scratch SDCs: ``tight`` is the committed
``func.sdc`` with 30 ps more setup uncertainty (58 ps), and ``hold`` the same with 10 ps more
hold uncertainty (18 ps). The runs are listed in the next table.

======  ===========================================================  ===========
Run     What                                                         Constraints
======  ===========================================================  ===========
ECO-A   scratch script, one buffer, no cells held, detailed routing  tight
ECO-B   ``flow/eco.tcl`` of ``ffc4cda`` up to the swaps, extraction  tight
ECO-C   ``make eco`` with the stage of ``ffc4cda`` (rerouting on)    func.sdc
ECO-D   ``make eco`` with the stage of ``f1ad06a`` (rerouting off)   func.sdc
ECO-E   as ECO-C on the stage of ``c620eb7``, no cells held          func.sdc
ECO-F   stage of ``c620eb7`` up to the swaps, hold margin +10 ps      hold
======  ===========================================================  ===========

Every ``make eco`` run used ``-o build/flow/10_route.odb`` so that the copied database was not
rebuilt.

3.1 Threshold swaps
-------------------

Run ECO-B kept 19 swaps, all to faster thresholds on the 15 failing endpoints. The table gives
its figures (ps), each from extracted parasitics, and the last row from a second extraction
after the swaps.

==============  ========  =========  =======  =======  =====
Point           Setup SS  TNS SS     Hold SS  Hold FF  Slew
==============  ========  =========  =======  =======  =====
Routed          -18.8     -123.6     43.9     9.0      784
After swaps     +0.6      0.0        43.9     9.0      784
Re-extracted    +0.6      0.0        43.9     9.0      784
==============  ========  =========  =======  =======  =====

The second extraction reads the same figures, so the swaps left every wire as it was.

Run ECO-F raised the hold uncertainty by 10 ps (18 ps) in a scratch SDC, which left -1.0 ps at
FF. It made no swap. The worst hold path (``addr_copy[5]`` to ``staging_q[28]/SI``) runs through
a flop and three hold buffers that are all RVT already, so no slower threshold exists for them.

3.2 Rerouting
-------------

Run ECO-A put the 42 off-path loads of net ``_022960_`` behind a buffer. Its detailed routing
rebuilt pin access (3,210 pins), and its first iteration, in the incremental mode that keeps
every wire already routed, swept the whole die in 17.5 minutes at three threads and 19.0 GB,
and ended with 18 violations: the 11 M4 spacing markers of run F plus 7 new ones on M2 and M3
near the new nets. The run was stopped then to free memory for run ECO-C.

Run ECO-C ran the stage with run F's tie cell. The swaps found nothing to fix (+11.2 ps setup,
+9.0 ps hold at FF), and the rerouting step added 727 TIELO and 31 TIEHI cells. Legalization
moved no earlier instance, the incremental route read ``rerouting 758 nets``, and exactly those
758 nets were left without a wire. Detailed routing then rebuilt pin access (3,228 pins) and
its first iteration read::

    Completing 20% with 0 violations.
    Completing 30% with 1390109 violations.
    Completing 50% with 2161888 violations.

The markers were small M2 shapes of nets already routed, such as the scan-enable net
``net21315``, and not of the new tie nets. The run was stopped there, after 28
minutes and at 21.5 GB. This is the same order as the 2.2 million violations of the earlier
attempt. ECO-A, which held no cell and added one buffer, stayed at 18 violations in the same
iteration, so the cause lies in what ECO-C did besides: the 758 tie cells or the change of
107,000 instances to ``FIRM`` and back. Run ECO-E repeated ECO-C without holding any cell
(``detailed_placement`` then moved 20 instances and 769 nets were rerouted) and read 1,389,359
violations at 30% of the same iteration, so holding the cells is not the cause. What is left is
the tie repair itself (758 tie cells placed among routed cells, against one buffer in ECO-A).
The cause was not found in the time of these runs, and the rerouting step is therefore off by
default (commit ``f1ad06a``).

3.3 Stage as committed
----------------------

Run ECO-D is ``make eco`` with the project's constraints, the rerouting step off.

It found nothing to swap and no setup miss, and it took 2.5 minutes::

    eco: routed    setup_ss    11.2  tns_ss       0.0  hold_ss    43.9  hold_ff     9.0  slew   784  cap     0
    eco: swapped   setup_ss    11.2  tns_ss       0.0  hold_ss    43.9  hold_ff     9.0  slew   784  cap     0
    eco: left     setup met  tie cells with several loads 2

The two tie cells with several loads (run F's TIELO with 726 loads and a TIEHI with 31) are
reported and left as they are. A second ``make eco`` did nothing, since the signature had not
changed, and ``make final`` then built ``final.odb`` from ``10_eco.odb`` without error. The
database written is 187 MB against 174 MB read. The extracted parasitics are removed before it
is written, and the remaining difference was not examined.

4 Run I
=======

Run I's ECO stage runs once a mode (``mbist``, ``scan``, then ``func``) and first swaps the clock
tree's cells to their SLVT twins (613 cells). The routed design read -104.1 ps of setup at SS
after that swap, on reset-release paths that ``mbist`` and ``func`` share, and 34 swaps of
repeaters from RVT to LVT in the ``mbist`` session met it::

    eco: mbist routed    setup_ss  -104.1  tns_ss   -1259.6  hold_ss    33.4  hold_ff     4.0  slew     0  cap     0
    eco: mbist swapped   setup_ss     0.0  tns_ss       0.0  hold_ss    33.4  hold_ff     4.0  slew     0  cap     0

A separate extraction of the ``mbist`` session's database read +0.008 ps. The swaps stop at the
first slack that is not negative, so the stage leaves no margin against a different extraction.
Swapping against a few ps of added setup uncertainty, as in run ECO-B, would leave one.

The rerouting step was tried again on a copy of run I's ECO database, with 30 ps added to the
setup uncertainty so that swaps alone could not meet it, and with the wires of every net whose
pins an edit changed removed before the incremental global route. The swaps took the design from
-30.0 to -0.3 ps. The first ``insert_buffer`` on the routed database then stopped OpenROAD with a
segmentation fault in ``odb::dbInsertBuffer::checkAndCreateBuffer``, so the detailed routing of
the edited nets was not reached. The step stays off, and its wire-removal change is not in the
flow.

Run I also showed that the session's own database is not the routed one. The extraction rewrites
each net's wire, and the database written after it had 27,607 router markers in a window where
the routed database had none (``runs/closure.rst``, section 5.4). The sessions now write only their
swap list, and ``flow/eco_apply.tcl`` makes the swaps on the routed database. The earlier
rerouting attempt also extracted before it edited and routed, which may explain its 2.16 million
violations. That was not tested.

5 Cause of the crash and the buffer stage of release 1.1
========================================================

``insert_buffer`` was run on a small routed ASAP7 block (the flow's ``gcd`` with all three
thresholds, 416 instances, routed clean) in the same sequence as this stage: parasitics read at
both corners, threshold swaps, placed cells held, ``global_route -start_incremental``. Under gdb it
stopped in ``strlen`` with a null argument, called from ``dbBlock::makeNewInstName`` in
``dbInsertBuffer::checkAndCreateBuffer``. Without ``-buffer_name`` the command passes no instance
name, and the buffer is created with a null one. ``-net_name`` alone does not help. With
``-buffer_name`` (and ``-net_name``) every variant tried worked.

The same reproduction explains the 2.16 million violations. Extraction in the session rewrites
the routed wires (416 of 428 nets changed, every patch lost), and detailed routing in that session
then fails its connectivity check even with no edit. Routing after insertion works in a session
that has not extracted: ``global_route -end_incremental`` gives the new nets their guides and
removes the wires of the nets it reroutes, and detailed routing ended with 0 violations and every
net routed. Without the incremental global route the new nets stay open while the router reports
no violation.

The ECO sessions of release 1.1 therefore only list what they decide, the swaps for
``flow/eco_apply.tcl`` and the hold buffers for ``flow/eco_route.tcl``, which inserts the buffers
with their names on the routed database and routes only their nets. The in-session rerouting path
is gone. On this block the stage has run only with an empty list (run L).

6 Not checked
=============

* The rerouting step has not completed a detailed routing run. Its cause of 2.16 million
  violations is open, and so are the wire comparison of untouched nets and the extracted timing
  after rerouting.
* The 758 tie nets were not routed, so run F's 784 pins over the slew limit remain. The ties
  of the current flow are repaired in placement.
* The hold branch made no swap in run ECO-F, so it has not been seen to fix a miss.
* Incremental detailed routing swept the whole die in its first iteration (17.5 minutes at
  three threads, 19 to 21.5 GB), and by the router's code the next two iterations do the same.
  The 11 M4 markers of the stacked SRAMs kept run F's own routing iterating to the limit of 64.
  A lower iteration limit for this stage was not tried.
* The ``mbist`` and ``scan`` modes were not timed by the stage, and no sign-off run was made on
  ``10_eco.odb``.
