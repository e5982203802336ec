.. ===========================================================================
.. iwq_part_route_05.rst    Partition on the 52% outline, first layout
.. ===========================================================================

==============================================
iwq_part layout on the 52% outline, run 05
==============================================

1 Change
========

The locked limits give the partition a die of at most 14,010 um2, the
outline that 52% utilization takes from the areas measured at RTL freeze
(Helvite-IWQ specification, section 11.5). The core went from 162.0 x 81.0
um to 160.92 x 80.46 um (2,980 sites by 298 rows), in a 165.24 x 84.78 um
die (14,009 um2). Nothing else changed: the macro row, pins, taps and grid
follow from the scripts, which find their objects by query. The floorplan
printed::

    core from the area     161.460 x 80.730 um
    core                   160.920 x 80.460 um
    utilization routed        52.0 %  (target 52%)

2 Result
========

The chain to the hand-off took about 2 minutes with ``NUM_CORES=8``. The
flow's final report gave setup +162.3 ps, hold +11.6 ps, 0 router markers
and 0 antenna violations, but six slew violations against 160 ps, all on
the register files' clock buffers::

    clkbuf_macro_5/Y                      160.00  167.01   -7.01 (VIOLATED)
    clkbuf_macro_7/Y                      160.00  166.94   -6.94 (VIOLATED)
    clkbuf_macro_3/Y                      160.00  166.57   -6.57 (VIOLATED)

The clock hook gives each macro a buffer that copies the nearest buffer on
the clock port's net. On this outline the tree builder put a BUFx4 beside
a BUFx12 on that net, and the macros at the channel's east end took BUFx4
copies, too weak for a macro's clock pins. The hook now places a BUFx12 for
every macro, the size that every earlier layout had taken by the copy (run
``iwq_part_route_06``). The layout was discarded.
