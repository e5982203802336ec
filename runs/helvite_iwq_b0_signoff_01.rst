.. ===========================================================================
.. helvite_iwq_b0_signoff_01.rst    Whole sign-off of the top's B0 ECO
.. ===========================================================================

=====================================================
helvite_iwq_b0 whole sign-off of the B0 ECO, run 01
=====================================================

1 Run
=====

``signoff run signoff/helvite_iwq_b0.toml -j 13 --record`` judged the B0 top
that ``make b0-handoff`` built from the A0 layout of routing run
``helvite_iwq_route_09`` (run 14's build, record ``b0_eco_02``), whole, both
modes at every corner, ``drc`` on all its windows included, on the B0
partition's views and after run ``iwq_part_b0_signoff_01`` had passed, with
the locked limits beside the checkout. It took 48 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  ir           2 of 2 items passed, 1495 s
    PASS  mutants      2 of 2 items passed, 2067 s
    PASS  drc          3 of 3 items passed, 2864 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS helvite_iwq_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

2 Figures
=========

The figures of this run are compared with those of the A0 run on the same
start in the table below.

==============================  =====================  =====================
Figure                          A0, run 06             B0, this run
==============================  =====================  =====================
Hold uncertainty                5 ps                   10 ps
Setup WNS, func SS              +82.5 ps               +82.5 ps
Hold WNS, SS / FF               +40.3 / +12.2 ps       +35.3 / +7.2 ps
Worst slew, SS                  107.1 ps (limit 160)   107.1 ps (limit 110)
Static drop VDD / VSS           1.46% / 1.20%          1.46% / 1.20%
Power, workload at TT           613.9 mW               613.9 mW
Cells added / resized / moved   n/a                    46 / 4 / 0 (0.08%)
==============================  =====================  =====================

The goals held the bench rates, the die to 185,587 um2 (at most 185,770),
the ECO's share of changed cells to 0.082% (at most 3%) and removed cells to
0. One control mutant survives, the free decode of snoop entry 121 held at 1,
which no test at the pins can see (README, open items).
