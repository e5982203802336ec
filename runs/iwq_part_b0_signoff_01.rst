.. ===========================================================================
.. iwq_part_b0_signoff_01.rst    Whole sign-off of the partition's B0 ECO
.. ===========================================================================

==================================================
iwq_part_b0 whole sign-off of the B0 ECO, run 01
==================================================

1 Run
=====

``signoff run signoff/iwq_part_b0.toml -j 6 --record`` judged the B0
partition that ``make b0-handoff`` built from the A0 layout of routing run
``iwq_part_route_06`` (record ``b0_eco_02``), whole, both modes at every
corner, with the locked limits beside the checkout and the A0 database as
the frozen start. It took 22 minutes beside other runs::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 113 s
    PASS  electrical   13 of 13 items passed, 359 s
    PASS  drc          3 of 3 items passed, 1291 s
    PASS  mutants      2 of 2 items passed, 1323 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS iwq_part_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the B0 figures to ``runs/signoff.csv``, so that a later run
is judged against them.

2 Figures
=========

The figures of this run are compared with those of the A0 run on the same
start in the table below.

==============================  =====================  =====================
Figure                          A0, run 06             B0, this run
==============================  =====================  =====================
Hold uncertainty                5 ps                   10 ps
Setup WNS, func SS              +172.7 ps              +172.7 ps
Hold WNS, SS / FF               +31.0 / +14.6 ps       +19.2 / +9.6 ps
Worst slew, SS                  114.9 ps (limit 160)   101.9 ps (limit 110)
Static drop VDD / VSS           0.80% / 0.79%          0.80% / 0.79%
Power, workload at TT           73.866 mW              73.866 mW
Cells added / resized / moved   n/a                    18 / 7 / 0 (0.09%)
Surviving mutants               1 (control)            0
==============================  =====================  =====================

The goals held the die to 14,009 um2 (at most 14,010), the ECO's share of
changed cells to 0.092% (at most 3%) and removed cells to 0. The testbench
of this checkout counts the register files' reads, which caught the control
mutant that survived the A0 run.
