.. ===========================================================================
.. helvite_iwq_route_01.rst    Partition views, clock tree and flow-mode ports
.. ===========================================================================

==============================
helvite_iwq clock tree, run 01
==============================

1 Inputs and change
===================

The top now reads the routed partition's hand-off views in
``build/iwq_part/final``: the abstract, and the slow and fast Liberty for
two corners (``CORNERS = slow fast``). ``tools/top.mk`` runs each stage from
a stamp that holds the hash of its files, of the ``config.mk`` lines that
set its variables, and of the stage before, so the views' change reran the
flow from the flow's synthesis database. Synthesis itself was not rerun: the
netlist's hash was unchanged. The clock tree stage was added with hooks of
the top's own (``clock_tree_pre.tcl``, ``clock_tree_post.tcl``): clock wires
estimated on M5, LVT ``BUFx4`` to ``BUFx12``, a skew bound of 30 ps, and
repair after the tree with the SDC sourced again at the tree's latency,
B0's 110 ps transition on every net and a hold margin of 8 ps.

2 Cause and fix
===============

The partition's views carry its own latency as clock tree path arcs (226 to
238 ps at slow, 138 to 145 ps at fast, latest register), and the tree
builder balanced the top's registers against them with the partitions'
clock pins on the tree. The tree is 10 to 12 levels deep: the partitions'
pins need their clock about 230 ps before the top's registers, so the top's
registers wait at about 500 ps.

After the tree, repair stopped at -274 ps on ``test_mode`` to
``fab2_srsp_valid``, which the SDC's flow mode times at the core period from
the registers' mean arrival, and judged the target out of reach: it took
almost no steps on other paths. The only other misses were ``scan_en`` into
``u_part_6`` and ``u_part_2`` (-57.6 and -41.3 ps). Sign-off holds both
inputs at 0 in ``func`` and gives them 6 of 10 ns in ``shift``, so the hook
sets a false path for setup from ``scan_en`` and ``test_mode`` after it
sources the SDC. Their hold stays timed, and so do shift paths.

3 Figures
=========

Clock tree stage, slow corner placement estimates::

    [INFO CTS-0901]  Latency 266.0 - 517.2 ps, skew 251.2 ps, largest slew at a register 45.0 ps, wire 16820 um
    worst slack max -273.53        (before the false path)
    worst slack max 1.46           (with it, before repair)

======================  ================  ================
Figure                  Without           With false path
======================  ================  ================
Setup WNS after repair  -274.2 ps         0 (met)
Setup TNS after repair  -3,530 ps         0
Hold WNS after repair   +6.3 ps           +6.3 ps
Hold buffers            291               279
======================  ================  ================

Registers against the partitions, per corner on the tree of this run
(``report_clock_tree.tcl``, placement estimates): the top's registers 494.7
to 510.6 ps at slow (mean 504.0, skew 15.9) and 296.9 to 317.8 ps at fast
(mean 306.3, skew 20.9). The partitions' clock pins arrived at 263.7 to
277.0 ps (slow) and 168.5 to 177.6 ps (fast), about 230 and 140 ps before
the top's mean, which the views' latest-register arcs ask. The first
version of the script added the midpoint of the earliest and latest arcs;
the earliest is a register file's clock pin, so it now reports the latest.

4 Not checked
=============

* Global routing of this database stopped at pin access (run 02).
* The false path is the flow's own; sign-off reads the committed SDC.
