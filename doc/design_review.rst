==========================
Ancud-CE Design Review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each of them worked concrete cases through one kind of fault across the whole design (ordinary
operation, limits and mode changes, budgets), and the plan was corrected for findings DR-1 to
DR-10. Findings DR-11 to DR-26 were found while the specification and the RTL were written, and
DR-27 to DR-31 are cases of a second review of the plan. DR-32 and DR-33 were found while the
checks for that review were written. Each finding gives
the case that fails, its severity, the fix or the reason for none, and the run that covers it.
Section and figure numbers refer to *Ancud-CE Specification*.

Runs marked "first full pass" are the first end-to-end sign-off of the frozen RTL (run E of the run
records, which failed in setup, slew, clock slew and routing). The fixes of DR-14, DR-15 and
DR-17 change the architecture and came after that pass, so their runs are RTL bench runs on the
model's regenerated cases and have not yet been through the flow. DR-24 and DR-25 change the
plan's two-flop reset synchronizers, and the specification describes the result.

The architecture change for DR-14, DR-15 and DR-17 had the same review as the plan. It was
reviewed by a reviewer who had only the requirements, the plan and the changed sections of the
specification, and who worked cases through the changed loop, estimator, tag checks and
coefficient rules. Its findings are DR-34 to DR-41, and the specification, the model and the RTL
were corrected for all of them except DR-40, which rests on a rule for the modem.

The register clock gates of release 1.1 (section 8.1 of the specification) had the same review.
A reviewer who had only the requirements and the specification with that section worked resets,
drains, scan, BIST, clock insertion, enable timing and the power aim through it. Its findings are
DR-42 to DR-45.

