.. ===========================================================================
.. iwq_part_route_02.rst    Global and detailed routing to no violation
.. ===========================================================================

====================================
iwq_part routing, run 02
====================================

1 Run
=====

Global routing (``make iwq_part-grt``, 12 to 15 s) and detailed routing with
filler cells (``make iwq_part-route``, 11 to 119 s for the router) were run
on the clock tree of run 01, M2 to M6, clocks M4 to M6. Each change below
was judged at global route, or at the router's marker report, before the
next; the flow was rerun from the stage that changed.

2 Cause and fix
===============

**Global route.** With the platform's 25% reserve on every layer the route
ended one track over capacity on M3 at (84.9, 62.1) um, the north end of the
centre channel, in a gcell at 105% of what detailed routing can fill. The
same spot had read 101% after placement run 02. M3 was 27% used across the
partition, so ``global_route.tcl`` holds back 20% of M3 and keeps 25% on the
other layers; that route closed with no overflow. The macro clock change of
run 01 brought one horizontal track back, over AO32 and AO332 trees that
the placer had packed at the same mouth. One site of padding on each side of
each cell in global placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``)
spread them; the tightest area fell to 97%. After the macro alignment below
one M6 track was over at the west edge of ``g_data[4]``, between two supply
straps, where M6 was 26% used across the partition; ``global_route.tcl``
holds back 20% of M6 as well, and the route ends with no overflow, tightest
at 101%. A trial of that one setting on the same clock tree database gave 1
overflow with 25% and 0 with 20%.

Partial blockages over the channel ends were tried and dropped: over the end
caps and taps they stop detailed placement (DPL-0033; ``-soft`` is ignored
with a density), and cut around the fixed cells they pushed the logic into
the channel, where global routing ended four tracks over at 112%.

**Detailed route.** The router left 46, then 120 markers, all on M4, V4 and
V5 at the west pin edges of ``g_data[2]`` (x = 61.4 um) and ``g_data[6]``.
The register file's pins are 24 nm squares at its edge; its M4 supply bars
start 48 nm inside and its M4 obstruction 100 nm inside, so M4 between the
bars is free up to 100 nm. Where an M5 track crossed a pin, the router
dropped a via on the pin whose M4 enclosure came within 9 nm of a bar, and it
ran pin wires into the free strip. ``macros.tcl`` now places every pin edge
16 nm inside the nearest M5 track, so that no track crosses a pin; the
channels widen by up to 47 nm. Twelve markers were then left, on four pins in
line with a bar, which the router entered from an M5 track over the strip.
``macro_edges.tcl`` obstructs M5 over that strip on each macro's pin side
before detailed routing, and the route closes with no marker. The final DEF
leaves the obstructions out.

Obstructing the strip on M4 instead left 2,804 markers (from the pins' inner
edge) and 1,143 (from the bars' edge), because every pin then faced the
obstruction's own end-of-line rule; both were dropped. The router's
``-spread_off_track`` left 12 markers in a trial and was not adopted.

3 Figures
=========

==============================  ============  ============  ============
Figure                          Route 01      Route 02      Final
==============================  ============  ============  ============
Global route overflow (tracks)  0             1             0
Tightest gcell                  106%          97%           101%
Router markers                  46            120           0
Setup WNS at global route       +97.5 ps      +88.0 ps      +123.1 ps
Hold WNS at global route        +15.0 ps      +15.0 ps      +15.0 ps
Hold buffers at global route    998           449           1,019
Utilization after routing       52.9%         52.6%         53.4%
==============================  ============  ============  ============

Route 01 had the M3 reserve and the macro clocks two levels above the
leaves; route 02 the clocks of run 01 and the cell padding; the final run
adds the macro alignment, the M5 strips, the M6 reserve and the macro
clock buffers under the straps (run 03). Report lines of the final run::

    Total          1577662        377387           23.92%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (79.8, 51.3) (82.1, 53.6) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.
    Macro pin-side strips kept free of M5: 10
    [INFO DRT-0199]   Number of violations = 0.

4 Not checked
=============

* Why only the two R0 macros of pairs 1 and 3 broke was not found; the pin,
  track and strap offsets differ between the clean and the broken macros
  without a pattern that was understood. The alignment and the M5 strips
  cover every macro alike.
* The floorplan check passed on the placed DEF of the final run (utilization
  50.2%, pairs facing their channels, four balanced chains). On the routed
  DEF it does not apply: it counts filler cells (94.9%) and stops at a wire
  query.
