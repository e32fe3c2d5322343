========================
Ancud-CE Specification
========================

1 Design
========

Ancud-CE is the channel estimator and radio link monitor of one component carrier of an LTE/NR
handset modem. It takes the TRS symbols of a 100 MHz carrier at 30 kHz subcarrier spacing from the
FFT for four receive antennas and keeps least-squares (LS) pilot estimates of the last four TRS
symbols. From them it tracks the Doppler shift and spread of a high-speed-train channel,
interpolates the channel to every resource element (RE) of a slot, and sends a per-RE SINR to link
adaptation. Once per slot it also reports a hypothetical BLER with in-sync and out-of-sync
indications. The modem contains two instances, one per component carrier.

The block is one flat ASAP7 level named ``ancud_ce`` with 22 SRAM macros and about 93,000
standard cells after synthesis at two lanes (92,789 at RTL freeze, section 11.9, against the
requirement's figure of about 50,000), clocked at 941 ps (1.0625 GHz). It contains a March C-
memory BIST and 12 scan chains and is configured through 32-bit AXI4-Lite registers. The ports and registers are specified in
*Ancud-CE Interface*.

1.1 Operation
-------------

The block alternates between two activities, which do not overlap.

1. Ingest. The FFT delivers a TRS symbol as 3,276 REs, one RE of all four antennas per cycle. The
   block descrambles each pilot, subtracts the leakage of its two neighbours, forms the LS estimate
   and writes five estimates per word into the pilot history. While the second TRS symbol of a
   slot streams in, the Doppler correlators read the first TRS symbol of the slot and the second
   TRS symbol of the previous slot from the history. At the end of that symbol the Doppler
   estimator and loop update the Doppler bin and class.
2. Pass. A slot strobe starts a pass over the slot. The pass interpolates the stored estimates in
   time and frequency, forms the SINR of all 45,864 REs in order, averages them through the EESM
   table and looks up the BLER, then raises the radio link monitor (RLM) indications.

1.2 Lanes and rate
------------------

The parameter ``LANES`` sets the size of the pass datapath. Two lanes are built, and 4 is accepted.
Three lanes give the same rate as two for four antennas and are not used. Each lane serves
``APL = 4 / LANES`` antennas, one per cycle in ascending order (at ``LANES = 2``, lane 0 serves
antennas 0 and 1, lane 1 serves antennas 2 and 3). A pass therefore produces one RE every ``APL``
cycles without gaps.

The rate figures at 941 ps are listed below.

=======  ==============  ===================  ====================
LANES    Cycles per RE   Cycles per slot      Time per slot
=======  ==============  ===================  ====================
2        2               91,728               86.3 us
4        1               45,864               43.2 us
=======  ==============  ===================  ====================

The report deadline is a quarter slot (125 us), which leaves 38.7 us at two lanes. With the TRS on
symbols l and l + 4 of a slot, a pass starts after symbol l + 4 ends, at (l + 5) x 35.7 us into the
slot, and the next TRS symbol starts 500 us + l x 35.7 us into the slot. The gap between the end of
a pass and the next TRS symbol is therefore 500 - 5 x 35.7 - 86.3 = 235 us for any l. A TRS
symbol meets a running pass only in faster-than-real-time stimulus.

1.3 Operating conditions
------------------------

The block assumes the following carrier and TRS layout.

* The TRS covers the whole carrier of 273 resource blocks, with 819 pilots at subcarriers
  k = k0 + 4m (m = 0 to 818, k0 = 0 to 3).
* The pilot sequence counts from pilot 0 of the carrier, which matches NR when the carrier starts
  at common resource block 0 (DR-16 in *Ancud-CE Design Review*).
* Each slot with TRS carries two TRS symbols, on symbols l and l + 4 with l from 0 to 5 (NR's
  pairs 4 and 8 and 5 and 9 among them). A pair on 6 and 10 starts no pass (section 3.2), because
  its backward extrapolation would need coefficient words beyond 15 (section 6.7). The TRS comes
  in bursts of one or more consecutive slots, and each burst of a periodic TRS starts at the same slot of its
  period of 10, 20, 40 or 80 ms. The slot and symbol tags of each stored symbol keep every lag
  correlation, loop update and interpolation tap inside a burst (section 6.4, DR-14).
* The Doppler shift lies within +-2 kHz, which holds 350 km/h on every band that carries a
  100 MHz carrier at 30 kHz (n41, n77, n78 and n79, up to 5.0 GHz and 1,621 Hz). The estimator
  resolves +-3.5 kHz, and shifts beyond +-2 kHz take the outer bins (section 6.6, DR-15).

2 Units
=======

The block contains the units below, listed in data-flow order. Their planned and synthesized sizes
are given in section 11.9.

==========================  ==============================================================
Unit                        Function
==========================  ==============================================================
FFT ingest                  ``fft_`` port, symbol and slot tags, pilot and neighbour
                            capture
Descrambler                 NR Gold sequence per TRS symbol, QPSK pilot removal
ICI canceller and LS        first-order leakage from two neighbours, LS estimate, word
                            assembly, noise power
Pilot history               16 macros, collars, write port, 4:1 symbol and 5:1 word select
Doppler correlators         lagged pilot correlations in the history channels
Doppler estimator           CORDIC angles and magnitude, coarse and one-slot phase
Doppler loop                second-order loop, 64-bin select, lock state, Doppler class
Pass control                pass sequencing, history valid flags, latched pass parameters
Coefficient table           4 macros, weight prefetch for the next symbol
Time interpolator           two-tap complex weights, one per lane
Frequency interpolator      linear weights 0, 1/4, 1/2, 3/4 between pilots, one per lane
SINR                        channel power, antenna combine, ICI term, SINR in dB
EESM and RLM                EESM table, slot average, BLER table, thresholds, indications
Memory BIST                 March C- controller, per-macro compare, results
AXI4-Lite                   slave, registers, shadows, table windows
Clocks and resets           divider clock gate, reset synchronizers
==========================  ==============================================================

The 22 macros are the kit's ASAP7 fake SRAMs. Each is single-port with a read latency of one
cycle, has all pins on one vertical edge and comes with a typical timing view only.

=====================  ===================  =====  ==================================================
Use                    Macro                Count  Content
=====================  ===================  =====  ==================================================
Pilot history          ``fakeram_256x128``  16     one per antenna and history slot, 164 words of
                                                   five LS estimates
Time weights           ``fakeram_256x64``   4      1,024 coefficient words as four banks of 256
EESM and BLER tables   ``fakeram7_256x32``  2      four Doppler classes of 64 entries each
=====================  ===================  =====  ==================================================

Each macro sits behind a wrapper with its BIST collar. The macro clocks are never gated.

3 Sequencing
============

3.1 Ingest
----------

A symbol is the 3,276 accepted REs that start with an RE carrying ``fft_first``. The tags
``fft_symbol`` and ``fft_slot`` are taken with that first RE. ``fft_ready`` is high when the core is
out of reset, BIST neither runs nor claims a start (section 3.5), no symbol end is in progress,
and either a symbol is in progress or no pass is running or pending. The first RE of a new symbol
therefore waits while a pass runs and while the previous symbol ends. A BIST start is never
claimed while a symbol is in progress, so the REs of a symbol in progress are not held.

The history has four slots per antenna. ``hist_ptr`` points to the newest complete symbol and
resets to 3. At the first RE of a symbol, the target slot ``s = (hist_ptr + 1) mod 4`` is chosen,
its valid flag is cleared, its tags take ``fft_slot`` and ``fft_symbol``, and the lags of the
symbol are checked (section 6.4). The ingest parameters (``n_id``, ``k0``, ``ICI_COEF``) are
copied, and the class that selects the ICI coefficient is taken from the loop. When the last word
of the symbol has been written, ``valid[s]`` is set, ``hist_ptr`` becomes ``s``, and the noise
power and correlation sums are final. The estimator and loop then run (sections 6.5 and 6.6),
and the symbol ends in the cycle in which the loop has finished, with ``DOPPLER`` holding its
result. The first RE of the next symbol can be accepted at most 160 cycles after the last RE of
the symbol. The estimator and loop are sequential, and this bound holds for a symbol with both
lags, which takes longest. ``STATUS.ingest_busy`` stays high until the end of the symbol.

An RE with ``fft_first`` inside a symbol restarts the symbol into the same slot, and the partial
symbol is discarded with its valid flag clear. REs that arrive after a complete symbol and before
the next ``fft_first`` are accepted and ignored. A partial symbol ends only by completion, by a new
``fft_first`` or by ``rst_n``. Until then it holds off passes and BIST starts.

3.2 Pass
--------

``fft_strobe`` is sampled in every cycle. A strobe that finds a pass running or pending sets
``STATUS.pass_overrun`` and is dropped. A strobe during a BIST run is dropped without an overrun
(section 3.5). Any other strobe makes the pass pending. A strobe in the cycle in which a pass
starts counts as one during the pass. A strobe in the cycle of ``rlm_valid`` finds no pass and
becomes pending.

A pending pass waits for the end of a symbol in progress, and it cannot meet a table access
(section 3.4). The start conditions are then checked once.

* ``CTRL.run`` is set.
* ``STATUS.tables_lost`` is clear.
* No BIST run is in progress.
* The two newest history slots (ages 0 and 1) hold the TRS pair of one slot, that is, age 0 passes
  the in-slot check of section 6.4 against age 1.
* The symbol tag of age 1 is at most 5.

If they hold, the pass starts. Otherwise the pending pass is dropped without an overrun. A strobe
after the second TRS symbol of a slot therefore starts its pass after that symbol's loop update,
and the pass latches the bin and class of that update.

At its start the pass latches ``hist_ptr``, the four valid flags, whether age 2 is usable as the
older tap (section 6.7), the symbol tags of ages 0 and 1, the Doppler bin and class, the noise
power and the pass parameters. History age 0 is slot ``hist_ptr``, age 1 is ``hist_ptr - 1``
and age 2 is ``hist_ptr - 2`` (mod 4). The pass outputs the REs in order l = 0 to 13 and
k = 0 to 3,275, one every ``APL`` cycles. After the last RE it scans the EESM table for the
effective index (64 reads), reads the BLER entry and compares it with the thresholds. In the cycle
in which ``rlm_valid`` is high, the held ``rlm_`` outputs and the RLM register carry the new result
and ``STATUS.pass_busy`` is low. ``pass_busy`` is high while a pass is pending or running, from
the cycle after the strobe that makes it pending to the cycle before ``rlm_valid``. A pending pass
that is dropped clears it in the cycle after the start decision.

The pass timing that verification checks is given below.

===============================================================  ===============
Interval                                                         Limit
===============================================================  ===============
Pass start to first ``sinr_valid``                               at most 32 cycles
First to last ``sinr_valid`` of a pass, both counted             2 x 45,864 - 1 = 91,727 cycles
                                                                 at ``LANES = 2``
Gap between consecutive ``sinr_valid`` of a pass                 ``APL`` cycles
Last ``sinr_valid`` to ``rlm_valid``                             at most 100 cycles
===============================================================  ===============

3.3 Shadow registers
--------------------

Configuration that the datapath uses is copied into the core domain at the points below. An AXI
write or an AXI reset therefore does not change a symbol or a pass in progress. The copies reset
with ``rst_n`` to the register reset values. Each copy is taken in the cycle in which it is first
used.

=============  =========================================================  ============================
Group          Registers                                                  Copied at
=============  =========================================================  ============================
Ingest         ``SCRAMBLE.n_id``, ``LAYOUT.k0``, ``ICI_COEF``             first RE of each symbol
Loop           ``LOOP_GAIN``, ``LOCK``, ``LOCK_COUNT``, ``CLASS_THRESH``  each loop and class update
Pass           ``LAYOUT.k0``, ``LAYOUT.tap_split``, ``ICI_RATIO01/23``,   pass start
               ``EESM_OFFSET``, ``QIN01/23``, ``QOUT01/23``
=============  =========================================================  ============================

A configuration write that lands in the cycle of a copy gives the copy either the old or the new
value of each register that it writes, always whole.

Note that ``k0`` is copied twice. A pass reads the pilots of the stored symbols at its own copy
of ``k0``. ``LAYOUT.k0`` must therefore change only while ``CTRL.run`` is clear, and two symbols
must be ingested with the new value before the next pass.

3.4 Table windows
-----------------

The coefficient, EESM and BLER tables cannot be shadowed, and software writes them between passes
through AXI windows. A table access (read or write) is refused with SLVERR, without a macro access,
while any of these holds.

* ``CTRL.run`` is set.
* A pass is running or pending (``STATUS.pass_busy``).
* BIST is running or its start is being decided.
* The core is in reset.

Software clears ``CTRL.run`` and waits for ``pass_busy`` to fall before it accesses a table. The
last pass always finishes on the old tables, and a table write cannot meet a pass. This also
holds when ``axi_rst_n`` clears ``CTRL.run`` in the middle of a pass, because ``pass_busy`` stays
high until that pass ends.

The checks are made in the core when the access arrives there, and not by the AXI slave, because the
AXI read channel runs beside the write channel that may set ``CTRL.run``. A BIST start and a table
access are ordered by the ``clk`` edge that samples the ``mbist_start`` transition, counted from the
``axi_clk`` edge of the access's last request handshake. A start sampled no later than one cycle
after that edge wins, and the access is refused. A start sampled 2 to 6 cycles after it is refused,
and a later one runs after the access has been answered. A write of ``MBIST_CTRL.start`` counts as a
transition sampled at the first ``axi_clk`` edge after its own last request handshake. A strobe
during the access can still start a pass if ``CTRL.run`` is set after the check. The access reads or
writes its macro at the ``clk`` edge after the check, and ``CTRL.run`` changes only at ``axi_clk``
edges, which are at least two ``clk`` cycles apart. The earliest start decision that can see a new
value of the run bit therefore comes one cycle after that macro access. A refused access changes
nothing, including the coefficient staging register.

A coefficient word is 64 bits. A write to its lower half is held in a staging register and
answered OKAY. A write to its upper half writes the upper half together with the staged lower half
to the macro. The staging register resets with ``axi_rst_n`` to zero and keeps its value after a
word write. Reads of either half read the macro word.

3.5 Memory BIST
---------------

A BIST run is started by a rising edge of ``mbist_start`` or by ``MBIST_CTRL.start``. It is accepted
only while the datapath is idle, which means no pass running or pending, no symbol in ingest and no
table access in progress. A refused start sets ``MBIST_STATUS.refused``. An accepted run clears the
history valid flags, returns ``hist_ptr`` to 3 and sets ``STATUS.tables_lost``, and while it runs ``fft_ready``,
``sinr_valid`` and ``rlm_valid`` are low. The algorithm, results and run time are given in
*Ancud-CE Memory Test*.

The two sampling flops of ``mbist_start`` reset to 1. A pin held high through ``rst_n`` therefore
starts no run, and only a transition from 0 to 1 after the reset does. A write of
``CTRL.tables_ready`` during a run has no effect.

A start is decided in two steps. With q the first ``clk`` edge that samples ``mbist_start`` high,
the controller claims the start at edge q + 1 if the datapath is idle, and a first RE transferred
at that edge counts as a symbol in ingest. From the claim on, ``fft_ready`` is low and no table
access can start. At edge q + 2 the start is accepted, or refused if a pass became pending or a
table access began at q + 1. A start by ``MBIST_CTRL.start`` is claimed at the third ``clk``
edge after the last request handshake of the write and follows the same steps.

A start and a symbol's first RE therefore never enter one decision. A first RE transferred at or
before the claim edge refuses the start, and ``fft_ready`` stays high to the last RE of the symbol.
A later first RE waits for ``fft_ready``. It is low at edges q + 2 and q + 3, high again at
q + 4 after a refusal, and after an accepted start high at the edge after the first one that
samples ``mbist_done`` high (*Ancud-CE Interface* section 1.2). A strobe that arrives
during the claim makes its pass pending, and if the start is accepted, the check at the next edge
drops that pass. Strobes sampled after that, up to the edge at which ``mbist_done`` rises, are
strobes during the run (section 3.2).

4 Pipeline
==========

The read of the pilot history takes one cycle. It covers the macro access, the wire, the 4:1
symbol select and the 5:1 word select into the interpolation register. The stages from that read
to the ``sinr_`` port are listed below.

==========================================================  ======
Stage                                                       Cycles
==========================================================  ======
History read into the interpolation register                1
Time interpolation (weighted rows, then the sum)            2
Frequency interpolation                                     1
SINR input register beside the SINR logic                   1
Channel power per antenna (square rows, then the sum)       2
Antenna combine less estimate noise, ICI rows, disturbance  3
Normalization, then both logarithms in 1/16 dB              2
Difference and output register                              1
Total                                                       13
==========================================================  ======

The latency is counted from the clock edge at which the macros sample the read address of an RE
to the edge that sets ``sinr_valid`` for it. It is 13 cycles for the last antenna that a lane
reads for the RE. At ``LANES = 2`` the lane reads its first antenna one cycle earlier, which gives
14 cycles. The limit is 16 cycles for each read of the RE, and an assertion in the RTL checks it.

The Doppler bin reaches the coefficient address through a register, and the word for symbol
l + 1 is prefetched during symbol l. The bin update, the coefficient read and the interpolation
therefore do not share a cycle, and the pass has no bubble at symbol boundaries. The multipliers
are pipelined for 941 ps. The estimate noise U of a symbol is formed beside the pipeline in five
register stages after its word is loaded, and applies from the symbol's first RE at the antenna
combine. At ``LANES = 4`` it is ready in the cycle of the previous symbol's last RE, with no cycle
to spare.

5 Word formats
==============

The fixed-point formats are listed below. Qm.n is signed with n fraction bits, UQ0.n unsigned.
Estimate units are LSBs of the FFT output.

=================================  ======  =============  ===================================================
Quantity                           Bits    Format         Layout and meaning
=================================  ======  =============  ===================================================
``fft_data`` per antenna           24      2 x Q11.0      antenna a at [24a+23:24a], I at [24a+23:24a+12],
                                                          Q at [24a+11:24a]
LS estimate h                      24      2 x Q11.0      ``{hr, hi}``, hr in bits 23:12, estimate units
History word                       128     5 fields       pilot 5w + f in bits [24f+23:24f] of word w,
                                                          bits 127:120 zero
History word 163                   128     5 fields       pilots 815 to 818 in fields 0 to 3, a copy of
                                                          pilot 818 in field 4
Coefficient word                   64      4 x Q1.14      w_old re [63:48], w_old im [47:32],
                                                          w_new re [31:16], w_new im [15:0], 1.0 = 16384
Time-interpolated pilot t          32      2 x Q15.0      saturated to 16 bits per component
Channel power S                    34      unsigned       sum over antennas of gr^2 + gi^2
Noise power NP                     32      unsigned       section 6.3
Correlation sum R1, R2             2 x 32  signed         2^-8 estimate units squared
Correlation power P1               32      unsigned       2^-8 estimate units squared
CORDIC angle                       16      unsigned       one turn = 65,536
CORDIC magnitude                   34      signed         gain 1.6468
``alpha``                          16      signed         in-slot phase, one turn per 4 symbols = 65,536
``phi``                            17      signed         phase per slot, one turn = 16,384 (0.122 Hz)
Loop error e                       18      signed         units of ``phi``
``theta``                          16      signed         units of ``phi``, +-4 kHz
``omega``                          16      signed         units of ``phi`` per loop update
History tags                       9       2 fields       slot tag (5 bits) and symbol tag (4 bits)
``ICI_COEF`` field                 8       Q0.7           leakage coefficient, -1 to +127/128
``ICI_RATIO`` field                16      UQ0.16         ICI power relative to signal power
EESM entry                         32      unsigned       map value, decreasing with the index
BLER entry                         32      UQ0.16         BLER in bits 15:0, bits 31:16 stored and unused
``sinr_db``                        12      signed         1/16 dB, -128 to +127.9375 dB
``EESM_OFFSET``                    12      signed         1/16 dB, SINR of table index 0
``rlm_bler``, ``QIN``, ``QOUT``    16      UQ0.16         BLER, 0x199A = 0.1
EESM accumulator                   48      unsigned       sum of 45,864 entries
=================================  ======  =============  ===================================================

None of the sums can overflow. A correlation product is at most 32,768 after the shift, and
3,276 of them stay below 2^27. P1 stays below 2^28, and 45,864 EESM entries stay below 2^48.

6 Algorithm
===========

The model in ``model/`` implements this section bit for bit. The operator ``>>>`` is an
arithmetic shift (floor), ``>>`` a logical shift of an unsigned value, and ``sat16`` and
``sat12`` clamp to the signed range of that width.

6.1 Gold sequence
-----------------

The pilots are scrambled with the NR length-31 Gold sequence, with Nc = 1600. ::

    x1(0) = 1, x1(1..30) = 0,            x1(n+31) = x1(n+3) + x1(n)                  mod 2
    x2(i) = bit i of c_init (i = 0..30), x2(n+31) = x2(n+3) + x2(n+2) + x2(n+1) + x2(n) mod 2
    c(n)  = x1(n + 1600) + x2(n + 1600)                                               mod 2
    c_init = (2^10 x (14 n_s + l + 1) x (2 n_id + 1) + n_id) mod 2^31

Here ``n_s = fft_slot``, ``l = fft_symbol`` and ``n_id = SCRAMBLE.n_id``. Pilot m takes
``b0 = c(2m)`` and ``b1 = c(2m + 1)``, with signs ``sr = 1 - 2 b0`` and ``si = 1 - 2 b1``. Because
``c_init`` is known only at the first RE, the descrambler forms the x2 state after 1,600 steps from
``c_init`` with a fixed linear map in GF(2) (the x1 state after 1,600 steps is a constant), and
pilot 0 is descrambled without a wait.

6.2 ICI cancellation and LS estimate
------------------------------------

On a high-speed train the line-of-sight path dominates, and its Doppler shift moves every
subcarrier by a fraction eps of the subcarrier spacing. To first order, subcarrier p then receives,
beside its own term, the leakage ``eps (X(p+1) - X(p-1))`` of its two neighbours, a real multiple of
their difference. The leakage of farther subcarriers falls with their distance and is ignored. The
canceller replaces the neighbours' terms by the received neighbours and subtracts
``kappa (y(p+1) - y(p-1))`` with ``kappa = c / 128``, where c is the ``ICI_COEF`` field of the
Doppler class at the start of the symbol, so c stands for ``round(128 eps)``. The sign of eps
follows the sign of the tracked shift (bin above or below 32), and software writes ``ICI_COEF``
when the shift changes sign. At 350 km/h and 2.6 GHz (843 Hz), eps is 0.028 and useful values of c
are a few LSBs (c = 3 at 700 Hz). A channel whose magnitude changes across the symbol leaks in
quadrature, and that part is not cancelled.

For pilot m at subcarrier ``p = k0 + 4m`` of each antenna, with 12-bit samples y::

    d   = y(p+1) - y(p-1)                   per component, a missing neighbour taken as 0
    q   = (c x d) >>> 7                     per component
    zr  = yr - qr,   zi = yi - qi           z = y(p) - q
    hr  = sat12((zr sr + zi si) >>> 1)
    hi  = sat12((zi sr - zr si) >>> 1)

This is ``h = z / (sr + j si)``, and the estimate has the scale of the FFT samples. Word w of a
history symbol holds pilots 5w to 5w + 4. Each antenna's words go to its own macro at address w.
The fifth field of word 163 is a copy of pilot 818, so that no read returns unwritten data.

6.3 Noise power
---------------

The noise power of a symbol is formed from the differences of adjacent pilot estimates. ::

    NP = (sum over a = 0..3, m = 1..818 of (hr(m) - hr(m-1))^2 + (hi(m) - hi(m-1))^2) >> 13

For a flat channel NP is 4 x 818 x 2 / 8192 = 0.80 times the noise variance of one estimate. That
offset (-0.98 dB) enters the SINR as a constant, which ``EESM_OFFSET`` and the tables absorb. The
same factor gives the noise that the interpolated estimates carry, which section 6.9 removes from
the signal power.

6.4 Doppler correlators
-----------------------

The TRS of a slot occupies symbols l and l + 4, and NR sends it in bursts of one or two slots
separated by gaps of 10 to 80 ms. Each history slot therefore keeps, beside its valid flag, the
tags of its symbol: the slot number ``fft_slot`` (5 bits) and the symbol ``fft_symbol`` (4 bits),
stored at the first RE. The tags have a meaning only while the valid flag is set. A symbol with
slot tag n and symbol tag l, written to slot s, has the two lags below. Each lag is checked once,
at the first RE of the symbol, against the valid flag and tags of its partner.

=================  =========  =================================================================
Lag                Partner    Used when the partner is valid and
=================  =========  =================================================================
In-slot (lag 1)    ``s - 1``  its slot tag is n and its symbol tag plus 4 is l
One-slot (lag 2)   ``s - 2``  the in-slot lag is used, its slot tag is n - 1 (19 when n = 0)
                              and its symbol tag is l
=================  =========  =================================================================

Only the second TRS symbol of a slot has an in-slot partner, the first TRS symbol of the same slot
four symbols earlier. Its one-slot partner is the second TRS symbol of the previous slot, 14
symbols earlier. The first TRS symbol of a slot uses neither lag, and no lag reaches across a gap.
The slot tag counts slots within the frame, so a partner 20 slots older carries the same number.
NR repeats a burst from the same slot of every period, and every period is a multiple of 20
slots. Across a gap the partner one history slot back then has either the right slot tag with
the wrong symbol tag (bursts of one slot) or a slot tag one too high (bursts of two slots), and the
partner two back never carries n - 1. A false match would need a gap that this periodic
pattern never produces.

Word w of both partners, for all antennas, is read while word w of the new symbol is assembled,
which is one read in 20 REs per lag and never from slot s. A partner whose lag is not used enters
the products as zero. For pilot m (0 to 818) of antenna a, with new estimate h and partner g::

    re  = (hr gr + hi gi + 128) >>> 8,   im = (hi gr - hr gi + 128) >>> 8      h x conj(g)
    R1 += (re, im),  P1 += (hr^2 + hi^2 + gr^2 + gi^2 + 128) >>> 8              in-slot lag
    R2 += (re, im)                                                             one-slot lag

The sums run over all antennas and pilots. Only the sums leave the antenna channels. Each term is
rounded to nearest, because a floor would add -0.5 to every component and turn the angle of R1
by up to 4 degrees at estimates of 45 LSB.

6.5 Doppler estimator
---------------------

At the end of a symbol whose in-slot lag is used, R1 and, if its lag is used, R2 are converted by
a CORDIC in vectoring mode with 34-bit working registers. ::

    z = 0;  if x < 0: x = -x, y = -y, z = 0x8000
    for i = 0..14:
        if y >= 0: (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])
        else:      (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i])
    A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1
    angle = z mod 65536,  magnitude = x

