==========================
Record: RTL freeze
==========================

1 Frozen RTL
============

The RTL is frozen again at commit ``9889b56``. It adds to the RTL of the first freeze
(``f3ed13b``) the fixes of DR-14 (TRS bursts kept apart by slot and symbol tags), DR-15 (Doppler
range of +-2 kHz from the in-slot lag refined by the one-slot lag) and DR-17 (backward
extrapolation for a pass without the older tap), with the fixes of their review findings DR-34
to DR-39 and DR-41, and the fixes of DR-28 (``CTRL.tables_ready`` ignored during BIST) and DR-33
(a BIST start refused during a table access). The architecture change had its own review before
it was built (``doc/design_review.rst``). The sign-off command measured the figures below on
this RTL with ``--only design,bench,coverage,mutants``.

==============================  =========================  ==================
Figure                          Value                      Limit
==============================  =========================  ==================
Line coverage                   99.35%                     at least 90%
Branch coverage                 98.05%                     at least 90%
Coverage exclusions             none                       each with a reason
Mutants caught                  100%, control 90%          as locked
Bench runs                      12 of 12 pass              all
Bench run time                  47 s (machine loaded)      40 s
Synthesized cells               92,789                     150,000
==============================  =========================  ==================

The bench's twelve runs took 47 s in all, over the 40 s of the specification, on a machine
whose load average was 6 to 8. The same runs took 34.8 s before the second review's checks on a
lighter load. The time has not been measured on an idle machine and stands as a miss.

The first freeze, at ``f3ed13b``, is the RTL of run E and of the closure runs F to H. Its
figures were 99.4% of lines, 98.6% of branches and 91,928 synthesized cells. An RTL change after
this point names its reason (a report, a review finding or a failing test) in the commit and in
``runs/``. DR-16 and DR-40 stay open as stated operating conditions.

2 Frozen die
============

Run E's routed database holds 14,032 um2 of cells, 256 um2 of taps and 25,983 um2 of macros,
40,271 um2 in all. At 53% of the core this needs 75,983 um2 of core. With the 2.16 um core
margin, the height rounded up to whole row pairs (0.54 um) and the width to whole sites
(0.054 um) at 1.5:1, the die is 344.25 x 229.50 um and the core 339.93 x 225.18 um. The same
area on that core is 52.6%. The die is a goal of the sign-off configuration from now on, and
``flow/floorplan.py`` builds it. Run E has the earlier die of 340.20 x 226.80 um.
