.. ===========================================================================
.. helvite_iwq_place_12.rst    Stop reset synchronizers and two-period bound
.. ===========================================================================

=============================
helvite_iwq placement, run 12
=============================

1 Cause and fix
===============

Run 11 missed setup by 73.2 ps (TNS -656.1 ps, 10 endpoints), all from the
raw ``core_rst_n`` at the west edge to the east stops' reset-gated valids and
credits, 695 um and 25 cells away, against a bound of one core period less
the 640 ps output budget. Two changes followed, both from that path.

- Each stop now gates its transfer outputs from a reset synchronizer of its
  own beside its pins (``iwq_stop_if``'s ``u_gate_sync``), so the clocked
  release no longer crosses the die.
- The assertion bound on ``core_rst_n`` is two core periods. The partners
  share the reset and drop what they sample in that window.

The top was synthesized again (the stops' synchronizers added 8 flops and 8
cells) and the flow rerun from the floorplan on the placement views of
partition run iwq_part_place_02 (``make top-synth top-place-check``, 4
threads).

2 Result
========

The repaired placement's worst setup path now starts at ``test_mode``, which
the flow's SDC times on ``pclk`` and leaves free, through a stop's reset
bypass (``u_stop_2.u_gate_sync.u_bypass``) to ``fab2_srsp_valid``. Sign-off
holds ``test_mode`` at 0 in the functional mode, where the path does not
exist, and times it at 10 ns in shift. Every other path meets.

======================  ===========  ===========
Figure                  Run 11       Run 12
======================  ===========  ===========
WNS (ps)                -73.2        -11.9
TNS (ps)                -656.1       -25.7
Worst path              reset, east  ``test_mode``
Hold, ideal clock (ps)  +0.2         +0.2
Utilization             64.2%        64%
======================  ===========  ===========

The floorplan check passed every item on the placed DEF. The keep-out
congestion was not measured again in this run.
