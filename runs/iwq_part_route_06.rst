.. ===========================================================================
.. iwq_part_route_06.rst    Partition on the 52% outline, macro clock BUFx12
.. ===========================================================================

==============================================================
iwq_part layout on the 52% outline with macro BUFx12, run 06
==============================================================

1 Change
========

Run ``iwq_part_route_05`` on the 160.92 x 80.46 um core, with each register
file's clock buffer a BUFx12 (``flow/common/clock_tree_post.tcl``) instead
of a copy of the nearest buffer on the clock port's net. The chain reran
from the floorplan, because the SDC had gained the B0 revision switch (A0's
constraints unchanged), which changed the synthesis stamp. It took about 2
minutes with ``NUM_CORES=8``.

2 Result
========

The table below compares the layouts of runs 04 (162.0 x 81.0 um core), 05
and 06, from the flow's final report. The sign-off figures of this layout
are those of run ``iwq_part_signoff_05``.

==================================  ==============  ==============  ==============
Figure                              Route 04        Route 05        Route 06
==================================  ==============  ==============  ==============
Core, um                            162.0 x 81.0    160.92 x 80.46  160.92 x 80.46
Die area, um2                       14,191          14,009          14,009
Setup, flow's report                +108.4 ps       +162.3 ps       +161.8 ps
Hold, flow's report                 n/a             +11.6 ps        +13.7 ps
Slew violations against 160 ps      0               6               0
Standard cell area                  3,846.8 um2     3,899.6 um2     3,899.9 um2
Utilization, flow's measure         n/a             51.8%           51.8%
Router markers                      0               0               0
==================================  ==============  ==============  ==============

The macro clock buffers now all hang on ``clknet_leaf_0_core_clk``, the
nearest net of the clock port's buffers to the macro row, and the flow
reports no slew, capacitance or fanout violation.
