================================================
Run record: bench, mutants, coverage and BIST
================================================

1 Bench
=======

The bench (``tb/ancud_ce_tb.sv``) was run by ``signoff run signoff/ancud_ce.toml --only
lock,design,bench``. Its first run on the integrated RTL failed in eight of eleven runs, on two
faults of the RTL, both now fixed:

* A new TRS symbol was accepted between the slot strobe and the start of the pass, because the
  ingest held ``fft_ready`` only for a running pass. The RTL's own assertion
  ``u_pilot_history.pass_apart_from_ingest`` fired at 33.383 us of the workload, and the bench
  reported "symbol N started before the pass of the last strobe ended". The ingest now sees
  ``pass_busy`` (running or pending).
* ``fft_ready`` stayed high in the cycle after ``rst_n`` was asserted (about 134 reports in each
  ``rst_min`` run). The ready and the two output valids are now gated by the synchronized reset.

After the fixes every run passes. The runs and figures from the last bench check:

=======================================================  ==========================================
Run                                                      Result
=======================================================  ==========================================
``test=workload``                                        5 passes, 229,320 SINR values equal to the model
``test=rst_core``, ``test=rst_axi``                      pass
``test=rst_min`` (core, axi, both, random starts)        pass
``test=tables``, ``test=bist``, ``test=bist_fault``      pass
``test=edges``, ``test=divphase``, ``test=doppler``      pass
=======================================================  ==========================================

::

    PASS  bench        15 of 15 items passed, 33 s
    figures: bench_slot_cycles=91727 bench_bist_cycles=2566 bench_doppler_settle_updates=11

2 Mutants
=========

The first mutant run (``--only lock,design,bench,mutants``) passed its bars with four survivors.
Each was answered as follows. The rerun in CI (``make ci`` on a clean checkout) passed its bars
with three survivors, numbers 26, 100 and 103.

.. list-table:: Mutant survivors of the first run
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Mutant
     - Answer
   * - 9
     - ``mbist.sv:166`` first failing address bit 1 stuck at 0
     - New run ``test=bist_fault`` with a stuck bit at address 182 of history macro 13. Now
       caught.
   * - 100
     - ``axi_regs.sv`` ``armed_q`` stuck at 1
     - Led to a fault of the RTL: a table access granted at the last ``axi_clk`` edge of a core
       reset was never answered (DR-23). The RTL was fixed, and ``rst_min`` now checks accesses
       in the core reset and that a refused staged half changes nothing. A copy of the RTL with
       the mutant fails it ("lower half after a staged write refused in the core reset"). The
       mutant as the sign-off command builds it (from the netlist Yosys reads) still survives the
       rerun in CI. Its ``rst_min`` run passes there with the same plusargs, and the cause was not
       found in this session, so the mutant stays listed as a survivor.
   * - 26
     - ``ici_ls.sv:83`` bit 7 of the part-select offset ``26*select_antenna+13`` stuck at 1
     - Survives. Verilator masks the index of the 104-bit part-select to seven bits, so the
       mutated offset selects the same bits. In 4,000 random trials of a stand-alone test
       Verilator showed no difference, and Icarus returned X every time. No stimulus can show it
       in this simulator.
   * - 103
     - ``time_interp.sv:77`` lane 1 ``stage1_valid`` stuck at 1
     - Survives. Lane 1's valid drives only its own ``t_valid`` and the reload of values that are
       already held, and the top level uses lane 0's valid. The original and the mutated design,
       run side by side over all runs from equal start states, gave no output difference in
       2.9 million cycles.

3 Coverage
==========

``signoff run --only lock,design,bench,coverage`` (before the fix of DR-23) gave 99.05% of lines and
98.30% of branches. The uncovered points are the saturations of the LS estimate and of the loop's
rate, the EESM index clamps, a lock counter at 15, a start request while BIST runs, a write with
the lowest byte strobe clear, the ``test_mode`` arm of the reset synchronizer and the else arm of
``armed_q``. Coverage is not yet part of CI.

4 BIST fault simulation
=======================

