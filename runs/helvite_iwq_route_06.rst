.. ===========================================================================
.. helvite_iwq_route_06.rst    Supply grid, edge strip buffers and keep-out
.. ===========================================================================

===================================================
helvite_iwq grid, port buffers and keep-out, run 06
===================================================

1 Cause and fix
===============

Sign-off run 03 read a static drop of 12.93% on VDD and 11.74% on VSS, against
the top's 2.0%. Its current report shows how the analysis feeds a partition.
Each M6 supply pin takes its share of the partition's 105.5 mA at the pin's
middle, and the M6 pin itself carries it to the nearest top M7 strap, as in
these segments of u_part_0::

    M6   70.856  222.297  M6   83.160  222.297  0.003103
    M6   83.160  222.297  M6   92.456  222.297  0.004238

With M7 straps every 21.6 um, the pin's own 1.32 ohm/um over 9 to 12 um gave
about 50 mV, and 1.6 um M8 and M9 straps every 21.6 um most of the rest. The
grid is now that of Helvite-IWQ timing budgets, section 5.2. Over each
partition 0.544 um M7 straps stand 1.232 um apart with a VSS strap on its
middle, M8 follows the partitions' 5.4 um pin pitch, and the M8 and M9 straps
are as wide (2 um) and as close as the rules allow. The bumps keep their number (186 against 192) but
stand in a checkerboard with a column on every partition's middle
(section 5.3 of the same document).

The 5,153 ports over the partitions had no buffer because the edge strips
had no rows. The strips are now 2.16 um, which makes the die 695.088 x
270.000 um. A row against the partition would lay its rail on the partition's
M1 and M2 obstruction, and the strip's supply stubs on M5 must clear the
ports' 0.5 um M5 pins at the die edge, so only the four rows between them
are used; a 1.08 um strip leaves none that clears both. The channels stay
9.936 um. Each of the 5,192 ports that joined a partition pin alone gets a
BUFx2 in the strip below it, and the eight rp{p}_ready reset gates stand in
the strip beside their ports. The M7 straps over the partitions leave no
top net a way across them, and the first try, with the gates in the spine,
missed setup by 695 ps on the detour through the channels.

The keep-out's M1 to M7 obstructions were in the final database, but the
flow's final report deletes every routing obstruction before it writes the
DEF. The DEF is now written again from the database. The flow's false path
on scan_en and test_mode after the tree is gone; the SDC bounds their paths
in the flow by shift's 6 of 10 ns.

2 Result
========

::

    [INFO FLW-0962] Port buffers placed in the edge strips: 5192
    [INFO FLW-0963] Gates between partition pins and ports placed in the edge strips: 8
    Total         11744339       2138938           18.21%             2 /  0 /  4
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0972] 6_final.def written with 7 routing obstructions.

Sign-off was run on this layout with
``--only ir,power --out build/signoff/ht_ir`` and
``--only structure,placement,electrical,slack,routing --out build/signoff/ht_judge``.
The figures are compared in the table below with routing run 05, whose
sign-off figures are those of sign-off runs 02 and 03.

==========================  ====================  =========================
Figure                      Run 05                Run 06
==========================  ====================  =========================
Die                         695.088 x 267.840 um  695.088 x 270.000 um
Drop VDD                    12.93%                1.27%, 8.89 mV (u_part_1)
Drop VSS                    11.74%                1.32%, 9.23 mV (u_part_0)
Ports without a buffer      5,153                 3
Setup, func, SS             +131.2 ps             +70.8 ps
Hold, func, FF              +9.4 ps               +9.9 ps
Global route overflow       0                     4
Router markers              0                     0
Standard cell area          6,646.3 um2           7,222.6 um2
==========================  ====================  =========================

The remaining ports were paddr[7] to paddr[9], which the placer's port
buffering passed over. ``placement`` could not judge the layout::

    error legal: check_placement gave no verdict
    RESULT 1 vector::_M_range_check: __n (which is 467) >= this->size() (which is 355)

The same check passes once the two stop register regions are taken out of
the database, and still fails with the strip rows taken out instead. Run 07
takes up both.

3 Not checked
=============

* The ``routing`` check of this layout was stopped after 25 minutes, in its
  router tiles, once run 07 had replaced the layout.
* The four global route edges over capacity had free tracks; the router left
  no marker.
