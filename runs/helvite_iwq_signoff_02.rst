.. ===========================================================================
.. helvite_iwq_signoff_02.rst    Power and IR drop of the routed top
.. ===========================================================================

======================================
helvite_iwq sign-off, run 03
======================================

1 Run
=====

``signoff run signoff/helvite_iwq.toml --only power,ir -j 3`` was run on the
layout of routing run 04 after the power sources were moved onto the M9
straps (VDD at x = 8.2 + 43.2 i, VSS at 26.6 + 43.2 i, three points under
each pad, six rows 43.2 um apart). Run 02 had left ``ir`` unjudged because
the sources lay between the straps.

2 Result
========

::

    PASS  power        4 of 4 items passed, 472 s
            fail drop/VDD: 12.928 % (at most 2), 90.5 mV at u_part_0 (83.16, 222.297)
            fail drop/VSS: 11.736 % (at most 2), 82.2 mV at u_part_4 (83.16, 45.927)
    figures: power_mw=612.75

The block draws 612.8 mW at the workload's activity, 590.9 mW of it in the
partitions (their own runs' power, with 2 mW a register file), and the top's
own logic 21.9 mW. Both rails miss the top's 2.0% share by about six times.
The worst points lie in the middle of a west partition of each row, where
the partition's M6 supply pins meet the top's mesh.

3 Diagnosis and what follows
============================

Nearly all of the current enters the partitions, and it reaches their M6
straps only through the top's M7 straps, which the top's grid script lays
0.544 um wide every 21.6 um. Each partition of about 74 mW is then fed through
a few narrow straps and their vias, and the drop was read at the partitions'
middles. The voltage map was not examined further. The next layout should
give the M7 straps over the partitions more width and a pitch nearer the
partitions' own M6 straps, and place bump rows over each partition. This was not
run in this session. The miss stands in the pending list with its figure.
