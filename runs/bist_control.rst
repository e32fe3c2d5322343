===================================================================
Run record: strobe during BIST and BIST start beside a first RE
===================================================================

1 Faults and fixes
==================

Two faults of the BIST and pass control were reported at the ports of the RTL of ``c12cf61``.
The ``bist`` run of the bench got a test for each before the RTL changed, and both failed on
that RTL. Edge q below is the first ``clk`` edge that samples ``mbist_start`` high.

A strobe during a BIST run became a pending pass, and the pass start decision waited for the BIST
controller's busy to fall. The pass outlived the run, ``STATUS.pass_busy`` stayed high until the
run ended, and every later strobe set ``pass_overrun``. The bench's strobe at q + 2 and two
strobes in the middle of the run gave::

    ERROR cycle 147737: STATUS in the cycle after strobe 1 during BIST: expected 0000300c, got 0000301d
    ERROR cycle 150257: read of 0008: expected 00003008 (mask ffffffff), got 00003018

``pass_ctrl.sv`` now checks a running BIST as one of the start conditions instead of waiting for
it, and makes no strobe pending while the controller is in RUN or DRAIN (``mbist.sv`` gives this
as ``running``). A strobe at q + 2 is pending for one cycle and dropped at q + 3. Strobes at q and
q + 1 still win and refuse the start. The first version of the fix (``9357932``) still let a
strobe at q + 3 overrun on that one-cycle pending pass. The bench's strobe at q + 2 then got a
second cycle, which failed on that commit (STATUS 0x0000301C), and the overrun now also needs
the controller out of RUN and DRAIN (``cb97bc6``).

A first RE transferred at the edge of the controller's IDLE decision (q + 1) was not seen by its
idle test, because ``fft_ready`` is still high at that edge. The controller claimed the start,
refused it in CLAIM, and busy held ``fft_ready`` low for two cycles inside the symbol. The same
happened for ``MBIST_CTRL.start``::

    ERROR cycle 279043: mbist_start beside a first RE offered for q + 1: 3276 REs in 3278 cycles, not 3276 in 3276
    ERROR cycle 279405: MBIST_CTRL.start (handshakes at q - 1) beside a first RE offered for q + 2: 64 REs in 66 cycles, not 64 in 64

The ingest's ``ingest_claim`` (the first RE's transfer) now enters the idle test, so that RE
refuses the start in IDLE and the symbol keeps ``fft_ready`` high. A first RE offered for q + 2
or later waits for the claim. The new path runs from the ``fft_valid`` and ``fft_first`` pins to
the controller's state, busy and refused flops, and has not been timed yet.

2 Results
=========

The outcomes of the bench's sweeps before and after the fix are listed below.

==============================================  ============================  ============================
Case                                            ``c12cf61``                   After the fix
==============================================  ============================  ============================
Strobe at q + 2 and q + 3, ``CTRL.run`` set     pending until the run ends    dropped at q + 3, no overrun
Strobes of one and two cycles during the run    STATUS 0x0000301D             STATUS 0x0000300C
STATUS after the run                            0x00003018                    0x00003008
Pin start, first RE at q - 2 to q               refused, 64 REs in 64 cycles  refused, 64 REs in 64 cycles
Pin start, first RE at q + 1                    refused, 3,276 in 3,278       refused, 3,276 in 3,276
Pin start, first RE at q + 2 to q + 4           run first                     run first
Register start, first RE at the claim edge      refused, 64 REs in 66 cycles  refused, 64 REs in 64 cycles
==============================================  ============================  ============================

``signoff run signoff/ancud_ce.toml --only lock,design,bench,coverage,mutants`` on the fixed RTL
and bench (commit ``e153c8d``, whose RTL is that of ``cb97bc6``)::

    PASS  coverage     3 of 3 items passed, 187 s
    PASS  bench        13 of 13 items passed, 190 s
    PASS  mutants      2 of 2 items passed, 963 s

The figures of the fixed RTL and of ``c12cf61`` are compared below. The coverage and mutant
figures of ``c12cf61`` are those of section 10 of *Run record: bench, mutants, coverage and BIST*.
Its cycles and bench time come from ``--only lock,design,bench`` on the unchanged RTL. The bench
time varies with the machine's load, and the fixed RTL's runs read between 23.8 s and 41.2 s with
the same cycles, so the two times are not comparable.

==================================  ==================  ==================
Figure                              ``c12cf61``         After the fix
==================================  ==================  ==================
Simulated cycles of the ten runs    2,345,868           2,349,918
``bist`` run cycles                 275,476             279,526
Bench time (``rtl_simulation_s``)   36.7 s              27.4 s
Line coverage                       99.38%              99.38%
Branch coverage                     98.01%              98.01%
Mutants caught (all, control)       90%, 80%            90%, 80%
==================================  ==================  ==================

The seven survivors were those that ``tb/pending`` listed at that commit. None of the drawn mutants lies in the changed
lines, so each change was also undone by hand in a copy of the RTL. Without the running term of
the pending strobe, STATUS read ``pass_busy`` in the cycle after each strobe (0x0000300D).
Without the one of the overrun, the pulse of two cycles overran (STATUS 0x0000301C). Without the running term of the
start, a pass started during the run and the coefficient table's ``bist_only_when_idle``
assertion failed. Without ``ingest_claim`` both first-RE lines above came back, and a claim that
never refuses failed seven checks of the run.

3 Not run
=========

Gate simulation, equivalence, the flow and sign-off were not run on this RTL. A strobe at q + 1
with ``CTRL.run`` set, whose pass starts at q + 2 in the cycle that refuses the claim, was run
once outside the bench and matched the model's pass 0. The bench covers that strobe only with
``CTRL.run`` clear.
