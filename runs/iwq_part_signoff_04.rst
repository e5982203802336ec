.. ===========================================================================
.. iwq_part_signoff_04.rst    Partition sign-off of make signoff, fresh clone
.. ===========================================================================

===============================================
iwq_part sign-off from a fresh clone, run 04
===============================================

1 Run
=====

``signoff run signoff/iwq_part.toml -j 13 --record`` ran whole, both modes
and every corner, as the first sign-off step of ``make signoff`` in a fresh
clone of commit ``e2ad0bd`` (record ``rebuild_02``), on the partition that
the same command had built. It took 908 s. The verdict was SIGNOFF PASS, 26
checks passed and eight not applicable.

``lock`` was not applicable in the clone, whose folder has no locked limits
beside it, so sign-off compared nothing. In the
working checkout the same configuration passed ``lock`` on the same layout
(run ``iwq_part_signoff_03``).

2 Report lines
==============

::

    PASS  electrical   13 of 13 items passed, 83 s
    PASS  slack        36 of 36 items passed, 84 s
    PASS  lvs          7 of 7 items passed, 109 s
    PASS  routing      6 of 6 items passed, 239 s
    PASS  sdc          22 of 22 items passed, 351 s
    PASS  coverage     4 of 4 items passed, 603 s
    PASS  bench        10 of 10 items passed, 628 s
    PASS  gatesim      14 of 14 items passed, 657 s
    PASS  drc          3 of 3 items passed, 676 s
            note: the deck ran on 36 of the die's 153 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 687 s
            note: survivor 95 (control): rtl/part/iwq_ingress.sv:139: u_ingress.active_q stuck at 1
    PASS  ir           2 of 2 items passed, 908 s
    SIGNOFF PASS iwq_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

3 Figures
=========

The 16 recorded figures and the worst slack of every mode and corner equal
those of run ``iwq_part_signoff_03`` (setup +121.7 ps at func SS, hold
+8.6 ps at FF, cell area 3,846.8 um2, power 73.886 mW), and
``runs/signoff.csv`` came out the same file.

4 Unchecked and open
====================

The same as in run ``iwq_part_signoff_03``: one surviving mutant that no
test at the pins can see, and the B0 ECO not made.