``A[i]`` is ``atan(2^-i)`` in units of 1/65,536 turn, rounded. For the input (0, 0) these steps
give angle 18,182 and magnitude 0, and any other input gives a magnitude of at least 1. The
in-slot angle measures the phase advance over four symbols (142.9 us). It is unambiguous up to
+-3.5 kHz, but it carries 3.5 times its own error into the phase per slot. The one-slot angle
measures the phase advance over a slot (500 us) with about 1/3.5 of that error at equal SNR, and
it aliases every 2 kHz. The estimate takes the coarse phase per slot from the in-slot angle and
replaces it by the one-slot phase nearest to it. ::

    alpha  = signed16(angle(R1))                  one turn per 4 symbols = 65,536
    coarse = (7 x alpha) >>> 3                    one turn per slot = 16,384
    phi    = coarse                               without the one-slot lag, or R2 = (0, 0)
    beta   = angle(R2) >> 2                       otherwise, one turn per slot = 16,384
    phi    = coarse + signed14(beta - coarse)
    mag1   = magnitude(R1)

An update whose ``phi`` is the coarse phase alone is a coarse-only update. An empty R2 (a blanked
one-slot partner) makes one, so that the angle of (0, 0) never reaches ``phi``.

The factor 7/8 is 3.5 x 16,384 / 65,536. ``phi`` is the phase advance per slot in units of
1/16,384 turn, one unit being 2,000 / 16,384 = 0.122 Hz. ``coarse`` lies within +-28,672
(+-3.5 kHz), and ``phi`` within half a turn (1 kHz) of it, so ``phi`` takes 17 bits.

