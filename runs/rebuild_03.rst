.. ===========================================================================
.. rebuild_03.rst    make signoff from a fresh clone, locked limits beside
.. ===========================================================================

====================================================
make signoff from a fresh clone with the lock, 03
====================================================

1 Run
=====

Commit ``b8cde23`` was cloned into a folder beside the locked limits, with
an empty build folder, and ``make signoff NUM_CORES=8 TOP_THREADS=8
SIGNOFF_CORES=12`` was run with an empty ``HOME``. It rebuilt both levels
from the RTL, ran both whole sign-off runs and the own checks, and took 88
minutes (16:44 to 18:12). Unlike record ``rebuild_02``, ``lock`` and
``record`` were judged::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iwq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS helvite_iwq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL  flat timing: func_fast hold -10.2 ps; shift_fast hold -7.4 ps
    FAIL  checks: checks-flat

The command exited with 2, because the own flat timing check failed, as in
run ``checks_05``. Every other own check passed with the figures of that run.

2 Comparison
============

The clone's hand-off DEF, netlist and Liberty views of both levels are the
same files, byte for byte, as those of the working build of routing runs
``iwq_part_route_06`` and ``helvite_iwq_route_09`` (run 14), which sign-off
runs ``iwq_part_signoff_06`` and ``helvite_iwq_signoff_06`` judged. The
recorded figures matched ``runs/signoff.csv`` within sign-off's tolerances,
and every figure in the README's table was repeated.
