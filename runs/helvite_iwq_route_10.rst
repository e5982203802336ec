.. ===========================================================================
.. helvite_iwq_route_10.rst    Top of revision D0, hold target and chains
.. ===========================================================================

==================================================
helvite_iwq layout of revision D0, run 10
==================================================

1 Cause
=======

Revision D0 lays the top out again on the D0 partition's views, with the
APB slave's repair, the chains that change clock only through lockup
latches, the constraints that state B0's limits alone and the 32 spare
groups placed after global placement. The first run (commit ``96b5503``,
``make handoff NUM_CORES=8 TOP_THREADS=8``) stopped in the final report:

.. code-block:: text

   [WARNING DRT-9910] 190 violations are left after 7 rounds; this call does not close the route.
   [ERROR RCX-0577] 136 faults of the layout; no parasitics are kept.

Every violation lay within x 20 to 60 um and y 260 to 280 um, in the north
edge strip over partition 0 (102 shorts, 77 end-of-line and 11 other
spacing faults, mostly on M2 and M4). The strip held about 130 ``BUFx4``
hold buffers there beside the port buffers. The top's repairs had inserted
2,254 hold buffers after the tree and 3,309 after global routing, most on
the root-port inputs in the north and south strips. The hold margin of 8
ps now came on top of the SDC's 10 ps instead of A0's 5 ps, a target of 18
ps where A0's flow had 13 ps.

2 Change
========

``HOLD_SLACK_MARGIN`` of the top is 3 ps, which gives the 13 ps target of
the A0 flow again (commit ``32b7215``). The closing ECO still works the
fabric inputs to their flat slack.

3 Result
========

The runs are compared in the table below, from the flow's logs and final
report.

===================================  ==================  ==============
Figure                               Margin 8 ps         Margin 3 ps
===================================  ==================  ==============
Hold buffers after the tree          2,254               350
Hold buffers after global routing    3,309               3,138
Detailed routing                     190 left, 386 s     Clean, 19 s
Setup slack, flow's final report     n/a                 +35.5 ps
===================================  ==================  ==============

The closing ECO then added 10 hold buffers and one more cell and resized
one, 12 cells of 59,783 (0.020%), and its netlist was proved equal to the
routed one (``make top-close-check``, exit 0). The chains of the top are
four of 1,565 flops, with the 52 ``pclk`` flops of the APB slave in one
block between ``scan_lockup_34_0`` and ``scan_lockup_34_1``; the placed
check passed.

The same layout was built again in the fresh clones of record release_03,
byte for byte, and its sign-off figures are given there.

4 Not checked here
==================

The first run's layout was not signed off. Whether a margin between 3 and
8 ps would also route clean was not tried.