The one-slot phase is resolved correctly while the coarse phase lies within half a turn per slot,
1 kHz, of the true phase advance. The coarse error has two parts. Thermal noise on N = 3,276
products (four antennas of 819 pilots) at a pilot SNR rho gives alpha a standard deviation of
``sqrt((1 + 2 rho) / (2 N rho^2))`` radians, 1.2 degrees at 0 dB and 7.8 degrees at -10 dB. One
degree of alpha is 19.4 Hz of coarse phase, so this is 24 Hz and 151 Hz. The diffuse part of the
channel adds an error that does not fall with the SNR, because scattered rays at smaller Doppler
shifts pull the angle toward zero. The table gives the errors of the model's estimator on the
train channel of the test cases (Rician K factor 12 dB, four paths), as printed by
``model/doppler_budget.py`` with its defaults (four channels of 11 updates per row). The last
column counts the updates that the quality gate of section 6.6 skips, with its reset threshold.

======  =========  ===========  ==========  ==========  =============  ============  ==========
SNR     Shift      Coarse mean  Coarse std  Coarse max  Resolved mean  Resolved std  Skipped
                                                        (margin, std)
======  =========  ===========  ==========  ==========  =============  ============  ==========
12 dB   1,600 Hz   -93 Hz       142 Hz      335 Hz      -8 Hz (6.4)    43 Hz         0 of 44
0 dB    1,600 Hz   -95 Hz       142 Hz      348 Hz      -8 Hz (6.4)    44 Hz         0 of 44
0 dB    700 Hz     -78 Hz       81 Hz       210 Hz      1 Hz (11.3)    59 Hz         0 of 44
-10 dB  1,600 Hz   -110 Hz      214 Hz      679 Hz      0 Hz (4.2)     68 Hz         0 of 44
-10 dB  -1,600 Hz  109 Hz       226 Hz      674 Hz      -7 Hz (3.9)    71 Hz         0 of 44
-13 dB  1,600 Hz   -132 Hz      374 Hz      1,293 Hz    -81 Hz (2.3)   413 Hz        17 of 44
-15 dB  1,600 Hz   -161 Hz      575 Hz      1,928 Hz    -67 Hz (1.5)   676 Hz        37 of 44
none    1,600 Hz   -1,695 Hz    1,968 Hz    4,954 Hz    n/a            n/a           44 of 44
======  =========  ===========  ==========  ==========  =============  ============  ==========

