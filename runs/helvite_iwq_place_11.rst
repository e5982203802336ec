.. ===========================================================================
.. helvite_iwq_place_11.rst    Snoop inputs free, stops' own reset synchronizers
.. ===========================================================================

==============================
helvite_iwq placement, run 11
==============================

1 Inputs and change
===================

Run 10's fix (the stops' snoop input registers left to the placer; 192
registers per side stay in the edge strips) ran together with a new commit
of the RTL, which gives each stop its own reset synchronizer for its output
gating. The top was synthesized again: 15,539 cells, 6,276 registers. The
partition views are the partition's own, as in run 10. The two changes were
not separated, so the table below cannot credit either alone. The flow ran
from synthesis to timing repair in 8 minutes 25 seconds at 4 threads,
global route, floorplan check and picture included.

2 Result
========

Worst slack -73.2 ps, TNS -656 ps, 10 endpoints failing after repair. Hold
+0.2 ps with ideal clocks. Every failing path is the asynchronous assertion
of the core reset, from ``core_rst_n`` on the west edge through a stop's
reset bypass multiplexer to that stop's transfer outputs on the east edge::

    -73.2  core_rst_n port (0.0, 115.0)
           -> fab3_srsp_valid port (694.6, 93.4), 25 cells, 610 ps
    -72.4  core_rst_n port (0.0, 115.0)
           -> fab2_gnt_credit port (694.6, 144.6), 23 cells

The budget is the SDC's one-period ``set_max_delay`` less the 640 ps output
budget, 536.5 ps for 695 um. Placement cannot shorten it while the pin and
the outputs sit on opposite edges. The clocked reset paths now pass (+176.9
ps from ``u_reset_ctrl.u_core_sync.stage2_q`` to ``rp0_ready``, +152.7 ps
from ``u_stop_3.u_gate_sync.stage2_q`` to ``fab3_srsp_valid``).

The snoop arbitration path now meets. Stop 0's snoop input register sits at
x = 296.3 um, near the arbiter. The other classes are listed below,
slack in ps.

==================================  ======  ===========================================
Path                                Slack   Start and end
==================================  ======  ===========================================
Commit payload, register to port    +81.2   ``u_stop_1.cmt_data_q[412]`` (245.4, 107.3)
                                            to ``fab1_cmt_data[412]`` at x 0, 8 cells
Snoop input, port to register       +128.4  ``fab0_snp_valid`` to ``u_stop_0.snp_valid_q``
                                            (296.3, 111.9), 6 cells
Stop snoop FIFO to broadcast        +150.0  ``u_stop_2.u_snp_fifo.count_q[2]`` (362.6,
                                            116.2) to ``u_snoop_arb.bcast_addr_q[43]``
Broadcast to partition              +182.6  ``u_snoop_arb.bcast_addr_q[14]`` (362.8, 96.3)
                                            to ``u_part_0/snp_addr[14]``, 16 cells
APB holding register                +154.6  ``u_apb_regs.u_slave.request_port[0]`` to
                                            ``u_apb_regs.u_block.hold_q[19]``, 21 cells
Partition ready to port             +170.2  ``u_part_5/rp_ready`` through the reset gate
                                            to ``rp5_ready``
==================================  ======  ===========================================

The commit payload registers and now the snoop input registers sit up to
about 300 um from their pins (stop 0's snoop input register at x = 296.3
um), against the plan's stop registers at the die edge. The port budgets
hold for these placements, with 81 ps and more.

Global route: 2 tracks of overflow on 2 gcell edges (tightest 94%, at 482.2,
155.0 um). The cut through the keep-out (x = 231.7 um) carries 876 nets
below it (39%, M4 48%) and 383 above (17%), 28% of the 4,496 horizontal
tracks beside it. The grid's supply check found all shapes of VDD and VSS
connected and no unconnected supply pin, and the placement had no
violation. The floorplan check passed every item, the four chains holding
1,565 flops each.

3 Before and after
==================

======================  ==========  ==========
Figure                  Run 10      Run 11
======================  ==========  ==========
Worst slack             -189.6 ps   -73.2 ps
TNS                     -2,639 ps   -656 ps
Failing endpoints       53          10
Overflow (tracks)       2           2
Standard cell area      5,107 um2   5,049 um2
======================  ==========  ==========

4 Open points
=============

* ``core_rst_n`` to the east edge's transfer outputs misses by 56 to 73 ps.
  It needs a change of RTL, pin or constraint, not of placement.
* The cut below the keep-out carries twice the nets above it: stop 1's
  payload registers sit below it (``u_stop_1.cmt_data_q[412]`` at y 107.3).
* No clock tree, no hold at real latencies, no fast corner, no detailed
  routing. The M8 and M9 resistance hook for the final report was not run.