.. list-table:: Findings of the plan review and of the specification
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - The lag correlation of a new TRS symbol needs the stored estimates of the older symbols,
       164 words per antenna and lag during ingest. The only history read path was the pass
       select into the lane register. The loop would therefore wait a slot for its operands or
       deadlock.
     - high
     - Each antenna channel reads the lag partners during ingest, one word in 20 REs per lag and
       never from the slot being written, and forms the products locally. Only the sums travel
       west (section 6.4).
     - ``test=doppler`` (bin follows a Doppler step within the settling time of section 6.6),
       ``test=workload`` (DOPPLER register against the model after every symbol)
   * - DR-2
     - With slots back to back, the next slot's first TRS symbol overwrites a history slot that
       the running pass reads. Bin, class and prefetched weights change inside the slot, and lag
       reads collide with pass reads on a single-port macro.
     - medium
     - A pass latches the history pointer, valid flags, bin, class and noise power at its start.
       The first RE of a new symbol waits with ``fft_ready`` low while a pass runs or is pending.
     - ``test=workload``, with symbols offered during each pass and each pass checked against
       the model
   * - DR-3
     - An EESM entry written in the middle of a slot makes its BLER come from two tables. A
       coefficient word written as two 32-bit writes can be read between them.
     - medium
     - Table accesses are refused while a pass can use the tables (DR-11). The lower half of a
       coefficient word is staged and written with the upper half.
     - ``test=tables``
   * - DR-4
     - 819 pilots fill words 0 to 162 and four fields of word 163. With k0 = 0 the REs 3,273 to
       3,275, and with k0 = 3 the REs 0 to 2, were interpolated toward unwritten data. These
       42 REs per slot pull the effective SINR of a 20 dB channel down by about 7 dB.
     - medium
     - Field 4 of word 163 holds a copy of pilot 818. REs outside the pilot span take the nearest
       pilot alone, and a missing ICI neighbour is taken as 0.
     - ``test=edges`` (k0 = 0 and 3) on the RTL, and on the netlist with random memory fill in
       the first full pass (gate-level bench passed)
   * - DR-5
     - After power-up or ``rst_n`` the correlators and the first pass read unwritten or stale
       history. Gate simulation with random memory disagrees with the model, and the loop takes a
       false Doppler step.
     - high
     - Each history slot has a valid flag, cleared by ``rst_n`` and BIST and set when the last
       word of a symbol is written. Lags to invalid slots are skipped, and a pass needs two
       valid symbols.
     - ``test=resets``, ``test=rst_min``, four-state reset simulation
   * - DR-6
     - A reset on the divider's enable flop either stops ``axi_clk`` while the reset is asserted,
       so the AXI slave sees no edge and stays unknown, or with a reset value of 1 runs the
       AXI logic at the full ``clk`` rate.
     - high
     - The enable flop has no reset and takes the sampled phase AND NOT its own value. The
       minimum ``axi_rst_n`` covers the divider's alignment and two ``axi_clk`` periods
       (section 9.2).
     - four-state reset simulation with each reset alone and both together, ``test=resets``,
       ``test=rst_min``
   * - DR-7
     - A BIST start in the middle of a pass switches the collars while ``sinr_valid`` stays high
       with March data, and the run leaves all tables at zero. With the collar select held by
       case analysis in ``func`` and ``mbist``, its switch was timed only at 10 ns.
     - medium
     - BIST starts only while the datapath is idle, the output valids stay low during a run and
       ``STATUS.tables_lost`` is set. The collar select is free in ``mbist`` mode.
     - ``test=bist``, ``mbist`` timing in the first full pass (hold met, setup
       misses on the same two SRAM read paths as ``func``)
   * - DR-8
     - The fake SRAMs' Liberty already charges 2.99 mW per macro at 1.0625 GHz. Adding
       ``macro_mw`` on top would charge 123 mW of macros against the specification's 57.6 mW.
     - high
     - ``macro_mw`` is not in the locked limits. The Liberty figure covers the 1.8 and 1.2 mW
       macros, and 0.02 mW is added to each 256x128 to reach 3.0 mW. Macro clocks are never
       gated.
     - power check of the first full pass (passed, 96.0 mW)
   * - DR-9
     - The history band draws about 1.6 W/mm2. Fed at one source point per bump at 50 um pitch,
       the kit's figure is a 2.7% drop, over the 2.5% limit.
     - high
     - Each bump is modelled as the source points on the M9 strap under its 16 um pad
       (specification 11.7). The integration notes require the bump pitch and pad size.
     - IR check of the first full pass (2.00% VDD, 2.32% VSS)
   * - DR-10
     - The 395 um from the clock pin to the far west registers take about 354 ps in seven RVT
       stages with derate, over the 350 ps cap. SLVT flops and hold buffers would make 33 to 39%
       of the cells.
     - medium
     - LVT first for flops, clock buffers and hold buffers, LVT and RVT logic, SLVT only by
       repair. Clock wires use the M5 and M6 resistance, and the ``axi_clk`` gate sits at the
       root of the trunk.
     - insertion, skew and Vt-share scripts on the first full pass (253.8 ps, 42.8 ps,
       0.6% SLVT)
   * - DR-11
     - After ``CTRL.run`` falls, or after ``axi_rst_n`` clears it in the middle of a pass, the
       last pass still reads the EESM and BLER tables. A window that checked only the run bit
       accepted table writes during that pass.
     - medium
     - A table access is also refused while ``STATUS.pass_busy`` is set, while BIST runs and
       while the core is in reset (section 3.4). ``pass_busy`` stays high until ``rlm_valid``, so
       the last pass finishes on the old tables.
     - ``test=tables``
   * - DR-12
     - The coefficient window placed word w at 0x1000 + 8w. The 1,024 words need 8 KB and run to
       0x2FFF, across the EESM window at 0x2000 and the BLER window at 0x2400. Coefficient
       words 512 to 1,023 overwrite EESM and BLER entries.
     - high
     - The coefficient window is moved to its own aligned block at 0x4000 to 0x5FFF. The other
       windows stay in place.
     - ``test=tables`` (write and read back the last coefficient word and the first EESM and
       BLER entries)
   * - DR-13
     - The AXI read channel can carry a table read while the write channel sets ``CTRL.run``, so
       a pass starts while the read reaches the coefficient macro. ``mbist_start`` can arrive
       during a table access, and an RE can be accepted at the edge at which a BIST start is
       accepted. Each case puts two masters on a single-port macro or ingests a symbol during
       BIST.
     - medium
     - The window checks are made in the core. An access accepted there has used its macro
       before a later ``CTRL.run`` write can start a pass (section 3.4), a BIST start is refused
       while one is in progress (DR-33), and a symbol's first RE taken at a start's first check
       refuses the start, while ``fft_ready`` is low from the claim to the edge after the
       decision (section 3.5).
     - ``test=bist`` (starts by pin and by ``MBIST_CTRL.start`` in each cycle of a table read,
       starts with a first RE offered from q - 2 to q + 4). Table reads racing ``CTRL.run`` writes are not simulated, and the
       order of the macro access and a pass start rests on the argument of section 3.4.
   * - DR-14
     - NR sends the TRS in bursts of two slots every 10 to 80 ms. The first two symbols of a burst
       correlate with symbols of the previous burst. At 843 Hz over 10 ms the phase turns 8.4
       times, so the loop sees an error of up to half a turn and leaves LOCKED, the class jumps
       to 3 as the lag-1 correlation vanishes, and the first pass uses a stale older tap.
     - high
     - Each history slot keeps the slot and symbol tags of its symbol. The in-slot lag needs a
       partner of the same slot four symbols earlier, and the one-slot lag the same symbol of the
       previous slot, so no lag correlation, loop update or older tap spans a gap. A symbol
       without an in-slot lag leaves the loop unchanged, and the first update after a gap uses
       the unambiguous coarse phase alone (sections 6.4, 6.6 and 6.7).
     - ``test=edges`` (edge_k0_3 carries two bursts 10 ms apart with repeated slot numbers,
       DOPPLER after every symbol against the model and unchanged across the gap, the first pass
       of the second burst against the model), model unit checks (``make model-test``)
   * - DR-15
     - Lag 2 spans one slot, and the loop resolves half a turn per slot, +-1 kHz. A 100 MHz carrier
       at 30 kHz usually sits in n77 or n78 (3.3 to 4.2 GHz), where 350 km/h gives 1.07 to
       1.36 kHz. At 3.5 GHz the phase advance of 0.567 turn per slot aliases to -0.433 turn, and
       the time weights rotate the taps the wrong way.
     - medium
     - The coarse phase per slot comes from the two TRS symbols of a slot (+-3.5 kHz
       unambiguous), and the one-slot phase nearest to it refines it. The 64 bins are 62.5 Hz
       wide over +-2 kHz, and the reset gains settle the bin within 23 updates of a noise-free
       step (sections 6.5 and 6.6). The coarse error at -10 dB leaves 3.9 standard deviations to
       the 1 kHz that would resolve the wrong turn.
     - ``test=doppler`` (steps to +1.6 kHz and -1.6 kHz at 0 dB, DOPPLER after every symbol
       against the model, bin settled at the model's symbol, 23 and 27 symbols after the
       steps), model unit checks (``make model-test``)
   * - DR-16
     - The pilot sequence is counted from pilot 0 of the carrier, while NR counts it from common
       resource block 0. A carrier that does not start at common resource block 0 descrambles
       all pilots with the wrong bits.
     - low
     - None. The requirement fixes a full-carrier TRS, and the specification states the
       condition. A sequence offset register would lift it.
     - ``test=workload`` (pilot mapping against the model)
   * - DR-17
     - In the first pass after the history is cleared by ``rst_n`` or BIST, age 2 is invalid, so
       symbols below ``tap_split`` use the newer tap pair with weights computed for the older
       pair. Symbol 0 then interpolates where it should extrapolate.
     - low
     - Without a usable age 2 the symbols below ``tap_split`` extrapolate backward from the
       slot's own pair. The pass reads word ``p1 + p0 - l``, negates its imaginary fields and
       applies it to the taps in swapped order, which gives the pair's weights from words the
       table already holds (section 6.7). It covers the first pass after a reset or BIST and the
       first pass of every burst.
     - ``test=workload`` and ``test=resets`` (first pass after a reset), ``test=edges`` (first
       pass of the second burst, and of edge_k0_0 with the TRS on 5 and 9), model unit checks
   * - DR-18
     - ``mbist_start`` held high through ``rst_n`` meets sampling flops that reset to 0. At the
       release they see a rising edge and start a run that clears all tables right after the
       reset.
     - medium
     - The sampling flops of ``mbist_start`` reset to 1, so only a transition after the reset
       starts a run.
     - ``test=bist`` (pin held high through ``rst_n``)
   * - DR-19
     - The plan stated that a stuck phase input stops ``axi_clk``. Stuck high, the enable flop
       toggles by itself, and ``axi_clk`` runs at half rate with a phase set by the power-up
       state, possibly opposite to the AXI interconnect. In a four-state simulation it stays
       unknown.
     - low
     - The specification states the behaviour, and the integration notes require the modem's
       phase. The RTL is unchanged.
     - ``test=resets`` (phase stuck high and stuck low), four-state reset simulation
   * - DR-20
     - The strobe of a slot follows the last RE of its second TRS symbol while that symbol's last
       word is still in the pipeline. Checking the pass conditions when the strobe arrives finds
       one valid symbol after a reset and drops the first pass.
     - medium
     - Only the overrun check is made when the strobe arrives. The pass conditions are checked
       at the start decision, after the symbol in progress has ended (section 3.2).
     - ``test=workload`` (first pass of the case), ``test=resets``

   * - DR-21
     - After a slot strobe, the first RE of the next TRS symbol was accepted in the cycles before
       the pending pass started, because the ingest held ``fft_ready`` only for a running pass. The
       symbol then overwrote history that the pass was about to read.
     - high
     - The ingest holds a new symbol's first RE while a pass is running or pending
       (``pass_busy``).
     - ``test=workload`` (found there), ``test=resets``, ``test=edges``, ``test=doppler``
   * - DR-22
     - ``fft_ready``, ``sinr_valid`` and ``rlm_valid`` stayed high in the cycle between the
       asynchronous assertion of ``rst_n`` and the first clock edge of the reset, so a transfer
       could be taken by logic in reset.
     - medium
     - Each is gated by a copy of the core synchronizer's last stage on ``clk``, placed beside
       the outputs, so the gate is a flop of the output's own clock.
     - ``test=rst_min`` (found there), placed port timing in ``runs/timing_closure.rst``
   * - DR-23
     - A table access granted at the last ``axi_clk`` edge of a core reset was never answered,
       because the core side arms only after it has seen the request line low.
     - medium
     - A request raised while the core is in reset is refused with SLVERR at the next edge, and a
       refused lower coefficient half leaves the staged half unchanged.
     - ``test=rst_min`` with ``+access_in_reset`` (found by a mutant of the handshake)

   * - DR-24
     - The AXI ready and valid outputs are forced low by the synchronized ``axi_rst_n``, which is a
       flop on ``clk``. Its release can come at the ``clk`` edge in the middle of an ``axi_clk``
       period, and the path from that edge to the ``axi_`` ports misses their 1,035 ps budget by
       about 570 ps in placed timing.
     - medium
     - The AXI synchronizer has a port-gate copy of its last stage, clocked by ``axi_clk`` and
       cleared asynchronously by ``axi_rst_n``. The outputs still fall as soon as the pin falls.
       The gate changes only at ``axi_clk`` edges and agrees with the slave's synchronized reset at
       each of them, so no transfer is taken in reset. The readies rise at most one ``axi_clk``
       period later than before.
     - ``test=rst_min``, ``test=resets``, placed port timing in ``runs/timing_closure.rst``
   * - DR-25
     - The second stage of the core reset synchronizer drove about 6,000 flops through up to 16
       buffers (about 1,050 ps), and 172 endpoints in every unit missed setup by up to 279 ps.
     - high
     - The synchronizer has a third stage with one copy for each unit, all following the single
       second stage. The first stage still feeds exactly one flop. Each reset releases one
       ``clk`` edge later than with two stages.
     - ``test=rst_min``, ``test=resets``, placed timing in ``runs/timing_closure.rst``
   * - DR-26
     - A table request in flight while ``axi_clk`` is stopped (``clk_div_phase`` held) when
       ``rst_n`` pulses is never aborted, and the core side waits for the request to drop, so the
       AXI port can hang. Found by reading the slave. In simulation, with the phase held through
       the reset, reads whose ``axi_clk`` stopped 2 to 11 cycles after their start got no
       response.
     - low
     - Ruled out. ``clk_div_phase`` must alternate at every edge of a reset (section 9.1), so
       ``axi_clk`` has an edge while the core is in reset and the AXI side aborts the request
       with SLVERR. The RTL is unchanged.
     - every run (phase alternating and an ``axi_clk`` edge in each reset), ``test=resets``
       (table reads with ``axi_clk`` stopped 0 to 11 cycles after their start, then the phase
       back and a minimum core reset; each read answered)
   * - DR-27
     - ``rst_n`` is asserted after RE 2,000 of a TRS symbol and the FFT goes on sending the rest
       of that symbol without ``fft_first``. If the rest completed the symbol, its valid flag,
       noise power and Doppler update would come from a partial symbol.
     - medium
     - None needed. The reset ends the partial symbol, and REs before the next ``fft_first``
       are ignored (section 3.1).
     - ``test=resets`` (STATUS, DOPPLER and NOISE at their reset values after the rest, a
       strobe dropped without overrun, then the symbol again and every later symbol and pass
       against the model)
   * - DR-28
     - BIST runs between two passes with ``CTRL.run`` set, and software writes
       ``CTRL.tables_ready`` during the run. The write cleared ``STATUS.tables_lost``, so the next
       strobe started a pass on the tables that March C- had left at zero, with ``sinr_valid`` and
       ``rlm_valid``. ``rst_n`` during a run and right after it must leave no result behind.
     - medium
     - ``CTRL.tables_ready`` is ignored while BIST runs, as the interface specifies. The RTL was
       changed after ``test=bist`` failed on it. ``rst_n`` clears the results as specified.
     - ``test=bist`` (no output with the tables lost, then the tables rewritten and the pass
       against the model; ``rst_n`` 1,200 cycles into a run and in the cycle after
       ``mbist_done``), ``test=rst_min``
   * - DR-29
     - The testbench places its AXI transfers on the ``clk`` edges that its own copy of the
       divider marks as ``axi_clk`` edges. A block whose divider took another phase, or ignored
       its own value, could pass checks made on the wrong edges.
     - low
     - None needed. Section 8 gives the edge rule (sampled phase AND NOT the divider flop), and
       the testbench now checks it at the ports.
     - every run (AXI outputs change only at the ``axi_clk`` edges of the rule, or fall when
       ``axi_rst_n`` is asserted), ``test=resets`` (phase stuck high and low)
   * - DR-30
     - A slot strobe arrives during the ingest of a symbol, a second one while that pass is
       pending, one during a pass and one in the cycle of ``rlm_valid``. A pass started at the
       strobe would read a symbol still being written.
     - medium
     - None needed. The overrun check is made at the strobe and the start conditions at the end
       of the symbol (section 3.2, *Ancud-CE Interface* section 3.3).
     - ``test=tables`` (strobes after REs 999 and 1,999 of a symbol, one overrun, the pass at the
       symbol end against the model; strobes with ``rlm_valid``, dropped with ``CTRL.run`` clear
       and starting a repeat of the pass with it set), ``test=bist`` (strobe during a pass)
   * - DR-31
     - ``fft_ready`` returns to the FFT's registers, and without an output budget its path from
       the ingest's ready flop would be timed only against the full cycle.
     - medium
     - The limits hold ``fft_ready`` to 376 ps in ``func`` and ``mbist``. The port constraints,
       read by the SDC of both modes, set its output delay to 376 ps.
     - sign-off timing in ``func`` and ``mbist`` (not run for this change)
   * - DR-32
     - A strobe during the ingest of a symbol makes a pass pending, and ``STATUS.pass_busy`` reads
       1 at once. The specification defines ``pass_busy`` from the cycle after the start
       decision, while DR-21 uses it for a pass running or pending. Table accesses are refused
       while a pass is pending, where section 3.4 lets a pending pass wait for them.
     - low
     - The specification follows the RTL. ``pass_busy`` means a pass pending or running, which is
       how the ingest (DR-21) and the table windows use it, and nothing reads the other meaning.
       A table access is refused while a pass is pending. A pending pass needs no wait for an
       access in progress, because an access accepted with ``CTRL.run`` clear has used its macro
       a cycle before a later run write can reach the start decision (sections 3.2 and 3.4).
       The RTL is unchanged.
     - ``test=tables`` (STATUS judged in full while a pass is pending with ``CTRL.run`` set and
       clear, an EESM read and write refused while it is pending and served after the start
       decision drops it). A copy with ``pass_busy`` from the running pass alone fails it.
   * - DR-33
     - A BIST start must be refused while a table access is in progress in the core (section
       3.5). The BIST controller saw only the pass and ingest state, so a start in the cycles of
       a table read was accepted and the collars could switch under it. Found by reading the RTL.
       The new check of ``test=bist`` then failed. Pin starts 1 to 4 cycles and register starts
       2 to 6 cycles before the answer of an EESM read ran while the read was served.
     - medium
     - The window access reports an accepted access from its check in the core until its request
       drops, and the BIST controller adds it to the idle condition of a start. A start decided
       in the cycle of the access check is refused by the controller's second check.
     - ``test=bist`` (starts by pin in each cycle and by ``MBIST_CTRL.start`` in each ``axi_clk``
       period of an EESM read, from starts that win and refuse the read to one after its
       answer)
   * - DR-34
     - With TRS bursts of one slot every loop update takes the coarse phase alone. At 1.6 kHz and
       12 dB its error has a mean of -93 Hz and a standard deviation of 142 Hz, and nothing in the
       specification budgeted it. Counted as ordinary updates, they rarely satisfy the lock rule
       at -10 dB and drive the lock state at random, and the bias leaves ``theta`` about 1.5 bins
       low.
     - high
     - A coarse-only update leaves ``lock_cnt`` unchanged and unlocks only beyond twice the
       unlock threshold. Its accuracy with bursts of one slot is stated (``theta`` rms 123 to
       215 Hz, taps 10.8 to 15.6 dB below the channel, section 6.6). The bias comes from the
       diffuse channel and is taken as a loss of these bursts, because no fixed scale of the
       estimator removes it across shifts.
     - model budget (``model/doppler_budget.py``, bursts of one slot at +-1.6 kHz, 12 and
       -10 dB), ``test=edges`` (coarse-only update of the second burst against the model), model
       unit checks
   * - DR-35
     - The loop updated on any in-slot lag. A blank TRS pair (R1 = (0, 0), P1 = 0) gave the
       CORDIC angle 18,182, a coarse phase of +1,942 Hz, and moved a locked loop from bin 32 to
       bin 41 and on to bin 63. Without a signal ``phi`` spreads over +-3.5 kHz.
     - medium
     - An update is skipped, with the whole loop state and class held, when
       ``mag1 x 256 <= t_gate x P1`` (``CLASS_THRESH.t_gate``, reset 8, rho 0.038). The rule
       covers P1 = 0 and R1 = (0, 0), the CORDIC result for (0, 0) is stated, and an empty R2
       leaves the phase coarse. The estimator table runs to -15 dB and no signal (sections 6.5
       and 6.6).
     - ``test=doppler`` (blank pair, blank second symbol and a good pair under ``t_gate`` = 255
       leave DOPPLER unchanged, the good pair moves it at the reset gate; an RTL copy without the
       gate fails), model unit checks
   * - DR-36
     - The mirror word ``p1 + p0 - l`` is not defined for every TRS layout. With the TRS on 5
       and 9 symbol 0 reads word 14, which no rule defined. With 6 and 10 the words 16 and
       beyond do not exist, word 0 of the older pair is read instead, and at 1.6 kHz the first
       pass's error power is 2.2 times the channel.
     - medium
     - Words 14 and 15 hold the newer pair's weights beyond the slot. The TRS must lie on l and
       l + 4 with l at most 5, and a pass whose pair starts later is dropped at its start
       decision without an overrun (sections 1.3, 3.2 and 6.7).
     - ``test=edges`` (edge_k0_0 on symbols 5 and 9, first pass reads word 14, against the
       model), ``test=doppler`` (pair on 6 and 10 starts no pass; an RTL copy without the check
       fails), model unit checks
   * - DR-37
     - After ``rst_n`` at +1,621 Hz the loop started from 0 Hz. The first pass used a bin 608 Hz
       off, the next updates overshot by 24%, and those passes raised ``rlm_valid`` with a
       channel error 2 to 6 dB below the channel.
     - medium
     - The first update after ``rst_n`` that passes the gate loads ``theta = phi`` and
       ``omega = 0`` (section 6.6). BIST and burst gaps keep the loop state.
     - ``test=workload``, ``test=resets`` (DOPPLER after the first update against the model),
       model unit checks
   * - DR-38
     - The specification had the loop update in the cycle of the symbol's last write, which two
       sequential CORDIC runs cannot meet, and did not say which bin a pass pending at that
       symbol end latches. A bench written from it could not know the expected bin.
     - medium
     - The symbol ends when its loop update is done. The next first RE waits for it, at most
       160 cycles after the last RE, and a pending pass starts after it and latches its bin
       (sections 3.1, 3.2 and 6.6).
     - ``test=doppler`` (157 cycles measured against 160), ``test=workload`` (every pass after
       its strobe against the model)
   * - DR-39
     - The correlation terms were floored, which adds -0.5 to each component of every term. At
       estimates of 45 LSB this turns R1 by 3.9 degrees, a coarse error of -75 Hz.
     - low
     - Every term and the power sum are rounded to nearest (section 6.4).
     - all runs against the model (DOPPLER after every symbol), model unit checks
   * - DR-40
     - Only ``rst_n`` and BIST clear the history. After a handover, a stored symbol of the old
       cell can carry the previous slot number and the same symbol tag as the new cell's first
       slot, and the one-slot lag and the older tap then mix two cells.
     - low
     - No RTL change. The integration notes require ``rst_n`` at a cell change or a change of
       the TRS layout. The reset keeps the tables and clears the history and the loop, and the
       first update after it loads the new cell's shift (DR-37).
     - none in the bench, a rule for the modem
   * - DR-41
     - The specification gave an outdated cell count and left the planned unit sizes unexplained
       against the measured count.
     - low
     - The cell count is that of the RTL freeze at ``9889b56`` (92,789), and the specification
       gives the planned and synthesized cells of each unit (section 11.9). The range change adds no correlator product or CORDIC
       conversion, which the RTL had before. The gap from a pass end to the next TRS symbol is
       235 us in every document.
     - document review
   * - DR-42
     - In scan mode ``test_mode`` holds the test enable of every register clock gate at 1, in
       capture too. A correlator sums gate whose enable is stuck at 1 makes the sums add the held
       product in every cycle, yet good and faulty circuits capture the same values, so no scan
       pattern can see a fault in an enable or in its cone.
     - medium
     - No change. The plan and this release tie the test enable to ``test_mode``, and the block
       has no capture patterns of its own. An enable fault changes the outputs, which the bench
       compares against the model in every run. Driving the test enable from ``scan_en`` would
       cover the cones in capture and is left for a later release.
     - all bench runs against the model; none in scan
   * - DR-43
     - The gates remove only the clock charge of idle gated flops, and no figure showed that they
       reach the 90.0 mW aim. The five coefficient and BLER macros are read about once a symbol
       but clock in every cycle, 2.86 mW each.
     - medium
     - The saving is measured on the workload with and without the gates (run records, power).
       The macro clocks stay ungated, since the specification takes each macro's full power for
       the static IR drop and this release keeps the macro power as it is.
     - power on the workload, run records
   * - DR-44
     - The time and frequency interpolators were left ungated because they load in nearly every
       cycle of a pass. Their weight digit copies change once a symbol, and between passes the
       whole units clock with nothing to load.
     - low
     - The weight digit copies of each lane (112 flops) take a gate that opens one edge after
       ``coef_load``. The interpolation stages stay on the ungated clock: a pass takes 89% of the
       workload's cycles, so a pass enable would gate about a tenth of them.
     - all bench runs against the model
   * - DR-45
     - Section 8.1 listed the reset synchronizers among the ungated flops but not the samplers of
       ``mbist_start`` and ``fft_strobe`` or the FFT data register. A sampler behind a gate that
       is closed while the block idles would miss a pin edge. The FFT ingest context follows
       ``fft_ready`` and is open whenever the block waits, which its 11% duty hid.
     - low
     - The samplers and the FFT data register are on the ungated clock, and section 8.1 lists
       them and says when the ingest gates are open.
     - ``test=bist`` (start by pin), all runs (ingest)

