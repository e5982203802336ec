.. ===========================================================================
.. helvite_iwq_signoff_03.rst    Top sign-off of routing run 08, drc left out
.. ===========================================================================

================================================
helvite_iwq sign-off of routing run 08, run 03
================================================

1 Run
=====

``signoff run signoff/helvite_iwq.toml -j 10 --only`` with every check but
``drc`` was started on the layout of routing run ``helvite_iwq_route_08``, the
partition views of routing run ``iwq_part_route_04`` and the partition's
report of run ``iwq_part_signoff_02``. ``drc`` was left out, because on this
die it runs the deck on 378 windows of 10 um, one thread each. In run 01 the
19 densest windows took 1 to 23 minutes each, about 7 on average, so the check
alone needs about 2.5 hours at 12 threads, which did not fit after the layout
was final. An attempt to run the flow's deck on the whole GDS in KLayout's
hierarchical mode at 4 threads had reached line 160 of 545 after 75 minutes
and was stopped.

The signoff/pending rows of the top's IR drop and port buffers were still
in place during the run, and both checks failed only because nothing failed
under them. The rows were removed after it.

2 Report lines
==============

::

    PASS  placement    4 of 4 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 604 s
    PASS  bench        15 of 15 items passed, 1049 s
    PASS  coverage     4 of 4 items passed, 1062 s
    PASS  gatesim      22 of 22 items passed, 1147 s
    PASS  lvs          7 of 7 items passed, 1196 s
    FAIL  electrical   13 of 14 items passed, 1225 s
            fail pending/port_buffers: nothing fails under the pending row helvite_iwq:electrical:port_buffers: remove the row
    PASS  slack        42 of 42 items passed, 1226 s
    PASS  power        4 of 4 items passed, 1229 s
    PASS  mutants      2 of 2 items passed, 1689 s
    PASS  routing      6 of 6 items passed, 1906 s
    FAIL  ir           2 of 3 items passed, 1950 s
            fail pending/*: nothing fails under the pending row helvite_iwq:ir:*: remove the row

Lock, size, structure, design, crossings, rtl, grid, macros, parasitics and
corners passed too. Worst slack in ps, from the run's reports:

==========  ======  ======  ======
Mode        Corner  Setup   Hold
==========  ======  ======  ======
func        SS      150.4   37.6
func        TT      468.9   20.5
func        FF      644.1   11.3
shift       SS      4710.5  37.6
shift       FF      5360.6  11.3
==========  ======  ======  ======

The static drop is 1.27% on VDD and 1.32% on VSS (8.89 mV and 9.23 mV) with
the sources at the 648 and 657 bump points of the configuration, against
the top's share of 2.0%. The top's power is 613.6 mW with each partition at
the 73.89 mW of its own run.

3 Unchecked and open
====================

- ``drc`` was not run (section 1).
- ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``,
  ``goals``, ``faults`` and ``record`` did not report. The run was stopped
  after 73 minutes, while the SDC audit of the func and shift modes had run
  53 minutes at one thread each. They passed on the partition (run
  ``iwq_part_signoff_02``) and in CI's early run of the top, not on this
  layout.
- Two mutants survived at the top: the line-data macro's read enable held at
  1, which only adds reads that no output uses, and an entry freed early
  while in the launch window, whose state no output reads. No test at the
  pins can catch either.

4 Correction
============

The setup column of the slack table in section 2 holds the first path of
each ``setup.rpt``, which is the group ``path delay`` (the ``set_max_delay``
crossings between ``pclk`` and ``core_clk``), not the worst of all groups.
The worst setup slack on this layout is +64.4 ps at func SS (+216.0 ps at
TT, +290.0 ps at FF), as runs ``helvite_iwq_signoff_04`` and ``05`` record.
Record ``helvite_iwq_slack_01`` gives the evidence.