The margin is 1 kHz less the magnitude of the coarse mean, divided by the coarse standard
deviation. Down to -10 dB it is at least 3.9 standard deviations, and no update of these runs was
resolved wrongly. Below -10 dB the gate skips most updates, and of the 34 updates that passed it
at -13 and -15 dB one was resolved wrongly. Without a signal every update is skipped. The resolved
statistics at -13 dB and below include the skipped updates. A wrong choice gives
one value of ``phi`` off by 2 kHz, which the loop sees as a step beyond its unlock threshold and
corrects within a few updates. The refinement never moves ``phi`` more than 1 kHz from the coarse
phase, so a step of the shift within the one-slot interval also gives one value of bounded error.
The ratio 3.5 assumes symbols of equal length. The longer cyclic prefix of symbol 0 makes it 3.504,
which changes the coarse phase by 0.1% of the shift.

6.6 Doppler loop
----------------

The loop state is ``theta``, ``omega`` (16 bits, signed), ``lock_state`` (0 ACQUIRE, 1 LOCKED),
``lock_cnt`` (4 bits) and ``cls``. All reset to 0 with ``rst_n``, and BIST leaves them unchanged.
The loop updates at the end of each symbol whose in-slot lag is used, which is once per slot
while the TRS is sent in consecutive slots. ::

    e      = phi - theta                                  18 bits, no wrap
    kp, ki = kp_acq, ki_acq in ACQUIRE;  kp_trk, ki_trk in LOCKED
    omega  = sat16(omega + (e >>> ki))
    theta  = sat16(theta + omega + (e >>> kp))            with the new omega

``theta`` is the tracked phase advance per slot in the units of ``phi``, and ``omega`` its change
per update. ``theta`` saturates at -32,768 and +32,767 (-4 kHz and just below +4 kHz) rather than
wrapping, because ``phi`` is not ambiguous. The lock state then changes on ``|e|``. In ACQUIRE,
``lock_cnt`` counts updates with ``|e| < lock_thresh`` (saturating at 15) and clears on any other,
and the loop enters LOCKED when ``lock_cnt >= lock_count``. In LOCKED, ``|e| > unlock_thresh``
returns it to ACQUIRE with ``lock_cnt = 0``. The reset thresholds are 1,024 (125 Hz) and 4,096
(500 Hz).

Three cases differ from this rule.

* Quality gate. An update is skipped, and ``theta``, ``omega``, ``lock_state``, ``lock_cnt`` and
  ``cls`` are held, when ``mag1 x 256 <= t_gate x P1``. With the CORDIC gain this is a normalised
  in-slot correlation below ``t_gate / 210.8``, and the reset value 8 sets it at 0.038, below
  the 0.05 of a pilot SNR of -13 dB. The rule also skips ``P1 = 0`` (an all-zero pair) and
  ``R1 = (0, 0)``, whose angle is not a phase, for every value of ``t_gate``.
* First update. The first update after ``rst_n`` that passes the gate loads ``theta = sat16(phi)``
  and ``omega = 0`` and leaves ``lock_state`` and ``lock_cnt`` unchanged, so the loop starts at
  the measured shift instead of stepping from 0 Hz with a 24% overshoot. BIST and burst gaps keep
  the loop state, which still holds the last shift.
* Coarse-only update. It changes ``theta`` and ``omega`` with the gains of the lock state but
  leaves ``lock_cnt`` unchanged, and it returns LOCKED to ACQUIRE only when
  ``|e| > 2 x unlock_thresh`` (1 kHz at reset). It never enters LOCKED, even when ``lock_cnt``
  already reaches a lowered ``lock_count``. Its error is three times that of a refined
  phase and carries the bias of the diffuse channel, so it neither counts toward lock nor breaks
  a lock on a spread that a refined update would not see.

