.. ===========================================================================
.. rebuild_01.rst    Both levels rebuilt on a machine with no earlier build
.. ===========================================================================

==========================================
Rebuild of both levels and make signoff, 01
==========================================

1 Run
=====

The machine held no build folder. At commit ``87416c2`` with a clean tree,
``make handoff NUM_CORES=8 TOP_THREADS=8`` built both levels from the RTL
to GDS and the hand-off views in 8 minutes 43 seconds (10:39:45 to 10:48:28
UTC): the partition's stages took 99 s and the top's 386 s by their stamps.
Then, at commit ``56cf83a``, which changes only the ``signoff`` target's
options, ``make signoff SIGNOFF_CORES=13 SIGNOFF_ARGS=--record`` found the
hand-off up to date and ran the partition's sign-off (run
``iwq_part_signoff_03``), the top's (run ``helvite_iwq_signoff_04``) and
``make checks``, in 69 minutes.

2 Same layouts
==============

The rebuilt layouts give the figures of the landed ones:

- The partition's sign-off recorded the same 16 figures as run
  ``iwq_part_signoff_02`` on routing run ``iwq_part_route_04``, and its
  slow and fast views give ``cmt_valid`` the same clock-to-output (407.4 and
  219.8 ps).
- Flat timing across the top (``make checks-flat``, 511 s) gave the figures
  of run ``checks_03`` on routing run ``helvite_iwq_route_08``: setup +57.6
  and +276.2 ps, hold +27.9 and +4.5 ps in func at the slow and fast corners,
  hold +33.2 and +6.3 ps in shift.
- The top's clock report gave 504.6 ps of mean insertion and 43.0 ps of
  skew at the slow corner, with the partitions' latest registers +18.9 to
  +28.2 ps from the top's mean, as in routing run 08's record.

The committed rewrite of the top's ``pdn.tcl`` and the comment in its
``clock_tree_post.tcl``, which route 08 was not built with, therefore leave
the layout as it was. No byte comparison was made, since the landed layout
was no longer on any machine.

3 Result
========

``make signoff`` exited 1, for two reasons:

- The top's sign-off said SIGNOFF FAIL only on its stale pending row of
  ``drc`` (the check passed on all 378 windows).
- ``make checks`` failed its clock check, because nothing had made the
  clock reports that it reads: ``checks-clock`` had no prerequisite, and
  each earlier run had made the reports by hand. The check now makes them
  first (``iwq_part-clock-report``, ``top-clock-report``); run by hand
  after the fix, it took 25 s and passed.

Every other own check passed, the IR split among them (0.80% of the
partition's 1.0% and 1.32% of the top's 2.0%). The pending rows of the top's
``drc`` and of the IR split were removed, and ``make signoff`` was run again
from a fresh clone (record ``rebuild_02``).
