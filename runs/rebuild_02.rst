.. ===========================================================================
.. rebuild_02.rst    make signoff from a fresh clone
.. ===========================================================================

=============================================
make signoff from a fresh clone, rebuild 02
=============================================

1 Run
=====

Commit ``e2ad0bd`` was cloned into a new folder under ``/var/cache``, with
its own empty ``build/`` (not a link), and
``make signoff NUM_CORES=8 TOP_THREADS=8 SIGNOFF_CORES=13 SIGNOFF_ARGS=--record``
was run there. The command built both levels from the RTL to GDS and the
hand-off views (12:03 to 12:11 UTC; stages 99 s for the partition and 407 s
for the top, 56 s of them the top's new abstract and timing views), then ran
the partition's sign-off (run ``iwq_part_signoff_04``), the top's (run
``helvite_iwq_signoff_05``) and ``make checks`` (run ``checks_04``). It ended
at 13:26 UTC, 83 minutes after it started, and exited 0:

::

    SIGNOFF PASS iwq_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS helvite_iwq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  checks

``lock`` is not applicable in a folder that has no locked limits beside it;
in the working checkout both configurations passed it on the same layouts
(runs ``iwq_part_signoff_03`` and ``helvite_iwq_signoff_04``).

2 Same files
============

Every hand-off file of both levels that record ``rebuild_01`` built in the
working checkout came out byte for byte the same in the clone (DEF,
database, netlist, SPEF, SDC, the partition's LEF and its three timing
views, and the top's LEF and three timing views written after the fix),
but for the two GDS files, whose headers carry the time they were written.
``runs/signoff.csv`` came out the same file in both places.

3 Hand-off views
================

``build/iwq_part/final`` and ``build/helvite_iwq/final`` each hold the GDS,
the abstract LEF, Liberty views for the slow, typical and fast corners, the
netlist, the SPEF, the final SDC and the SDC that the views were written
from. Each timing view was written in a session of its own with that
corner's libraries alone. The top's views give ``fab0_cmt_valid`` 740.3,
536.1 and 419.1 ps of clock-to-output at the smallest load and slew. They
leave out the top SDC's four exceptions between ``pclk`` and ``core_clk``
(the tools notes), so they may be tighter than the block on those
crossings.