The Doppler bin is ``bin = clamp((theta >>> 9) + 32, 0, 63)``. Each bin spans 512 units, 1/32
turn per slot or 62.5 Hz, and bin 32 covers 0 to 62.5 Hz. The 64 bins cover -2,000 to +2,000 Hz,
and bins 0 and 63 also take the shifts beyond, up to the +-3.5 kHz that the coarse phase resolves.
At 350 km/h the shift is 1,621 Hz at 5.0 GHz, the top of n79, which leaves 379 Hz to the edge of
the range. A tap rotated over six symbols at half a bin from the bin centre is off by
2 pi x 31.25 Hz x 6 x 35.7 us = 0.042 rad, an error 27.5 dB below the channel. The bin and class
are registered, and a pass reads them at its start.

The estimator and loop run one after the other from the end of the symbol's last write. The
estimator takes 40 cycles per lag (sum over the antennas, sign step, 15 CORDIC iterations of two
cycles, store), 9 for the power sum and 3 for the phases, and the loop 36 for the class and gate
products and 6 for the phase and bin. With the correlator pipeline and the last write this gives
the bound of section 3.1, which ``test=doppler`` measures (157 cycles).

At each loop update that passes the gate the class updates. ::

    cls = number of i in {1, 2, 3} with mag1 x 256 < t_i x P1

With the CORDIC gain, ``mag1 / P1`` is 0.823 times the normalised in-slot correlation rho of the
channel including noise. Class i is reached when ``rho < t_i / 210.8``, and the reset thresholds
(200, 180, 140) separate rho at 0.95, 0.85 and 0.66. Class 0 is the slowest channel. The class
always comes from the lag of four symbols.

The loop poles follow from ``z^2 - (2 - Kp - Ki) z + (1 - Kp)`` with ``Kp = 2^-kp`` and
``Ki = 2^-ki``. The reset gains (``kp_acq`` 1, ``ki_acq`` 3, ``kp_trk`` 2, ``ki_trk`` 5) place
them at a radius of 0.707 in ACQUIRE (time constant 2.9 updates) and 0.866 in LOCKED (7.0
updates). For white measurement noise the standard deviation of ``theta`` is 0.75 (ACQUIRE) and
0.48 (LOCKED) times that of ``phi``, the root of the summed squared impulse response. Iterating the
update with the reset register values, for a noise-free ``phi`` at a bin centre, from every bin
locked to every other bin, gives the worst settling times below (``model/doppler_budget.py``).
With consecutive TRS slots an update is a slot.

===============================================  ==========
Settling after a step of the Doppler shift       Updates
===============================================  ==========
LOCKED, and staying locked                       16
Bin within one of the final bin                  16
Bin equal to the final bin                       23
===============================================  ==========

With TRS bursts the loop updates once per burst of one slot and twice per burst of two slots. The
first update after a gap uses the coarse phase alone, since the one-slot partner lies before the
gap, so the loop follows a shift that changed by any amount during the gap. A change beyond twice
the unlock threshold returns it to ACQUIRE. A symbol without an in-slot lag leaves ``theta``,
``omega``, ``lock_state``, ``lock_cnt`` and ``cls`` unchanged, so nothing of the loop spans a gap.

With bursts of one slot every update is coarse-only. The loop then stays in ACQUIRE, and
``theta`` carries the coarse bias and 0.75 of the coarse noise. The table gives the result of
``model/doppler_budget.py`` (bursts 10 ms apart, four channels of 20 passes after four settling
bursts). The tap error is the error power of a tap rotated over six symbols at the error of
``theta``, relative to the channel, against 27.5 dB at half a bin. The bias is a property of the
channel, as the scattered rays pull the in-slot angle toward zero, and no fixed scale removes it
(-5.8% of the shift at 1,600 Hz, -11% at 700 Hz). It is taken as a loss of these bursts.

======  =========  ==========  ==========  ==========  ==============  ============
SNR     Shift      theta mean  theta std   theta rms   Bins off >= 2   Tap error
======  =========  ==========  ==========  ==========  ==============  ============
12 dB   1,600 Hz   -93 Hz      109 Hz      143 Hz      64%             -14.4 dB
12 dB   -1,600 Hz  61 Hz       107 Hz      123 Hz      55%             -15.6 dB
-10 dB  1,600 Hz   -128 Hz     173 Hz      215 Hz      65%             -10.8 dB
-10 dB  -1,600 Hz  82 Hz       166 Hz      186 Hz      57%             -12.1 dB
======  =========  ==========  ==========  ==========  ==============  ============

With bursts of two slots the second update of each burst is refined, and only the first carries
the coarse error.
``omega`` is a change per update and not per time. A train accelerating at 1 m/s2 changes the
shift by less than 20 Hz/s at 5 GHz, under 2 Hz over a gap of 80 ms, so the held ``omega`` needs
no correction after a gap.

6.7 Time interpolation
----------------------

For symbol l the pass takes two history symbols as taps. Ages 1 and 0 hold the TRS pair of the
pass's slot (section 3.2), at symbol tags p1 and p0. Age 2 is usable if it is valid and holds the
second TRS symbol of the previous slot, which is the one-slot check of section 6.4 applied to
age 0 at the pass start. The taps and coefficient words are chosen as follows.

===================  ==============  ======================  ===================================
Symbol               Age 2 usable    Taps (older, newer)     Coefficient word
===================  ==============  ======================  ===================================
l < ``tap_split``    yes             age 2, age 1            ``bin x 16 + l``
l < ``tap_split``    no              age 0, age 1            ``bin x 16 + m``, imaginary fields
                                                             negated, m = (p1 + p0 - l) mod 16
l >= ``tap_split``   either          age 1, age 0            ``bin x 16 + l``
===================  ==============  ======================  ===================================

With the TRS on symbols 4 and 8 and the reset ``tap_split`` of 5, symbols 0 to 4 lie between
symbol 8 of the previous slot and symbol 4, and symbols 5 to 13 lie between symbols 4 and 8
(beyond symbol 8 by extrapolation). A word sits in bank ``addr[9:8]`` at row ``addr[7:0]``, and words
of a bin that no rule picks are not read. For each antenna and pilot m, with the word's fields
after any negation::

    sr = wor hor - woi hoi + wnr hnr - wni hni
    si = wor hoi + woi hor + wnr hni + wni hnr
    tr = sat16((sr + 8192) >>> 14),  ti = sat16((si + 8192) >>> 14)

Here ``ho`` and ``hn`` are the older and newer tap. The pair ``w_old``, ``w_new`` predicts the
channel at symbol l from the taps at symbol positions ``p_old`` and ``p_new``. For a bin whose
phase advance is phi per symbol, with the bin centre at ``(bin - 32 + 1/2) / 32`` turn per slot,
the reference table rotates each tap to symbol l and weighs them linearly in time::

    a     = (l - p_old) / (p_new - p_old),  limited to [-1/2, 3/2]
    w_old = (1 - a) exp(j phi (l - p_old))
    w_new =      a  exp(j phi (l - p_new))

The limit on a keeps the weights inside Q1.14 and the noise gain of an extrapolated estimate at
most 2.5. The table and ``tap_split`` must be written together, because a word is valid only for
the tap pair that the rule picks for its symbol.

Without a usable age 2 (the first pass after ``rst_n`` or BIST, and the first pass of every TRS
burst) the symbols below ``tap_split`` are extrapolated backward from the pair of the slot itself
(DR-17). The reference weights of that pair are symmetric about its midpoint. Mirroring symbol l
to m = p1 + p0 - l swaps the roles of the taps, turns a into 1 - a, which keeps the limit, and
reverses every rotation, so that ``w_old(l) = conj(w_new(m))`` and ``w_new(l) = conj(w_old(m))``.
Word m applied with negated imaginary fields to the taps in swapped order (age 0 as the older
input) therefore gives the weights of the pair for symbol l, from words that the table already
holds for symbols after the pair. This needs m to be a word of the newer pair for every
l < ``tap_split`` and at most 15, that is ``2 x tap_split <= p1 + p0 + 1`` and
``p1 + p0 <= 15`` (``tap_split`` at most 6 with the TRS on symbols 4 and 8, at most 7 with the TRS
on 5 and 9). A negated field is taken modulo 2^16, so -32,768 stays -32,768, which no reference
weight reaches.

Words 14 and 15 of every bin hold the reference weights of the newer pair at l = 14 and 15, the
same rule continued beyond the slot. No direct rule reads them. With the TRS on 5 and 9 a mirrored
symbol 0 reads word 14, and a pair on 6 and 10 would need word 16, so the pass start refuses it
(section 3.2).

6.8 Frequency interpolation
---------------------------