``make bist-faults`` builds the top level with the behavioural macro models and runs March C-
once without a fault and once for each of the 22 macros with a stuck bit at a chosen address.
Every run reports the corrupted macro with its address over AXI and flags no other macro. A run
takes 2,568 cycles from the start write to ``mbist_done``. A copy of the script that expected the
address plus one exited with "22 of 23 runs failed", and the script exits 1 when ``FLOW_HOME``
is unset.

5 Re-pipelined RTL
==================

The RTL of commit ``f3ed13b`` (``runs/timing_closure.rst``) was checked again on the working
copy of the bench. The bench passes all twelve runs with the figures below.

::

    PASS  bench        15 of 15 items passed
    figures: bench_slot_cycles=91727 bench_bist_cycles=2567 bench_doppler_settle_updates=11

``signoff run --only coverage`` gave 99.37% of lines and 98.60% of branches, and CI now runs
coverage with the mutants. The first mutant run on this RTL (``--only lock,design,bench,mutants``)
passed its bars with three survivors, which were answered as follows. After the new check the
mutant run passed with 100% of the general draw and 90% of the control draw, and the bench took
28.8 s in all.

.. list-table:: Mutant survivors of the re-pipelined RTL
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Mutant
     - Answer
   * - 98
     - ``axi_regs.sv:726`` ``armed_q`` stuck at 1 as the condition of ``access_q``'s next state
     - Caught. The mutant changes only ``access_q``, which is why the hand-made copy of the
       earlier run (which changed every user of the condition) failed and this one did not. A
       table request still raised when the core reset ends then runs the core side through a
       stray access, and a read queued behind an aborted write is answered OKAY with data 0. The
       ``rst_min +first=core +access_in_reset`` run now starts an EESM write and a read of another
       entry together during a minimum core reset, at 12 offsets on both clock phases, and
       requires OKAY with the entry or SLVERR with 0. The mutant fails it ("table read of a pair
       started 2 cycles into the core reset: 00000000, response 0").
   * - 101
     - ``time_interp.sv:153`` lane 1 ``stage1_valid`` stuck at 1
     - Survives, as before. Within a pass lane 1's input valid is high in every cycle. Between
       passes the mutant only reloads values that are never used, because ``g_valid`` of lane 1
       has no reader and the first RE of each antenna after a gap has weight 0 (assertion
       ``weight_after_gap``).
   * - 102
     - ``doppler_est.sv:271`` ``step_q == STORE_POWER`` stuck at 1 (``power_q`` loaded in every
       step)
     - Survives. ``p1_sum`` reaches only the Doppler loop, which samples it while ``est_done`` is
       high. With lag 1 valid that cycle follows the power step with ``x_q`` held, so the value is
       the same. With lag 1 invalid the class step is skipped and the loop's copy is overwritten
       by the next result before any use. No register or output reads it otherwise.

The reading of the AXI slave for the mutant found a further case, not simulated: a table request
in flight while ``axi_clk`` is stopped (``clk_div_phase`` held) when ``rst_n`` pulses is never
aborted, and the port would wait for it. It stands as DR-26 in the design review.

6 Checks of the second plan review
==================================

The bench gained the checks of DR-26 to DR-38 (``doc/design_review.rst``) inside its twelve runs.
``rst_core`` now cuts the marked symbol with a minimum ``rst_n`` after RE 2,000 and sends the
rest without ``fft_first``. ``bist`` adds ``rst_n`` in the middle of a run and in the cycle after
``mbist_done``, and a run between two passes with ``CTRL.run`` set. ``tables`` sends strobes
during the ingest of a symbol, during a pass and in the cycle of ``rlm_valid``. ``divphase``
stops ``axi_clk`` under a table read and then applies a core reset. Every run checks that the
AXI outputs change only at the ``axi_clk`` edges of the divider rule and that ``clk_div_phase``
alternates in every reset.

The first run of ``bist`` (commit ``428fb27``, built with the bench check's Verilator command)
failed on a fault of the RTL. ``CTRL.tables_ready`` written during the BIST run cleared
``STATUS.tables_lost``, and the strobe after the next two symbols started a pass on the zeroed
tables::

    ERROR cycle 144831: read of 0008: expected 00000008 (mask 00000f0f), got 00003000
    ERROR cycle 152543: sinr_valid outside any expected pass (1 passes so far)

The interface specification ignores that write while BIST runs. The clear of ``tables_lost`` in
``axi_regs.sv`` now also needs ``bist_busy`` low (commit ``c2be6c5``), and the run passes. The
repeated pass after the tables are rewritten matches the model's pass 0.

Each new check was also run once against a wrong input, on a copy of the sources.

========================================================  ==============================================
Wrong input                                               Result
========================================================  ==============================================
Divider flop taking the inverted phase                    "AXI outputs changed ... at a clk edge that
                                                          is no axi_clk edge" at cycle 12
Divider flop taking the phase without feedback            same report when the phase is stuck high
Phase held through the core reset of ``divphase``         "clk_div_phase did not alternate during a
                                                          reset", and reads stopped 2 to 11 cycles
                                                          after their start got no response (DR-26)
Ingest ``receiving_q`` kept through ``rst_n``             STATUS 00003002 after the rest of the cut
                                                          symbol, then a watchdog
Pass start not waiting for the symbol end                 RTL assertion ``pass_apart_from_ingest``
========================================================  ==============================================

The tables run also showed that ``STATUS.pass_busy`` reads 1 while a pass is only pending, where
the specification starts it at the start decision. The bench does not judge that bit while a pass
is pending, and the case stands open as DR-39. A BIST start during a table access (DR-40) is not
tested.

The figures before and after are listed below. Both bench checks ran with the machine's load
average at about 12 on 15 cores, so the times vary by about 10%.

===================================================  ==============  ==============
Figure                                               Before          After
===================================================  ==============  ==============
Simulated time of the twelve runs                    2,698 us        2,837 us
Bench time in all (``rtl_simulation_s``)             34.8 s          37.6 s, 36.1 s
``bist``, ``tables``, ``rst_core``, ``divphase``     130, 231, 449,  259, 237, 452,
simulated time                                       120 us          121 us
Lines and branches covered                           99.37%, 98.60%  99.37%, 98.60%
Mutants caught, general and control draw             100%, 90%       100%, 90%
===================================================  ==============  ==============

``signoff run signoff/ancud_ce.toml --only bench,coverage,mutants`` on commit ``c2be6c5``::

    PASS  bench        15 of 15 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  mutants      2 of 2 items passed, 637 s
            note: survivor 101 (control): rtl/time_interp.sv:153: g_lane[1].u_time_interp.stage1_valid stuck at 1
            note: survivor 102 (control): rtl/doppler_est.sv:271: 'step_q == STORE_POWER' stuck at 1 ...

The survivors are the two of section 5, with the same answers. Gate simulation, the four-state
reset simulation and the timing of ``fft_ready`` (DR-38) were not run for this change.

7 Table access and BIST start, pending pass
===========================================

The ``bist`` run now sweeps a BIST start across an EESM read, by pin at offsets of one cycle and
by ``MBIST_CTRL.start`` at offsets of one ``axi_clk`` period, from starts that win to one after
the read's answer. A start made before the answer must either run with the read refused (SLVERR,
data 0), or be refused with no run (``MBIST_STATUS`` reads done and refused) and the read served.
The sweep also fails unless both outcomes occur on each path. On commit ``7490e8c`` the run failed
on DR-40::

    ERROR cycle 17591: BIST start by mbist_start at offset 9 ran while the table read was served (c0de0009, response 0)
    ERROR cycle 33189: BIST start by MBIST_CTRL.start at offset 4 ran while the table read was served (c0de0004, response 0)

The window access in ``axi_regs.sv`` now gives ``table_busy`` from the check of an accepted access
until its request drops, and ``mbist.sv`` adds it to the idle condition of a start (commit
``854414c``). A pin start decided in the cycle of the access check is refused by the second check
in CLAIM. The outcomes of the sweep after the fix are listed below.

==========================================  ====================  ====================
Start before the read's answer              Before the fix        After the fix
==========================================  ====================  ====================
Pin, offsets 7 and 8                        run, read SLVERR      run, read SLVERR
Pin, offsets 9 to 12                        run, read served      refused, read served
Register, offset 2                          run, read SLVERR      run, read SLVERR
Register, offsets 4 to 8                    run, read served      refused, read served
==========================================  ====================  ====================

For DR-39 the specification now defines ``STATUS.pass_busy`` as a pass pending or running, as
the RTL does, and the RTL is unchanged. The ``tables`` run judges the bit in full while pass 1
is pending, and adds a strobe during ingest with ``CTRL.run`` clear, where STATUS reads 0x0B, an
EESM read and write get SLVERR, and 100 cycles after the symbol the pass has been dropped and the
read is served. A copy of the RTL with ``pass_busy`` from the running pass alone failed the run
with 6 errors ("read of 0008: expected 0000000b (mask 0000003f), got 0000300a"). The claim that
an access accepted with ``CTRL.run`` clear uses its macro before a later run write can start a
pass (specification section 3.4) is argued and not simulated, and table reads racing ``CTRL.run``
writes are still not tested.

``signoff run signoff/ancud_ce.toml --only bench`` on commit ``194162b``::

    PASS  bench        15 of 15 items passed, 79 s
            note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_slot_cycles=91727 bench_bist_cycles=2567 bench_doppler_settle_updates=11

The checks add 14,206 simulated cycles (0.47%) to the twelve runs. The 40 s budget was already
missed on the unchanged RTL in the same session (41.5 s with the load average at about 6), so
the time over it comes from the machine's load and not from the new checks.

==========================================  ==============  ==============
Figure                                      Before          After
==========================================  ==============  ==============
Simulated cycles of the twelve runs         3,015,484       3,029,690
``bist``, ``tables`` cycles                 275,288,        286,098,
                                            251,747         255,143
Bench time in all (``rtl_simulation_s``)    41.5 s          47 s
==========================================  ==============  ==============

Gate simulation and timing were not run for this change.

``signoff run signoff/ancud_ce.toml --only bench,coverage,mutants`` on commit ``855d53c``::

    PASS  coverage     3 of 3 items passed, 111 s
    PASS  bench        15 of 15 items passed, 111 s
            note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 531 s
            note: survivor 101 (control): rtl/time_interp.sv:153: g_lane[1].u_time_interp.stage1_valid stuck at 1
            note: survivor 102 (control): rtl/doppler_est.sv:271: 'step_q == STORE_POWER' stuck at 1 ...

Coverage stays at 99.37% of lines and 98.60% of branches, and the draw caught 100% of the general
and 90% of the control mutants. The two survivors are those of section 5, with the same answers.

8 Doppler range change
======================

The RTL of DR-14, DR-15 and DR-17 and of the review findings DR-34 to DR-41 was checked by
``signoff run signoff/ancud_ce.toml --only design,bench,coverage,mutants`` on the regenerated
cases. All twelve runs pass. The ``doppler`` run prints its own figures.

::

    PASS  bench        15 of 15 items passed
    figures: bench_slot_cycles=91727 bench_bist_cycles=2567 bench_doppler_settle_symbols_0=23
             bench_doppler_settle_symbols_1=27 bench_update_cycles=157

The bin settles 23 and 27 symbols after the two steps, at the model's symbols, and the longest
wait from a last RE to the next first RE is 157 cycles against the specification's 160. The runs
simulate 2,805 us in all, 97 us more than before the change, mostly the longer ``doppler`` case.
Their wall time depends on the machine's load: 41 s and 46 s in the two sign-off runs of this
change, on a machine shared with other jobs, against 37.4 s for 2,837 us measured earlier on a
lighter load. At that speed the runs of this change take about 37 s. The 40 s limit is therefore
close, and it was not met in either loaded run.

Coverage reached 99.35% of lines and 98.05% of branches. The points not reached in the new loop
are the saturations of ``omega`` and ``theta``, a lock counter at 15, the clamp of the bin at 63
and a coarse-only update that unlocks a locked loop.

The first mutant run of the change passed its bars (29 of 30, 18 of 20 control) with three
survivors, and after the new check the second passed with 30 of 30 and 18 of 20. The survivors
were answered as follows.

.. list-table:: Mutant survivors of the Doppler range change
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Mutant
     - Answer
   * - 7
     - ``doppler_corr.sv:339`` bit 3 of the constant in ``start_copy_q ? 4'd0 :
       product_phase_q`` inverted (antenna 0)
     - Caught. The mutant adds the previous symbol's last power term to P1 of the new symbol,
       one term among 3,276, and starts a spurious estimate at the symbol start that the gate
       skips (R1 = 0). The ``doppler`` run now ends with a pair whose only nonzero pilot is the
       last, where that term moves the class from 0 to 1. A copy of the RTL with the mutant in
       every antenna fails it ("class 2 after a pair with one pilot, expected 0"), and the second
       mutant run catches it.
   * - 102
     - ``time_interp.sv:153`` lane 1 ``stage1_valid`` stuck at 1
     - Survives, the same mutant as survivor 101 of section 5, with the same reason.
   * - 103
     - ``doppler_est.sv:285`` ``step_q == STORE_POWER`` stuck at 1
     - Survives, the same mutant as survivor 102 of section 5. The loop samples ``p1_sum`` only
       while ``est_done`` is high. With the in-slot lag used, the coarse and refine steps lie
       between the power step and that cycle and hold ``x_q``, so the value is the same. Without
       it the loop skips the class and gate products, and the copy is never used.

``make synth THREADS=4`` gave 93,566 cells for the changed RTL, 1,638 more than the 91,928 of the
first freeze (run E), with the synthesis script of run E and without the constant folding of the
current script. With the current script the frozen RTL of ``9889b56`` gives 92,789 cells. Each changed unit
was also synthesized alone by the synthesis step of ``make unit-timing``, before and after the
change, and the new units were placed and timed alone at 941 ps. The table lists the results.

=================  ============  ===========  ======  =========================
Unit               Cells before  Cells after  Change  Placed slack alone
=================  ============  ===========  ======  =========================
``fft_ingest``     4,070         4,113        +43     +189.8 ps
``pilot_history``  8,463         8,651        +188    not run
``doppler_corr``   6,727         6,761        +34     not run
``doppler_est``    4,441         5,182        +741    +259.3 ps (+234.6 before)
``doppler_loop``   3,036         3,351        +315    +260.8 ps (+263.9 before)
``pass_ctrl``      1,517         1,785        +268    +247.9 ps (+234.5 before)
``coef_table``     1,207         1,433        +226    +335.5 ps
``axi_regs``       4,106         4,156        +50     not run
=================  ============  ===========  ======  =========================

The estimator grows most, by the coarse and refined phase registers and adders and the zero test
of R2. The flow beyond synthesis was not run on this RTL.

9 Bench run time
================

The bench check of commit ``62b2bcf`` reported::

    note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow

A profile of the workload run (gprof on a Verilator build with ``--prof-cfuncs``, otherwise
built as the bench check builds it) puts 76% of the time in the RTL's blocks and 22% in
Verilator's scheduling of them. The testbench's own blocks take 0.5%, and the carry-save products
of the four correlators alone take 15%. A build whose clock process had no separate sample point
ran no faster. The RTL simulates at 60,000 to 90,000 cycles a second, so the time follows the
simulated cycles, and about 24 passes of 91,727 cycles made up 70% of them. The table loads at
the start of each case, 2,576 AXI writes, made up another 8%.

Three changes shorten the runs without removing a check.

* ``rst_core`` and ``rst_axi`` played the workload stimulus, and until their resets they repeated
  the workload run cycle for cycle. Both resets are now applied in one run, ``test=resets``, on a
  case with a core reset before symbol 4 and an AXI reset before symbol 8. The AXI reset leaves
  the expected results unchanged. The case has no strobe after symbol 1, so the core reset still
  cuts a pass that reads four valid history symbols. The model gives the passes of the new case the
  results of passes 1 to 4 of the old ``rst_core`` case, and the same DOPPLER and NOISE after every
  symbol. The pass left out is pass 0 of the old ``rst_core``, which equalled pass 0 of the
  workload. The old ``rst_axi`` checked three passes after its reset and the new run checks one,
  the pass that runs on the replayed configuration. The two others had the expected results of
  passes 3 and 4 of the workload.
* The checks of ``divphase`` run in the last pass of ``test=resets`` (the divider phase held high
  and then low) and after its last pass (table reads over a stopped ``axi_clk``, then a core
  reset). ``divphase`` loaded its own case and ran a pass only for them.
* The AXI master starts a transfer in the time step in which the previous one ended, because a
  transfer always ends at the drive point of an ``axi_clk`` edge. It used to wait one more
  ``axi_clk`` period, so a case now starts its first symbol at cycle 23,665 instead of 28,815
  (reset and table load). The cut sweep of ``rst_min`` measured its span from one such write. The
  write now reads 10 cycles instead of 12, and the sweep runs to 6 cycles after the write's end
  instead of 4, so it still covers the same 16 offsets.

The figures are unchanged. The messages of every other run are the same as before apart from cycle
numbers, including the outcomes of the BIST start sweep and of the twelve reads over a stopped
``axi_clk``. Two copies of the RTL showed that the moved checks still fail a wrong design. With
the divider flop taking the phase without its own feedback, ``test=resets`` failed with 15 errors
once the phase was held high ("AXI outputs changed from 1c000001f87 to 18000001f87 at a clk edge
that is no axi_clk edge"). With ``rst_n`` AND ``axi_rst_n`` feeding the core reset synchronizer it
failed at the AXI reset ("the pass stopped during the AXI reset").

The simulated cycles of each run are listed below.

==============================  ============  ============
Run                             Before        After
==============================  ============  ============
``workload``                    522,742       517,592
``rst_core``                    480,262
``rst_axi``                     522,742
``divphase``                    128,304
``resets``                                    383,738
``rst_min`` (core, axi, both)   22,427,       19,291,
                                20,065,       17,157,
                                19,851        16,999
``tables``                      255,049       246,559
``bist``                        286,098       275,476
``bist_fault``                  5,545         5,453
``edges``                       473,406       463,106
``doppler``                     405,653       400,497
All runs                        3,142,144     2,345,868
==============================  ============  ============

The wall times varied by about 20% from run to run on the shared machine. Three rounds of every
run, one process at a time and each run of the old bench next to its new counterpart, took 47.8 s
for the old twelve runs and 36.0 s for the new ten on average (42.9 s and 32.3 s in the fastest
round). A bench check made before the change to the cut sweep gave 32.7 s with the load average
at about 6.

``signoff run signoff/ancud_ce.toml --only lock,design,bench,coverage,mutants``::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        13 of 13 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 372 s
            note: survivor 102 (control): rtl/time_interp.sv:153: g_lane[1].u_time_interp.stage1_valid stuck at 1
            note: survivor 103 (control): rtl/doppler_est.sv:285: 'step_q == STORE_POWER' stuck at 1 ...
    figures: bench_slot_cycles=91727 bench_bist_cycles=2567 bench_doppler_settle_symbols_0=23
             bench_doppler_settle_symbols_1=27 bench_update_cycles=157

The runs took 36.7 s in all (``rtl_simulation_s``), under the 40 s of the bench check, so it
printed no note. The machine was shared with a flow run. Coverage stays at 99.35% of lines (2,302 of 2,317) and 98.05% of
branches (803 of 819), and the draw caught 100% of the general and 90% of the control mutants. The
survivors are those of section 8, with the same answers.

Gate simulation was not run, because no netlist of the current RTL was built for it.

10 Register clock gates
=======================

The gated RTL of release 1.1 was checked with the locked bench unchanged. ``signoff run --only
lock,design,bench,coverage,mutants`` on it passes: the ten runs pass with the same figures
(``bench_slot_cycles`` 91,727, BIST 2,567 cycles, Doppler settling 23 and 27 symbols), coverage
reads 99.38% of lines (2,420 of 2,435) and 98.01% of branches (838 of 855), and the draw catches 90%
of the general mutants (27 of 30, one proved equivalent) and 80% of the control mutants (16 of
20). The seven survivors are listed in ``tb/pending`` with their places and what is known of them.
Four of them sit in the new enables or next to them: a reset term of an enable inverted or stuck,
which no run sees because the registers behind it load again before they are read, and a constant
of the correlator's term phase that only a symbol start with pilots still in flight would show.
Better tests for them belong to the next functional change of the bench, which is locked for this
release.

The four-state reset check (``tests/checks/reset_x.sh``) passes on the gated synthesized netlist
of run M. Gate simulation, the scan shift check and equivalence were not run on the gated design,
since no routed netlist of it exists yet.
