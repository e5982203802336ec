.. ===========================================================================
.. helvite_iwq_close_01.rst    A0 closing ECO of the routed top
.. ===========================================================================

=====================================
A0 closing ECO of the routed top, 01
=====================================

1 Cause
=======

The routed A0 top of routing run helvite_iwq_route_09 (run 14, commit
``b8cde23``'s layouts) passed its own sign-off with +12.2 ps of hold, but the
own flat timing check, which reads both netlists and every copy's SPEF,
missed hold at the fast corner on about 30 fabric inputs of the east stops
(run checks_05)::

    flat_hold_wns_ps_func_slow 15.5
    flat_hold_wns_ps_func_fast -10.2
    flat_hold_wns_ps_shift_slow 16.0
    flat_hold_wns_ps_shift_fast -7.4

Flat timing counts the port budgets from the mean clock arrival over every
register of the block, which the partitions' registers put about 40 ps
before the top registers' own mean. A flow-mode padding of these inputs
perturbed the top's repair (setup -26.2 ps, routing run 15) and was
discarded. The fix is therefore an ECO on the routed database that leaves
every other cell where it is.

2 Fix
=====

The B0 ECO's stages (``flow/common/eco.tcl``) run once more on the routed
A0 top, with the A0 constraints, as stages of the top's own build: the
flow's final files are copied to ``build/helvite_iwq/routed``, sign-off's
parasitics of that layout are extracted by a run of the A0 configuration
with only the parasitics check, flat timing of it with the A0 partition's
hand-off lists the hold ends under 20 ps, and the ECO works hold to the
flat slack of the top's own registers among them, with the clock tree held
and unchanged cells locked. Its final database, GDS and views become the
top's A0 hand-off. The partition is not touched.

3 Run
=====

``make top-handoff NUM_CORES=8 TOP_THREADS=8`` at commit ``3371f7e``'s
files, on the routed database of the working build (the same files as the
fresh-clone rebuild of record rebuild_03), then ``make top-close-check
NUM_CORES=4`` and ``make checks-flat``. The stages took the times below.

=========================================  ======
Stage                                      Time
=========================================  ======
Sign-off parasitics of the routed top      158 s
Flat timing of the routed top              449 s
ECO                                        13 s
Final database, extraction, GDS merge      61 s
Hand-off and timing views                  47 s
Slew and slack report                      87 s
Equivalence with the routed netlist        3 s
Macro places                               2 s
=========================================  ======

The flat run listed 3,734 hold ends under 20 ps; 231 of them are registers
of the top, which took the difference to the flat slack as extra hold
uncertainty on their clock pins. At the fast corner 32 ends were then under
the 3 ps margin, the worst at -10.19 ps (``u_stop_2.gnt_tag_q[2]``). Hold
repair added 26 delay buffers and resized 7 cells, leaving the worst at
+3.19 ps, and the delay-cell rounds found no end left. Slew repair found no
net over its 147.2 ps aim. 14 nets lost their wires and were routed again
with the repairs' own; the router ended its first pass with two
violations and its second with none.

4 Figures
=========

=============================================  ==============  ===============
Figure                                         Routed top      After the ECO
=============================================  ==============  ===============
Cells added / resized / moved / removed                        26 / 7 / 0 / 0
Share of the top's 61,084 cells                                0.054%
Flat hold, fast corner, func / shift           -10.2 / -7.4    +3.2 / +5.9 ps
Flat hold, slow corner, func / shift           15.5 / 16.0     19.1 / 39.7 ps
Flat setup, slow corner, func                  70.7 ps         70.7 ps
Flow's setup WNS, func, slow                   58.85 ps        52.54 ps
Flow's hold WNS, fast                          11.32 ps        12.31 ps
Flow's largest slew                            107.11 ps       110.94 ps
=============================================  ==============  ===============

The routed top's flow figures are timed with sign-off's parasitics, the
ECO's with the flow's own extraction, which reads the spine net of
``load_slew29281/A`` 3.8 ps slower than sign-off does (107.1 ps in run
helvite_iwq_signoff_06). The equivalence checker proved the ECO's netlist
equal to the routed one register by register (exit 0), and the macro check
found the 8 partitions where the routed top had them. The flat figures after
the ECO are those of run checks_06.
