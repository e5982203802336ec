.. ===========================================================================
.. helvite_iwq_route_02.rst    Edge strips for the partitions' outer pins
.. ===========================================================================

==========================================
helvite_iwq global route, run 02
==========================================

1 Cause
=======

Global routing of run 01's tree stopped in pin access::

    [WARNING DRT-0074] No access point for PIN/rp1_ready.
    ...
    [ERROR DRT-0073] No access point for PIN/rp0_ready. 8 pins have none.

``rp{p}_ready`` leaves the partition on its outer edge (M5, at the die edge)
and passes the top's reset gate in the spine before its port. The
partition's abstract covers M1 to M6 over its whole outline, and the
partitions stood flush with the north and south die edges, so neither the
partition pin nor the port above it could be reached. The other root-port
pins met their ports by abutment and never needed a wire.

2 Fix
=====

The partition rows stand 1.08 um (four rows) in from the north and south
edges (``die_area.py``, ``floorplan.tcl``). The macro halo of 1.08 um
leaves the strips without rows, so no cell and no untapped row stands
there. A wire reaches each outer pin from the strip, and the ports stay
where they were, at the die edge over their partition pins. The die is
695.088 x 267.840 um (2.16 um taller), the spine 95.04 um, and the
keep-out is still centred in the spine (221.6 to 246.6 um, 121.4 to 146.4
um). Specification section 8.1 asks that the outer edge lie within a few
microns of the die edge.

``pins.tcl``, ``spine_placement.tcl`` and ``keepout_congestion.tcl`` found
the rows by a bounding box equal to the die's edge; they now compare with
the die's centre line.

3 Result
========

The flow ran again from the floorplan (5 min 44 s to global route). Pin
access found every pin, and global routing finished::

    Total         12658508       2113170           16.69%             3 /  0 / 11
    [INFO GRT-9011] Tightest area (18.2, 95.8) (20.5, 98.0) um: 97% of what detailed routing can fill

======================  ================  ================
Figure                  Run 01            Run 02
======================  ================  ================
Pins without access     8                 0
Overflow (gcell edges)  not routed        11
Setup WNS at route      not routed        +2.0 ps
Hold WNS at route       not routed        -9.3 ps (fast)
======================  ================  ================

The hold misses were the scan outputs of ``u_part_3`` and ``u_part_7``, whose
nets ``pins.tcl`` keeps free of buffers (run 03).

4 Not checked
=============

* ``flow/common/check_floorplan_top.py`` expects the rows flush with the
  die edges. Run on this placement it failed 9 items and passed the rest:
  each partition's y (181.440 against 182.520 north, 1.080 against 0.000
  south) and the spine, which it takes as the die less two partitions
  (97.200 um). It needs the strip before it can pass this floorplan.
