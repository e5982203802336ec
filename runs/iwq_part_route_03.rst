.. ===========================================================================
.. iwq_part_route_03.rst    Final database, GDS and hand-off views
.. ===========================================================================

====================================
iwq_part final and hand-off, run 03
====================================

1 Run
=====

``make iwq_part-final`` fills the rows, extracts the wires, writes
``6_final`` and merges the GDS with the register files as empty cells
(``GDS_ALLOW_EMPTY``); ``make iwq_part-handoff`` copies the DEF, database,
GDS, netlist, SPEF and SDC to ``build/iwq_part/final`` and writes the
abstract and the slow, typical and fast timing views there, each in a
session of its own from the final SDC without its driving cells. At 4
threads the chain from the floorplan to the GDS took 176 s (clock tree 24 s,
detailed route 15 s, final 26 s), and the hand-off 21 s.

2 Cause and fix
===============

Sign-off run 01 (``iwq_part_signoff_01``) failed ``ir`` on VSS: 1.0177%
against 1%, 7.12 mV at ``clkbuf_macro_5``. That macro clock buffer, a
``BUFx12``, stood at the west end of a channel row, 4.3 um from the nearest
M5 strap, and five points around it were the only ones over 6.3 mV. The
clock hook now puts each macro buffer under the M5 strap nearest its pins,
off the macros. The flow's own drop analysis, with its own activity, read
VSS 7.27 mV before and 6.41 mV after, VDD 6.45 mV both times.

3 Figures
=========

Timing from the final database with the extracted SPEF, one corner a
session, driving cells in, A0 uncertainty (5 ps hold, 35 ps setup).

===================================  ==============  ==============
Figure                               Run 01 layout   Final
===================================  ==============  ==============
Setup WNS, slow                      +98.9 ps        +144.7 ps
Setup TNS, slow                      0               0
Hold WNS, fast                       +12.3 ps        +12.2 ps
Scan inputs under 15 ps hold, fast   19              13
Hold at macro inputs, fast           +31.7 ps        +30.6 ps
Setup at macro inputs, slow          +458.6 ps       +470.0 ps
Largest output transition, slow      89.5 ps         87.4 ps
Global route overflow                0               0
Router markers                       0               0
Standard cell area                   4,192.1 um2     4,192.1 um2
Instances                            32,979          32,783
Utilization                          53.4%           53.4%
===================================  ==============  ==============

The core is 162.0 x 81.0 um (13,122 um2), the die 14,190 um2. No hold
endpoint has less than 10 ps at the fast corner, so B0's 10 ps hold
uncertainty is met by at least 7.2 ps on the register file inputs and the
scan paths, and every output stays under B0's 110 ps transition.

4 Not checked
=============

* The equivalence checker was not run on the routed netlist; sign-off's
  ``equiv`` and ``rtl`` passed on the layout of run 01.
* The partition's timing views were not compared with flat timing at the
  top. The top's sign-off configuration names ``build/iwq_part/views/``,
  which holds the placed views; the routed ones are in
  ``build/iwq_part/final/``.
