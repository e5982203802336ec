.. ===========================================================================
.. helvite_iwq_place_07.rst    Reset synchronizer freed, root-port nets held
.. ===========================================================================

=============================
helvite_iwq placement, run 07
=============================

1 Change
========

Run 06's two fixes, from the floorplan on: the edge strips take only the
stop units' own registers (296 on each side), and the 5,200 nets that join
a top pin straight to the partition pin beneath it are dont-touch.

2 Result
========

The worst slack after repair rose from -139 to -63 ps, TNS from -1,549 to
-576 ps, with 10 endpoints failing. No hold buffer was inserted. The
root-port inputs miss the generated view's hold arc by 8 ps with ideal
clocks, which is left to the partition's real views and the clock tree.

The failing endpoints are still the east edge's reset-gated valids and
credits. The placer put the core reset synchronizer at (39.9, 111.9) um,
beside ``core_rst_n``, since its bypass multiplexer also reads that pin::

    -63.4  u_reset_ctrl.u_core_sync.stage2_q (39.9, 111.9)
           -> fab2_cmt_valid port (701.5, 143.5), 22 cells
     -8.5  core_rst_n port (0.0, 113.9)
           -> fab2_cmt_valid port (701.5, 143.5), 21 cells

The first is a clocked path with 501.5 ps (1,176.5 - 640 - 35) for 660 um
of wire and the gate. The second is the asynchronous assertion, bounded by
the SDC's one-period ``set_max_delay`` less the 640 ps output budget, 536.5
ps for 700 um from the west edge to the east edge.

======================  ==========  ==========
Figure                  Run 06      Run 07
======================  ==========  ==========
Worst slack             -139.0 ps   -63.4 ps
TNS                     -1,549 ps   -576 ps
Failing endpoints       12          10
Hold buffers            5,176       0
Standard cells          47,547      42,505
Standard cell area      5,356 um2   5,057 um2
======================  ==========  ==========

3 Fix
=====

Run 08 holds the core reset synchronizer's two flops within 10 um of the
spine centre, where its output is at most about 360 um from any edge. The
asynchronous path from ``core_rst_n`` is fixed by the pin's place on the
west edge and is left as a finding for the RTL and its constraints.
