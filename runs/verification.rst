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
=================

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

6 Doppler range change
======================

The RTL of DR-14, DR-15 and DR-17 and of the review findings DR-27 to DR-34 was checked by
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
RTL freeze (run E, same synthesis script), with no problem in the check pass. Each changed unit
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