2 Runs
======

The runs named above are listed below with what they check.

.. list-table:: Covering runs
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Check
   * - ``test=workload``
     - five slots back to back against the model, ``FIGURE slot_cycles`` at most 91,728
   * - every run
     - AXI outputs change only at ``axi_clk`` edges, ``clk_div_phase`` alternates and
       ``axi_clk`` has an edge in every reset
   * - ``test=resets``
     - ``rst_n`` in mid-traffic and after RE 2,000 of a symbol whose rest follows without
       ``fft_first``, then the passes that follow against the model; ``axi_rst_n`` during a later
       pass, which finishes, and the configuration replayed; ``clk_div_phase`` stuck high and
       stuck low during the last pass; table reads over a stopped ``axi_clk`` and a core reset
   * - ``test=rst_min``
     - each reset at its minimum length, alone and together, from random start states and in each
       cycle of a table handshake, with an access in the first cycle after the release
   * - ``test=tables``
     - each window refused while a pass can use it, and written and read back when idle;
       strobes during ingest, during a pass and with ``rlm_valid``; a pending pass in STATUS
       and in the windows with ``CTRL.run`` clear
   * - ``test=bist``
     - starts refused while busy, a run with its results, the loss status afterwards; ``rst_n``
       during and right after a run; starts by pin and register across a table read; strobes
       beside a start and during a run; starts by pin and register beside a symbol's first RE;
       a run between passes with ``CTRL.run`` set and no output until the tables are back
   * - ``test=bist_fault``
     - a stuck bit in one history macro, reported over AXI with its macro index and address
   * - ``test=edges``
     - noise alone at the FFT port, which must give ``rlm_out_of_sync``; k0 = 0 with the TRS on
       symbols 5 and 9, and k0 = 3 as two TRS bursts 10 ms apart, against the model
   * - ``test=doppler``
     - Doppler steps to +1.6 kHz and -1.6 kHz, DOPPLER register after each symbol, bin settling,
       loop update time, directed symbols at the quality gate and a TRS pair on 6 and 10
   * - model budget
     - ``model/doppler_budget.py``: estimator errors down to no signal, loop settling, bursts of
       one slot
   * - BIST fault simulation (``tests/bist``)
     - March C- on all 22 macros, a stuck bit reported with its macro and address
   * - scan shift simulation
     - a pattern shifted through each of the 12 chains
   * - four-state reset simulation
     - no control output unknown after each reset, alone and together
   * - first full pass
     - timing in all three modes, power, IR drop, clock insertion, skew and Vt share
