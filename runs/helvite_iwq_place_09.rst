.. ===========================================================================
.. helvite_iwq_place_09.rst    Run 07's configuration, keep-out route and check
.. ===========================================================================

=============================
helvite_iwq placement, run 09
=============================

1 Run
=====

Run 08's region was taken out and the flow run again from the floorplan with
the scripts as they now stand, with the generated partition views. A new
commit had changed the reset synchronizer's test bypass in the meantime, and
the top was synthesized again (15,386 cells), but the flow did not take the
new netlist: under make's ``-o`` it never compares its synthesis database
with the copied netlist. Every stage's database came out bit for bit equal
to run 07's, so this run repeats run 07 on run 07's netlist. The make
include now removes that database when the netlist changes.

2 Result
========

Setup, as in run 07: worst slack -63.4 ps, TNS -575.7 ps, 10 failing
endpoints, all reset-gated transfer outputs on the east edge (run 07's
record). Every other path class met; the closest are listed below with
slack in ps.

==================================  ======  =========================================
Path                                Slack   Start, end, distance
==================================  ======  =========================================
Stop snoop input to broadcast       +76.5   ``u_stop_1.snp_valid_q`` (19.3, 103.3) to
                                            ``u_snoop_arb.bcast_addr_q[15]`` (452.6,
                                            108.4): 433 um, 40 cells, 1,024 ps
Commit header to port               +98.3   ``u_stop_2.cmt_hdr_q[0]`` (410.4, 145.9) to
                                            ``fab2_cmt_hdr[0]`` at x 701.5: 291 um, 10
                                            cells
APB holding register                +116.9  ``u_apb_regs.u_slave.request_kind[0]`` to
                                            ``u_apb_regs.u_block.hold_q[21]``: 75 um, 31
                                            cells
Broadcast to partition              +204.9  ``u_snoop_arb.bcast_addr_q[21]`` (495.8,
                                            116.2) to ``u_part_0/snp_addr[21]``: 18
                                            cells, 892 ps
Partition ready to port             +230.8  ``u_part_3/rp_ready`` through the reset gate
                                            in the spine to ``rp3_ready``, 5 cells
==================================  ======  =========================================

Global route of the placement (M2 to M7, adjustment 0.25) ended with 4
tracks of overflow on 4 gcell edges, all at the keep-out's west side; the
tightest gcell is at 97% of what detailed routing can fill (220.0, 123.1
um). The cut through the keep-out's centre is given below.

==========  ===============  ===============
Layer       Below (35 um)    Above (35 um)
==========  ===============  ===============
M2          238 of 975       138 of 975
M4          269 of 731       172 of 731
M6          168 of 548       98 of 548
All         675 (30%)        408 (18%)
==========  ===============  ===============

The grid passed the router's supply check on both nets (all shapes
connected, no unconnected supply pin), and the placement had no violation.

The floorplan check passed all its items, among them four chains of 1,565
flops each from ``scan_in[32..35]`` to ``scan_out[32..35]``. The check was
seen to fail on a copy of this DEF with ``u_part_5`` turned to N and moved
0.416 um east, and the keep-out's M3 blockage removed: it reported five
failures (orientation, column grid, a 10.400 um channel, the missing M3
blockage, 650 ports off their partition pins) and exited with status 1.

3 Open points
=============

* The reset-gated outputs need a change of RTL or constraints (run 07).
* The partition views are still the generated ones. Run 10 takes the
  partition's own views.
