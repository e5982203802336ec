.. ===========================================================================
.. helvite_iwq_route_03.rst    Scan outputs, routing reserve, route and GDS
.. ===========================================================================

=================================================
helvite_iwq routing and final, run 03
=================================================

1 Cause and fix
===============

**Scan outputs.** Run 02's route missed hold at the fast corner by up to
9.3 ps from ``u_part_3/scan_out[0..2]`` and ``u_part_7/scan_out[0..2]`` to
their ports. ``pins.tcl`` marks a port net that runs straight to the
partition pin beneath it as don't-touch, so repair could not pad it. The
tree hook now clears that mark on the 32 partition scan-output nets before
repair; their hold buffers stand in the spine.

**Global route.** With a quarter of every layer held back, 11 gcell edges
on the horizontal M2, M4 and M6 ended one track over at the west edge's
fabric pins. Holding back a fifth of those three layers left 8, then 5
after repair; a seventh left 2, and one edge after repair, one track over
at the keep-out's south-west corner, with free tracks in it. Detailed
routing was started on that route; it closed with no marker.

2 Report lines
==============

::

    Total         13394736       2111553           15.76%             1 /  0 /  2
    [INFO GRT-9011] Tightest area (218.9, 120.8) (221.2, 123.1) um: 105% of what detailed routing can fill
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
        Completing 100% with 3051 violations.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO] GDS_ALLOW_EMPTY=fakeregfile.*
    [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.

3 Figures
=========

Global route, by reserve on M2, M4 and M6 (the last ended in this
database):

=============================  ==========  ==========  ==========
Figure                         25%         20%         15%
=============================  ==========  ==========  ==========
Overflowed edges, first route  11          8           2
Overflowed edges, after repair 11          5           1
Tightest gcell                 97%         101%        105%
Setup WNS after repair (ps)    +2.0        not read    +15.5
Hold WNS after repair (ps)     -9.3        not read    +6.2
=============================  ==========  ==========  ==========

Routed database, timed in one session a corner with the committed SDC in
each sign-off mode and the flow's extracted SPEF (``build/helvite_iwq/probe``
scripts, not part of the flow):

=====================  ==============  ==============
Figure                 Slow            Fast
=====================  ==============  ==============
Setup WNS, func        +41.9 ps        +255.0 ps
Setup TNS, func        0               0
Hold WNS, func         +30.0 ps        +7.6 ps
Hold WNS, shift        +30.0 ps        +7.6 ps
=====================  ==============  ==============

Clock tree of the routed database (``make top-clock-report``, extracted,
arrival midway between early and late):

=================================  ===============  ===============
Figure                             Slow             Fast
=================================  ===============  ===============
Top registers (6,219)              468.7 to 497.5   274.4 to 294.1
Top register mean                  486.1            287.0
Top register skew                  28.8             19.6
Partition clock pins               247.2 to 262.8   150.4 to 159.2
Partitions' latest register        -4.8 to +14.1    +5.8 to +14.2
from the top's mean
pclk registers (57)                168.5 to 169.3   105.8 to 106.5
=================================  ===============  ===============

The partitions' latest register is their pin's arrival plus the view's
latest clock tree path arc at the pin's slew; their own registers' mean lies
about 25 ps (slow) and 20 ps (fast) before it (iwq_part_route_01).

Other figures: 64,377 standard cells without fill (7,237.4 um2), of them
3,560 hold buffers and 15,656 slew buffers; utilization 64.9% with the
partitions; the flow's own drop analysis read 1.49% on VDD and 1.53% on VSS.
At 4 threads the chain took 52 s for the tree, 70 s for global routing, 67 s
for detailed routing and fill, and 108 s for the final database and GDS.

4 Not checked
=============

* The 110 ps limit is set on every net of the top, not on broadcast and
  spine nets alone; 15,656 slew buffers came with it, which was not
  measured against a run without it.
* 3,560 hold buffers against the B0 ECO's budget of about 510 changed
  instances; they hold B0's extra 5 ps already.
* The flow's SPEF is one extraction; sign-off extracts its own.
