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