For RE k the pass reads pilot ``r(k) = clamp(ceil((k - k0) / 4), 0, 818)`` from both tap macros of
each antenna. The interpolator keeps t of the previous distinct r as ``t(m)``. ::

    k <= k0              g = t(0)
    k >= k0 + 4 x 818    g = t(818)
    otherwise            m = (k - k0) >> 2,  f = (k - k0) & 3
                         g = t(m) if f = 0, else ((4 - f) t(m) + f t(m+1)) >>> 2

REs outside the pilot span take the nearest pilot alone.

6.9 SINR
--------

The SINR of an RE combines the four antennas. Each interpolated estimate g carries the noise of the
pilot estimates that it weighs. With the symbol's weight word and the RE's distance f from the
pilot below it (section 6.8), that noise has a power of ``(|w_old|^2 + |w_new|^2) x ((4 - f)^2 +
f^2) / 16`` times the noise variance of one estimate, which is NP / 0.8 (section 6.3). Its expected
sum over the four antennas, E, is taken off the channel power before the ratio is formed. ::

    P     = sum over a of gr^2 + gi^2                      34 bits
    G     = sum over the four fields w of (w >>> 7)^2       per symbol, 19 bits
    U     = (5 x NP x G) >> 10                             per symbol, 36 bits
    c     = 16 if k <= k0, k >= k0 + 3272 or f = 0,  10 if f = 1 or 3,  8 if f = 2
    E     = (U x c) >> 8
    S     = max(P - E, 0)                                  34 bits
    I     = (S x ratio[cls]) >> 16
    D     = NP + I,  D = 1 if D = 0                        35 bits
    sinr  = -2048 if S = 0, else clamp(dB16(S) - dB16(D), -2048, 2047)

G takes the four fields after any negation (section 6.7) and stands for
``(|w_old|^2 + |w_new|^2) x 2^14``. NP is below 2^24, because every estimate has 12 bits. An RE whose channel power lies within the
noise of its own estimate can give S = 0, and then reads -128 dB, the lowest code. Below an SINR
of about +10 dB the noise of the estimate spreads the SINR of single REs by several dB around the
mean, so a mean of ``sinr_db`` over REs lies below the SINR of the channel there. The EESM map of
section 6.10 takes the spread into account per RE.

The logarithm is a base-2 logarithm with six fraction bits, scaled to 1/16 dB. ::

    L(0)  = 0
    L(x)  = 64 e + LOG2T[mant],  e = index of the highest set bit,
            mant = (x << 6 >> e) & 63 (bits e-1 to e-6, zero below bit 0)
    LOG2T[i] = round(64 log2(1 + i/64)),  i = 0..63
    dB16(x)  = (L(x) x 193) >> 8

The factor 193/256 approximates 160 log10(2) / 64 = 0.7526 within 0.18%. ``dB16(x)`` is within
0.2 dB of ``10 log10(x)`` over 35 bits, and the error of the difference stays within about 0.2 dB
for SINRs up to 40 dB.

6.10 EESM and BLER
------------------

Each RE selects an EESM entry of its class in steps of 0.5 dB from ``EESM_OFFSET``. ::

    idx  = clamp((sinr - eesm_offset) >>> 3, 0, 63)
    acc += EESM[cls x 64 + idx]                               48 bits, cleared at pass start
    eff  = min(63, number of j in 0..63 with EESM[cls x 64 + j] x 45864 > acc)
    bler = BLER[cls x 64 + eff][15:0]

Entry j of class c stands for the SINR ``gamma_j = EESM_OFFSET + j x 0.5 dB``. The EESM table holds
a decreasing map, normally ``(2^32 - 1) exp(-gamma_j / beta_c)``. ``acc / 45864`` is then the mean
map value of the slot, and ``eff`` is the number of grid SINRs below the effective SINR, which is
the index of the first grid point at or above it. The BLER table holds the BLER of class c at an
effective SINR of ``gamma_j``. Note that ``idx`` rounds down, and each entry is applied to REs up to
0.5 dB above its SINR. Tables that are not decreasing still give a defined result.

6.11 RLM decision
-----------------

After the BLER lookup the indications are formed with the class of the pass. ::

    rlm_in_sync     = bler <= QIN[cls]
    rlm_out_of_sync = bler >= QOUT[cls]

The reset thresholds are 0.1 for in-sync and 0.4 for out-of-sync. Software keeps ``QIN`` below
``QOUT``, otherwise both indications can be set. The outputs are held until the next
``rlm_valid`` and are cleared by ``rst_n``.

7 Floorplan
===========

The outline is a 1.5:1 rectangle at 53% utilization, counted as standard cells, taps and macros
over the core. The first outline is 312 x 208 um (section 11). The data flow runs from the FFT port
on the west edge through the history band along the north edge to the SINR and RLM outputs on the
east edge. AXI, BIST and scan pins are placed on the south edge, where the clock enters at
mid-edge. The drawing gives coordinates in um.

::

                                      north
   0 um     49                                                       263      312
   +--------+--------------------------------------------------------+--------+  208
   | coef.  |  antenna 0     antenna 1     antenna 2     antenna 3   |  EESM  |
   | banks  |  M | ch | M    M | ch | M    M | ch | M    M | ch | M  |  BLER  |
   | 0 to 3 |  M | ch | M    M | ch | M    M | ch | M    M | ch | M  | tables |
   |        +--------------------------------------------------------+        |  40
   |Doppler |   lane 0 (antennas 0, 1)      lane 1 (antennas 2, 3)   |  SINR  |
   | ingest +--------------------------------------------------------+  RLM   |
   |   LS   |     AXI slave      clk root, resets         BIST       |outputs |
   +--------+--------------------------------------------------------+--------+  0
             south: AXI, BIST and scan pins, resets, clk at mid-edge

The 16 history macros form four antenna groups. Each group has two columns of two stacked
``fakeram_256x128`` macros (168 um tall) whose pin edges face a channel of 20 um. The left column is
mirrored about the y axis (MY) and the right column is unmirrored (R0), which turns both pin edges
toward the channel. Each channel holds its antenna's collars, write buffer, correlator and read
select, and only selected 24-bit estimates and correlation sums leave the group. Each lane's
interpolators lie in and below the channels of its two antennas.

The four coefficient macros are stacked in the west strip beside the Doppler loop, and the EESM and
BLER macros lie in the east strip beside the SINR and RLM logic, whose output registers sit at the
east edge. The south band holds the AXI slave, the BIST controller and the clock and reset logic.
The flow scripts find macros, pins and blockages by query.

8 Clocks
========

The block has one clock input and one derived clock.

===========  =============================  ===========  ===========  =============
Clock        Source                         func, mbist  scan         Insertion cap
===========  =============================  ===========  ===========  =============
``clk``      port ``clk``, south mid-edge   941 ps       10 ns        350 ps
``axi_clk``  clock gate on ``clk``          1,882 ps     not created  420 ps
===========  =============================  ===========  ===========  =============

The divider flop ``div_en`` has no reset. It takes ``clk_div_phase & ~div_en`` at each ``clk``
edge and enables the clock gate, which is placed at the root of the trunk. ``axi_clk`` rises at the
``clk`` edge that follows an edge at which ``clk_div_phase`` was sampled high with ``div_en``
low. With the alternating phase input, ``axi_clk`` runs at half rate aligned to the modem's AXI
interconnect, and from any start state it aligns within two ``clk`` cycles. A phase input stuck
low stops ``axi_clk``. A phase input stuck high lets ``div_en`` toggle by itself, so ``axi_clk``
runs at half rate with a phase set by the start state (unknown in a four-state simulation until a
low phase is sampled). ``axi_clk`` cannot run faster than half the ``clk`` rate.

``axi_clk`` is a generated clock of ``clk``, and its edges coincide with ``clk`` edges. Paths
between the two domains are therefore timed synchronously at one ``clk`` period and need no
synchronizer. In scan mode ``test_mode`` opens the gate and the AXI logic runs on ``clk``.

The clock climbs from mid-south on an M6 and M7 trunk with double-width rules to the centre of the
history band and branches to the four channels, the west and east strips and the south band. The
macro clock pins hang on the register tree. The tree aims at 300 ps insertion and 60 ps skew at SS,
against caps of 350 ps, 420 ps and 80 ps. Registers on each port sit within 30 ps of the mean
arrival. LVT is the first Vt for flops, clock buffers and hold buffers, and SLVT is used only where
repair needs it.

8.1 Register clock gates
------------------------

Register groups that hold for most cycles take ``clk`` through an integrated clock gate behind
the ``clock_gate`` wrapper. The gates sit below the ``clk`` trunk at one level, and no gate feeds
another gate. The table below lists them by unit, with the flops of the synthesized netlist and
the high duty of their enables on the workload run of the testbench (``make enable-duty``).

