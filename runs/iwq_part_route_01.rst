.. ===========================================================================
.. iwq_part_route_01.rst    Clock tree and the register files' clocks
.. ===========================================================================

====================================
iwq_part clock tree, run 01
====================================

1 Run
=====

The clock tree stage (``make iwq_part-cts``) was run from placement run 02's
flow with the settings of the asap7 notes: clock wires estimated on M5, a tree
of LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` bounded to 30 ps of skew, timing
repair after the tree in ``POST_CTS_TCL`` (``SKIP_CTS_REPAIR_TIMING = 1``,
``::clock_tree_built`` set, the SDC sourced again so that the port budgets
take the registers' mean arrival), and the register files' clock pins taken
off the clock net before the tree and hung on it after. Each stage took 16 to
27 s at 4 threads. The hold margin stayed at 15 ps at both corners.

2 Cause and fix
===============

The first hook hung each macro clock pin on the nearest leaf net that a
buffer drove into flop clock pins. Its log showed two faults. Leaves behind a
clock gate were taken too: ``u_record_be`` was put on
``clknet_leaf_16__05723_``, behind ``u_ingress.u_in_gate``, which would have
gated the register file with the ingress registers. And the macro pins, 25 fF
each, loaded that leaf to 76 fF: its slew at the fast corner reached 68 ps
and its registers arrived 39 ps after the port budgets' reference register.
Repair then inserted 5,036 hold buffers, 2,308 of them on ``wdata_in``.

In the second hook each macro got a buffer of its own beside its pins, on
the ungated tree only. A copy of the nearest leaf buffer (``BUFx4``) took 64
ps at the fast corner to drive the two pins, so the macros were clocked about
40 ps after the flops that write them, against their 50 ps hold: 4,457 hold
buffers. Hung two levels above the leaf with a ``BUFx12``, the macros came
about 20 ps before the flops and repair needed 2,332 buffers, 164 of them at
macro pins. Those buffers crowded the channel of ``g_data[1]`` and
``g_data[2]`` (102 buffers there), where detailed routing later could not
reach the pins (run 02).

The hook now hangs each macro buffer on the output of the nearest buffer
that the clock port drives, as a copy of that buffer. The final database
clocks the macros 31 ps (fast) to 65 ps (slow) before the flops' mean
arrival. Before repair no macro input had less than 20 ps of hold slack, and
after routing the macro inputs keep 470 ps of setup slack at the slow
corner. Run 02 moved each macro buffer under the nearest M5 strap of its
channel, for the supply drop at sign-off.

3 Figures
=========

Hold buffers from the tree's repair, by version of the hook. The last two
columns are from the flow as finally run, with the later placement changes
of run 02.

====================================  ========  ==========  ==========  ==========
Figure                                Leaf      Own buffer  Two levels  Port level
====================================  ========  ==========  ==========  ==========
Hold WNS before repair (ps)           -69.7     -33.7       -26.1       -39.1
Hold buffers after the tree           5,036     4,457       2,332       3,078
of them at macro inputs               2,308     not counted 164         0
Utilization after the tree            not read  not read    52.2%       52.8%
====================================  ========  ==========  ==========  ==========

The remaining hold buffers are on the input ports and the shift paths. Input
ports have a minimum delay of 0 from the registers' mean arrival, and the
ingress registers behind ``u_in_gate`` arrive up to 40 ps after it; with the
5% derates, most root-port inputs take one or two buffers. With the third
hook, 742 scan inputs had less than the 15 ps margin before repair, against
211 under 10 ps.

Tree in the final database (``make iwq_part-clock-report``, extracted,
arrival midway between early and late):

=====================  ===============  ===============
Figure                 Slow             Fast
=====================  ===============  ===============
Registers (5,073)      191.0 to 240.5   106.1 to 142.9
Register mean          210.7            120.3
Register skew          49.5             36.7
Macro pins (20)        140.8 to 147.6   84.3 to 91.0
Largest clock slew     53.8             32.4
=====================  ===============  ===============

The tree builder reported a latency of 201.8 to 233.5 ps and 31.7 ps of skew
at the slow corner, and 66.1 ps between registers by the timer with derates.

4 Not checked
=============

* Clock slew at the typical corner, which sign-off holds to 60 ps, was not
  reported by the flow; the largest at the slow corner was 53.8 ps, at a
  macro clock pin. Sign-off's clocks check passed.
* The equivalence checker was not run on the routed netlist.
