=====================================================
Run record: the estimates' own noise in the SINR
=====================================================

Cause
=====

The SINR of section 6.9 of *Ancud-CE Specification* formed S as the power of the interpolated
estimates g. Each g weighs two pilot estimates in time and two in frequency, so it carries their
noise, about 0.55 of one estimate's noise power on a data RE with the reference weights and more
on extrapolated symbols. With NP at 0.8 of one estimate's noise, S / NP read about 1.25 times the
true SINR plus five times that noise gain, a floor of +4 to +7 dB that changes with the symbol's
weights and the RE's place between the pilots. No offset or table can absorb it, and with noise
alone at the FFT port the RLM read an effective SINR near +4 dB and never raised
``rlm_out_of_sync``.

Fix
===

The expected power of that noise, ``E = 5 x NP x G_t x G_f``, is now taken off the channel power
before the ratio (section 6.9). ``G_t`` is the noise gain of the symbol's weight word and ``G_f``
that of the RE's frequency weights (1, 10/16 or 8/16). An RE with nothing left reads -128 dB. In
the RTL the word's gain and ``U = (5 x NP x G) >> 10`` are formed beside the pipeline in five
stages, and E joins the antenna combine as one more row, so the latency stays 13 and 14 cycles.
The slot still takes 91,727 cycles from the first to the last ``sinr_valid``.

Figures
=======

``model/link_levels.py`` plays one path of equal magnitude on the four antennas, at a Doppler
shift of 1.6 kHz that the loop tracks, with Gaussian noise of 60 LSB rms per component on each FFT
sample, 30 slots of TRS on symbols 4 and 8 each followed by its strobe. The configuration is the
reset one with ``EESM_OFFSET`` at -10 dB, EESM entries ``(2^32 - 1) exp(-gamma_j / beta_c)`` with
beta 1.0, 1.3, 1.8 and 2.5, and a BLER that falls from 1 to 1e-4 across the entries, 0.5 at entry
20 + 2c. The first pass of the burst extrapolates backward (mirrored words), and the last has a
usable age 2. The table before the fix was made by the same script on the model of commit
``c12cf61``, copied into a temporary folder.

The columns give the mean, the median and the linear mean of ``sinr_db`` over the 45,864 REs of
the pass, in dB, the share of REs at -128 dB, the effective index, the BLER and the two
indications.

Before::

    true   pass      mean  median  linear  at-128  eff    bler  is  oos
      +9  age 2     +11.1    +11.0    +11.4   0.000   40   0.030   1    0
      -1  first      +7.3     +7.5     +8.4   0.000   33   0.149   0    0
      -1  age 2      +6.0     +5.8     +7.2   0.000   31   0.224   0    0
     -11  age 2      +4.9     +4.8     +6.5   0.000   29   0.322   0    0
     -51  first      +6.4     +6.8     +7.8   0.000   29   0.127   0    0
     -51  age 2      +4.8     +4.6     +6.4   0.000   27   0.183   0    0

After::

    true   pass      mean  median  linear  at-128  eff    bler  is  oos
     +29  age 2     +29.9    +29.9    +29.9   0.000   48   0.002   1    0
     +19  age 2     +19.8    +19.8    +19.8   0.000   48   0.002   1    0
      +9  age 2      +5.8     +9.6     +9.8   0.026   36   0.077   1    0
      -1  first     -51.3     -2.7     +2.6   0.412   21   0.776   0    1
      -1  age 2     -46.1     -2.2     +1.7   0.366   20   0.817   0    1
     -11  age 2     -72.0   -128.0     -0.6   0.562   15   0.939   0    1
     -51  first     -71.6   -128.0     +0.8   0.564   13   0.817   0    1
     -51  age 2     -73.9   -128.0     -0.8   0.577   12   0.847   0    1

At +29 and +19 dB the SINR reads the truth plus 0.98 dB less a few tenths for the channel's own
change between the taps. Noise alone now gives an effective index of 12 to 13 and raises
``rlm_out_of_sync``.

What is left
============

* The noise of one RE's estimate is removed only in the mean. Below about +10 dB a single RE's
  SINR spreads by several dB, and at -1 dB a third of the REs keep no signal and read -128 dB. The
  mean of ``sinr_db`` over REs is therefore far below the channel's SINR there (-46 dB at -1 dB),
  while the median reads -2.2 dB and the linear mean +1.7 dB. Below the EESM grid every RE maps to
  entry 0 whatever its code, so the floor does not reach the RLM.
* The EESM of noisy per-RE SINRs lies below that of the channel: at -1 dB the effective index is
  20 (0 dB) and at +9 dB 36 (+8 dB, against +10 dB). This was not changed.
* NP overestimates the noise on a frequency-selective channel (section 6.3), and E with it, so the
  SINR of such a channel reads slightly low. The bench's cases compare the RTL with the model bit
  for bit and do not measure this.

Tests
=====

The bench gained the case ``link_loss`` (noise alone, with the tables above), played in the edges
run, whose pass must raise ``rlm_out_of_sync`` and not ``rlm_in_sync``. Every case was generated
again. On the RTL of commit ``c12cf61`` with the new cases and bench, six runs fail with SINR
mismatches, and the edges run also reports ``pass 0 of link_loss: noise alone gives
rlm_out_of_sync 0, rlm_in_sync 0``. With the repair all ten runs pass. The model's unit checks add
the noise unit, the spread weights, noise alone (between 35% and 70% of the REs at -128 dB) and a
strong flat channel (mean within 0.3 dB of the truth plus 0.98 dB).

The new RTL check ``noise_before_symbol`` holds that the noise of a symbol is loaded before its
first RE reaches the combine. The sign-off bench builds without ``--assert``, so it was run once
with assertions on (workload and edges runs, ``LANES`` = 2 and 4), where it held, and once with
the load cut, where it failed at the first RE.

Placed alone at SS (``make unit-timing UNIT=sinr``), the SINR unit met 941 ps by +47.1 ps with
16,043 cells, against +103.8 ps and 9,531 cells before. The full synthesis grew from 86,043 cells
and 36,436 um2 (run N, commit ``c12cf61``) to 92,271 cells and 37,161 um2 with this repair alone,
and to 92,514 cells and 37,188 um2 with the BIST control repair as well (run O).