=======================  =====  =====  ================================================  ===========
Unit                     Gates  Flops  Gated groups                                      Duty
=======================  =====  =====  ================================================  ===========
Doppler correlators      12     2,084  pilot operands, product pipeline, sums            1.6 to 6.3%
Doppler estimator        1      325    CORDIC and estimator state                        0.09%
Doppler loop             2      326    input copies, loop state                          under 0.05%
ICI canceller and LS     28     1,381  pipeline, antenna copies, history word fields,    0.3 to 6.4%
                                       previous RE, noise sums
FFT ingest               14     489    RE counters, symbol context, pilot capture        1.6 to 11%
Descrambler              4      145    Gold sequence seeds and generators                under 1.6%
Pilot history            5      68     slot tags, lag read picks                         under 0.4%
Pass control             4      178    shadow parameters, sequencer, read addresses,     under 45%
                                       coefficient fetch
Coefficient table        2      129    prefetched and loaded weight words                0.02%
Time interpolators       2      224    weight digit copies, one gate a lane              0.02%
SINR                     10     711    pass constants, estimate noise, pipeline stages   under 45%
EESM and RLM             9      317    pass constants, map value, accumulators, scan,    under 45%
                                       products, BLER and results
AXI4-Lite                1      32     table read data                                   0.3%
Memory BIST              2      294    march sequence, compare and results; control      0.0%
=======================  =====  =====  ================================================  ===========

The ungated clock drives the macro clocks, the reset synchronizers, the divider flop, every
register on ``axi_clk``, the flops that sample a port in every cycle (the FFT data register, the
``fft_strobe`` and ``mbist_start`` samplers), the output valid flops, and the interpolation and
SINR input stages that load in nearly every cycle of a pass. Of the FFT ingest groups, the RE
counters and the symbol context follow ``fft_ready``, so they are open whenever the block waits
for a symbol. Their duty of 11% holds only for the back-to-back symbols of the workload.

Each enable is true in every cycle in which a register of its group can change, and in every
cycle of the unit's reset, so a gated group resets on the same edges as before. Where an enable
equals the group's load condition, the registers load at every gated edge and carry no feedback
multiplexer. Enables come from registers through at most three gate levels. They are timed as the
gates' own setup and hold checks in ``func`` and ``mbist``, against the gate's clock pin, which
the tree reaches ahead of the flops. In scan mode ``test_mode`` drives the test enable of every
gate, so every gate passes the clock in shift and in capture. A fault in an enable is therefore not
seen by scan capture, and only the functional test covers it (DR-42 in *Ancud-CE Design Review*).

The gates of the RTL are split on the clock tree. The tree is built over all registers with the
gates taken out, and each gate's registers on one leaf then get a gate of their own, an ICGx4 fed
from the net above the leaf in place of the leaf buffer. Gated and ungated registers therefore sit
at the same depth, and the caps of section 8 apply through the gates to every flop and macro
clock pin. The split gates share the enable and test enable of their RTL gate.

9 Resets
========

9.1 Structure
-------------

Each domain has an active-low reset pin, asserted asynchronously and released through a
synchronizer of three stages on ``clk``. The first two are plain flops, and the first feeds only
the second. The third stage is a set of copies of the second, one for each unit, so that no reset
net spans the die. ``rst_n`` resets the core domain and ``axi_rst_n`` the AXI slave and the
configuration registers. Every other flop resets synchronously from its unit's copy. In scan mode
``test_mode`` bypasses both synchronizers.

The ready and valid outputs of a domain are forced low by a port-gate flop of that domain, which
is a further copy of the third stage. The core's gate is clocked by ``clk`` and the AXI slave's
by ``axi_clk``, so each output leaves a flop of its own clock. The gates clear asynchronously from
the pin, so the outputs fall as soon as the pin falls, and no port accepts a transfer while the
logic behind it is in reset.

``clk`` must run while either reset pin is low, and ``clk_div_phase`` must alternate at every
rising ``clk`` edge at which either pin is low. ``axi_clk`` then has an edge while the core is in
reset, and the AXI side aborts a table request in flight with SLVERR. A phase held through a core
reset can leave that request unanswered (DR-26 in *Ancud-CE Design Review*).

9.2 Minimum lengths
-------------------

A reset pin must be held low for the number of rising ``clk`` edges given below. Both resets may
be asserted at any time, alone or together, and released in any order.

==============  ==========  ================================================================
Reset           Minimum     Derivation
==============  ==========  ================================================================
``rst_n``       4 cycles    2 cycles for the divider to align from any start state, then one
                            ``axi_clk`` period (2 cycles), so the AXI side of the table
                            handshake sees the core in reset at one ``axi_clk`` edge and an
                            interrupted table access ends with SLVERR
``axi_rst_n``   6 cycles    2 cycles for the divider to align, then two ``axi_clk`` periods
                            (4 cycles). The first ``axi_clk`` edge resets the slave and drops
                            the table request, the core drops its acknowledge at the next
                            ``clk`` edge, and the second ``axi_clk`` edge finds the handshake
                            idle on both sides
==============  ==========  ================================================================

A synchronous flop of the core needs one edge with the reset asserted, which the 4 cycles
contain. The synchronizer holds each domain in reset for three more ``clk`` edges after the pin
rises. That margin absorbs the asynchronous release and is not counted.

9.3 Core reset alone
--------------------

``rst_n`` abandons all core activity and keeps the configuration.

* ``fft_ready``, ``sinr_valid`` and ``rlm_valid`` fall. A symbol in ingest is discarded, a running
  or pending pass ends without ``rlm_valid``, and a BIST run is aborted with its results cleared.
* The history valid flags clear, ``hist_ptr`` returns to 3, the loop state, noise power and shadow
  copies take their reset values, and ``STATUS.tables_lost`` is set. The macros keep their
  contents.
* The held ``rlm_`` outputs, ``mbist_done``, ``mbist_fail`` and the sticky status bits clear.
* AXI register accesses complete. Core registers read their reset values, writes to core fields
  (``CTRL.tables_ready``, ``MBIST_CTRL.start``, W1C bits) have no effect, and table accesses get
  SLVERR. A table write interrupted by the reset may or may not have reached its macro, and it
  ends with SLVERR.

After the release, software writes ``CTRL.tables_ready`` once the tables are known to be good. The
first pass needs both TRS symbols of a newly ingested slot. The first loop update loads ``theta``
from its phase (section 6.6).

The history and the loop are cleared only by ``rst_n``, and BIST clears the history. At a cell
change or a change of the TRS layout, the tags of the old cell's symbols can match the new cell's
first slot, so the integration notes require ``rst_n`` then. The macros keep the tables, and
software only writes ``CTRL.tables_ready`` again.

9.4 AXI reset alone
-------------------

``axi_rst_n`` resets the AXI slave, the configuration registers and the coefficient staging
register, and nothing in the core.

* The slave's ready and valid outputs are low, and a transfer in flight is abandoned without a
  response. The AXI master must be reset with it.
* ``CTRL.run`` clears, and later strobes are dropped. A running pass and a symbol in ingest finish
  from their shadow copies, and ``pass_busy`` stays high until that pass ends.
* The loop and ingest copy the reset configuration at their next update. Software therefore
  rewrites the configuration before the next symbol.
* A table write in progress in the core completes or not, as a whole 32-bit entry or 64-bit word.

9.5 First access after a reset
------------------------------

An access offered in the first cycle after a reset waits for its ready and is then served normally.
``fft_ready`` is low at every ``clk`` edge up to and including the fourth after ``rst_n`` rises, and
high at the fifth unless a strobe sampled at the fourth edge has made a pass pending (section 3.1).
The slave's ready outputs are low at every ``clk`` edge up to and including the third after
``axi_rst_n`` rises, and high by the second ``axi_clk`` edge after that. A table access that reaches
the core before the core leaves reset gets SLVERR, and one whose address handshake completes five or
more ``clk`` cycles after ``rst_n`` rises is served.

10 Modes
========

Sign-off uses three modes with the settings below.

=========  =========  ===============  ===========================  ==========================================
Mode       Clock      ``test_mode``    ``scan_en``                  Collar select (``u_mbist/select_q``)
=========  =========  ===============  ===========================  ==========================================
func       941 ps     0                0                            0 by case analysis
mbist      941 ps     0                0                            free, so the switch to and from BIST is
                                                                    timed at speed
scan       10 ns      1                free, shift and capture      free
                                       both timed
=========  =========  ===============  ===========================  ==========================================

11 Sizes and margins
====================

The sizes below are derived from the kit's files and the targets. Figures marked as estimates rest
on the abstract or typical-only SRAM model or on the planned cell count, and are replaced by
measured figures from the first full pass.

11.1 Macro area and outline
---------------------------

The macro area follows from the LEF sizes.

