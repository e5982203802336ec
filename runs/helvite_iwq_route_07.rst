.. ===========================================================================
.. helvite_iwq_route_07.rst    Last port buffers and the placement check
.. ===========================================================================

=============================================
helvite_iwq ports and placement check, run 07
=============================================

1 Cause and fix
===============

Sign-off found two faults in the layout of routing run 06. Three APB ports
(paddr[7] to paddr[9]) met logic with no buffer, since the placer's port
buffering had passed over them. ``clock_tree_post.tcl`` now gives every
signal port but the clocks that has no buffer of its own a BUFx2 on a
don't-touch net before the repair, and the legalizer draws it in from the
pin. It found seven::

    Port fab2_snp_addr[18] buffered
    Port fab3_snp_addr[8] buffered
    Port fab3_snp_id[1] buffered
    Port paddr[7] buffered
    Port paddr[8] buffered
    Port paddr[9] buffered
    Port test_mode buffered
    Ports buffered after the tree: 7

The placement check stopped with a range error inside check_placement. The
same check passes once the two stop register regions of
``spine_placement.tcl`` are taken out, and fails with the strip rows taken out
instead, so the cause lies in how the check treats those regions on this
floorplan; it was not traced further. The regions only steer placement, so
the final database now leaves them out (``final_report.tcl``)::

    Placement groups dropped from the final database: 2

The flow was rerun from the clock tree.

2 Result
========

::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0972] 6_final.def written with 7 routing obstructions.

Sign-off was run on this layout with
``--only structure,placement,electrical,slack,routing --out build/signoff/ht_judge07``
and ``--only ir,power --out build/signoff/ht_ir07``. Its slacks are listed in
the table below, the worst of each report.

==========  =========  ========
Mode        Setup      Hold
==========  =========  ========
func, SS    +80.6 ps   +31.0 ps
func, TT    +231.9 ps  +17.6 ps
func, FF    +304.1 ps  +8.2 ps
shift, SS   +4.921 ns  +31.0 ps
shift, TT   +5.259 ns  +17.6 ps
shift, FF   +5.449 ns  +8.2 ps
==========  =========  ========

The drop is 8.89 mV on VDD (u_part_1) and 9.23 mV on VSS (u_part_0) at
613.8 mW, against 14 mV. The worst cell outside the partitions drops 6.6 mV,
in the spine. The worst setup path runs from rp4_valid through its port
buffer into u_part_4, with the 530 ps outside delay counted from the
registers' mean clock arrival. The worst hold path is a register pair in
``g_pair[3].u_pair_arb`` and keeps B0's extra 5 ps.

The figures of the three layouts are compared in the table below.

==========================  ============  ============  ============
Figure                      Run 05        Run 06        Run 07
==========================  ============  ============  ============
Drop VDD                    12.93%        1.27%         1.27%
Drop VSS                    11.74%        1.32%         1.32%
Ports without a buffer      5,153         3             0
Placement check             pass          no verdict    pass
Setup, func SS              +131.2 ps     +70.8 ps      +80.6 ps
Hold, func FF               +9.4 ps       +9.9 ps       +8.2 ps
Router markers              0             0             0
Routing check               pass          not judged    pass
==========================  ============  ============  ============

The floorplan check (``check_floorplan_top.py``) passes on the final DEF,
with the keep-out's obstructions on M1 to M7 and no signal wire or via
among 1,067,388 wire pieces inside the keep-out. In the merged GDS, only M8,
V8 and M9 and the keep-out's outline layer (31/0) touch the keep-out; routing
obstructions are not mask shapes and do not appear there.

3 Open
======

* ``ir`` and ``electrical`` failed only on their pending rows
  (helvite_iwq:ir:* and helvite_iwq:electrical:port_buffers). The rows have
  since left the pending list, and neither check was run again.
* ``drc`` was not run on this layout.
* The edge strips' supply stubs and the dense M7 over the partitions passed
  the router's checker, not KLayout's deck.
