.. ===========================================================================
.. helvite_iwq_route_08.rst    Top routed against the rebuilt partition
.. ===========================================================================

=============================================================
helvite_iwq layout on the partition of routing run 04, run 08
=============================================================

1 Cause and fix
===============

Run ``helvite_iwq_route_07`` was routed against a frozen copy of the views
of partition routing run 03. The partition was then rebuilt (run
``iwq_part_route_04``): its registers sit 38 ps later at the slow corner,
its input registers are clocked 35 ps ahead of its tree, and its views give
26 to 75 ps more clock-to-output. The first top routed against the new views
with the earlier top flow missed hold by 4.6 ps on 107 endpoints, all of them
ports that ran straight into a partition pin, such as ``rp4_hdr[6]`` into
``u_part_4/rp_hdr[6]``.

The top was built again from synthesis with the flow of run 07 and the new
views (``make top-handoff TOP_THREADS=8``), and then from the tree once more
after the step that buffers the ports that placement leaves bare. The edge
strips' port buffers give each of those inputs its own cell delay, and the
tree builder balanced the top's registers against the partitions' new
latency.

2 Result
========

The figures of sign-off run ``helvite_iwq_signoff_03`` on this layout are
compared with run 07's own judge runs, on the old views, in the table below.

=========================  ==================  ==================
Figure                     Run 07, old views   Run 08, new views
=========================  ==================  ==================
Setup, func SS             +80.6 ps            +64.4 ps (1)
Hold, func FF              +8.2 ps             +11.3 ps
Drop VDD / VSS             1.27% / 1.32%       1.27% / 1.32%
Ports without a buffer     0                   0
Global route overflow      3                   0
Router markers             0                   0
=========================  ==================  ==================

(1) First given here as +150.4 ps, the worst of the report's first path
group; record ``helvite_iwq_slack_01`` explains the correction.

The clock report gives the top's registers a mean insertion of 504.6 ps at
the slow corner with 43.0 ps of skew, and the partitions' latest registers
18.9 to 28.2 ps after that mean::

    core_clk registers      6219 pins  min  481.8  max  524.9  mean  504.6  skew  43.0 ps
    partitions' latest registers +18.9 to +28.2 ps from the top's core_clk mean 504.6 ps

3 Unchecked
===========

After this layout was made, a comment in ``clock_tree_post.tcl`` and a
rewrite of ``pdn.tcl`` that draws the same grid were committed, so ``make``
rebuilds this level from the grid stage. That rebuild was started and
stopped, and was not compared with this layout. ``drc`` was not run on this
layout.