====================  =====  ================  =============
Macro                 Count  Size (um)         Area (um2)
====================  =====  ================  =============
``fakeram_256x128``   16     16.72 x 84        22,471.68
``fakeram_256x64``    4      16.72 x 42        2,808.96
``fakeram7_256x32``   2      8.36 x 42         702.24
Total                 22                       25,982.88
====================  =====  ================  =============

The LEF sizes are the abstracts of the kit's fake SRAMs, and the macro area and the figures derived
from it are estimates. At about 0.16 um2 per cell, 50,000 cells take about 8,000 um2 (estimate). The
core area at 53% is (25,983 + 8,000) / 0.53 = 64,120 um2, which at 1.5:1 gives 310 x 207 um. Rounded
up to 312 x 208 um (64,896 um2), the utilization is 52.4% at the estimate, and the macros fill 40%
of the core (estimate). The die area is fixed at RTL freeze from the measured cell area.

The history band is 4 x (16.72 + 20 + 16.72) = 213.8 um wide and 168 um tall. It leaves 98 um of
width for the west and east strips and 40 um of height for the lanes and the south band.

11.2 History channels
---------------------

A channel holds its antenna's share of the history, correlator and time interpolator logic, about
2,040 + 6,440 + 3,000 = 11,480 of the synthesized cells (section 11.9). At the netlist's
0.124 um2 per standard cell they take about 1,420 um2 (estimate). A 20 um channel is 3,360 um2, and
the cell density in it is about 42%. The long vertical wires cross the channel's middle height:
128 write data bits, 256 read data bits from the upper pair of macros, and about 40 address and
control bits, about 420 in all. The 20 um carry 555 M3, 416 M5 and 312 M7 tracks at the kit's
pitches (36, 48 and 64 nm), 1,283 in all. The buses take about a third of the vertical tracks
(estimate). Each macro has 267 signal pins on M4 at a pitch of 0.288 um along its 84 um edge.

11.3 History read path
----------------------

The history read has one cycle of 941 ps. The uncertainty takes 28 ps, and the macro's clock to
output is 218 ps in its typical view, or 240 ps with the 10% derate for typical-only instances. That
leaves 673 ps for the 4:1 and 5:1 selects, the wire to the lane register and its setup (estimate).

11.4 Slot time
--------------

At two lanes a slot takes 45,864 x 2 = 91,728 cycles, or 86.3 us at 941 ps. The sustained workload
reports ``FIGURE slot_cycles``, the cycles from the first to the last ``sinr_valid`` of one slot
counted both, which is 91,727 against a limit of 91,728.

11.5 Memory test time
---------------------

March C- makes 10 operations per word. All macros are 256 words deep and run in parallel, and a run
takes 10 x 256 = 2,560 operation cycles plus the latency of the start, the collar switch, the last
read and the compare. The limit of 3,000 cycles from the accepted start to ``mbist_done`` leaves
440 cycles for that latency, which takes a few cycles. At 941 ps a run takes at most 2.82 us.

11.6 Clock insertion
--------------------

The longest clock path runs about 395 um from the pin to the far west registers. In seven stages of
RVT clock buffers with derate it takes about 354 ps, over the 350 ps cap, which is why the clock
tree uses LVT buffers. The tree aims at 300 ps and 60 ps skew, which leaves 50 ps of insertion
margin on ``clk``, 120 ps on ``axi_clk`` and 20 ps of skew margin (estimate, as the macro clock
pins have a typical view only).

11.7 Power grid and bumps
-------------------------

The limit on static IR drop is 2.5% of each rail, 17.5 mV at the typical 0.70 V. It applies to the
block's own grid, from the bump feed points on M9 to the supply pins of the cells and macros
(*Ancud-CE Integration Notes*, section 6). Each macro is taken at 3.0, 1.8 or 1.2 mW. The macros'
Liberty charges 2.99 mW to each macro while its clock runs (1.345 pJ per clock edge and 0.13 mW of
leakage), and 0.02 mW is added to each 256x128 to reach 3.0 mW. The analysis carries
16 x 3.01 + 6 x 2.99 = 66.1 mW of macros (estimate).

The grid is built from the straps below, and each layer is joined to the next one in the table by
vias. Pitches are given for one rail, and the other rail's strap runs beside each one. The M9
straps, 14 of each rail, are the block's supply pins.

=====  ==========  ==========  =====================  ============================================
Layer  Direction   Width (um)  Pitch per rail (um)    Use
=====  ==========  ==========  =====================  ============================================
M1     horizontal  0.018       0.54                   followpins on the cell rows
M2     horizontal  0.018       0.54                   followpins on the cell rows
M5     vertical    0.12        5.4                    straps, crossing the macros' M4 supply pins
M6     horizontal  0.288       5.4                    straps
M7     vertical    0.544       25                     joins M6 to M8
M8     horizontal  1.6         25                     mesh, VDD and VSS 3.2 um apart
M9     vertical    1.6         25                     mesh and supply pins, VDD and VSS 2 um apart
=====  ==========  ==========  =====================  ============================================

The 16 history macros draw 48 mW over 213.8 x 168 um = 0.036 mm2, or 1.34 W/mm2, and about
1.6 W/mm2 with the channel logic (estimate). The bumps have a pitch of 50 um for each rail and
16 um pads, so each bump serves 2,500 um2, which carries 4.0 mW or 5.7 mA at 0.70 V in the history
band. The bump rows are centred on the die height. Along each row VDD and VSS bumps alternate,
and each pad lies over one M9 strap of its rail, so every second strap of a rail runs under a
column of its bumps. The die holds 7 x 5 = 35 bumps of each rail, at the positions given in the
integration notes. The IR analysis models each bump as feed points every 2 um along the 16 um of
its strap under the pad, nine per bump and 315 per rail, because a single point would crowd a
bump's current into one via stack.

Run J, which signed off release 1.0, read a worst static drop of 16.2 mV (2.32%) on VDD and
17.2 mV (2.46%) on VSS against 17.5 mV, at 97.4 mW on the workload at the typical corner
(estimate, as the macro power rests on the typical-only SRAM model).

11.8 Pins
---------

The 306 signal and clock pins are placed on three edges. The west edge carries 109 ``fft_`` pins
over 208 um (1.9 um apart). The east edge carries 29 ``sinr_`` and 21 ``rlm_`` pins. The south edge
carries 114 ``axi_``, 3 ``mbist_``, 25 scan and 5 clock, reset and mode pins over 312 um (2.1 um
apart). No pin is placed on the north edge.

11.9 Cells per unit
-------------------

The table lists the planned cells of each unit at two lanes and the cells that ``make unit-cells``
counts in the flat netlist of ``make synth`` at RTL freeze (commit 9889b56), where the macros are
included and a logic cell counts in the unit whose registers drive it.

.. Generated by flow/unit_cells.py (make unit-cells) from the netlist of make synth

======================  =======  ===========
Unit                    Planned  Synthesized
======================  =======  ===========
FFT ingest                1,500        3,945
Descrambler               1,500        1,372
ICI canceller and LS      3,000        9,497
Pilot history             7,000        8,148
Doppler correlators       5,000       25,748
Doppler estimator         2,000        4,691
Doppler loop              3,000        3,356
Pass control              1,000        1,427
Coefficient table           500        1,279
Time interpolator         8,000       12,004
Frequency interpolator    1,200        2,562
SINR                      6,000        9,793
EESM and RLM              4,000        3,446
Memory BIST               4,500        1,609
AXI4-Lite                 3,000        3,813
Clocks and resets           100           36
Outside any unit                           1
Shared between units                      62
Total                    51,300       92,789
======================  =======  ===========

The correlators, the ICI canceller and the time interpolators account for most of the growth, and
the BIST's per-macro compare sits in the collars of the pilot history and coefficient table.

12 Verification
===============

The bit-exact model generates the stimulus and expected outputs of the self-checking testbench.
The testbench runs are ``test=workload``, ``test=resets``, ``test=rst_min``, ``test=tables``,
``test=bist``, ``test=edges`` and ``test=doppler``. The ``resets`` run applies ``rst_n`` in one
pass and ``axi_rst_n`` in a later one, then holds ``clk_div_phase`` high and low during its last
pass. The ``edges`` run carries a TRS on symbols 5 and 9 (k0 = 0) and two TRS bursts 10 ms apart
(k0 = 3).
The ``doppler`` run steps the shift to +1.6 kHz and to -1.6 kHz, bounds the loop update time, and
ends with directed symbols that the gate must skip and a pair on symbols 6 and 10. Separate
scripts run the BIST fault simulation (``tests/bist``), the scan shift simulation through all 12
chains and a four-state reset simulation in Icarus. The runs that cover each finding are listed in
*Ancud-CE Design Review*.
