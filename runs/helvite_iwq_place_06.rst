.. ===========================================================================
.. helvite_iwq_place_06.rst    First placement of the top's RTL
.. ===========================================================================

=============================
helvite_iwq placement, run 06
=============================

1 Inputs
========

The top's RTL and constraints had landed, so from this run on the flow
starts from the project's own synthesis of ``rtl/top`` (the partition kept
as a black box) and from ``constraints/helvite_iwq.sdc``. The partition
views are still the LEF and slow Liberty generated from the planned
outline, so every timing figure here is an estimate.

First synthesis of the top: 15,428 cells, 6,268 of them registers (the plan
estimates 16,000 cells, review finding R11). The scan swap made 6,260 scan
flops, keeping the two synchronizer first stages of the APB crossing and
the reset synchronizers. The four chains hold 1,565 flops each.

2 Result
========

Setup missed by 139 ps after the flow's timing repair, TNS -1,549 ps on 12
endpoints. All of them are reset-gated transfer outputs on the east edge and
over partitions 3 and 7::

    -139.0  u_reset_ctrl.u_core_sync.stage2_q (15.6, 109.2)
            -> fab3_srsp_valid port (701.5, 92.3), 30 cells
    -122.2  u_reset_ctrl.u_core_sync.stage2_q (15.6, 109.2)
            -> rp7_ready port (572.5, 0.0), 32 cells
     -71.3  core_rst_n port (0.0, 113.9)
            -> fab3_srsp_valid port (701.5, 92.3), 28 cells

The synchronized core reset gates ``rp{p}_ready`` and the fabric valids and
credits, so its second stage drives outputs on all four edges. The region
script had taken that flop into the west strip, because it starts paths to
stop 0's and stop 1's outputs, which put it 686 um from the east-edge
outputs. The budget of such a path is 1,176.5 - 640 - 35 = 501.5 ps.

The placement repair also inserted 5,176 hold buffers on the root-port
nets, which run from a top pin straight down into the partition pin beneath
it. With ideal clocks a port's zero minimum input delay misses the
generated view's 5 ps hold arc, and the only rows for those buffers are in
the spine, 84 um away.

3 Fix
=====

The strips now take only the stop units' own registers (``u_stop_{s}``),
which leaves the reset synchronizer to the placer. Nets that join a top pin
straight to the partition pin beneath it are marked dont-touch when the pins
are placed. Run 07 starts again from the floorplan with both changes.

Not checked: the partitions' real views, hold after a clock tree.
