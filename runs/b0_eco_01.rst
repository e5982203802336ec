.. ===========================================================================
.. b0_eco_01.rst    B0 slew and hold ECO on copies of the A0 layouts
.. ===========================================================================

=======================================
B0 ECO on the A0 layouts, run 01
=======================================

1 Cause
=======

B0 raises the hold uncertainty from 5 to 10 ps on every clock and cuts the
transition limit on every signal net from 160 to 110 ps. Both levels' SDC
take the revision from ``SIGNOFF_REVISION``. Read with the revision unset,
the effective SDC that OpenSTA writes for each level in the modes ``flow``,
``func`` and ``shift`` is the same file, byte for byte, as before the switch
was added. With ``B0`` it differs in the hold uncertainty and the transition
limit alone.

The ECO was developed on copies of the A0 hand-off of commit ``e2ad0bd``
(routing runs iwq_part_route_04 and helvite_iwq_route_08), while the A0
layouts were rebuilt on the smaller outline. The partition copy's netlist is
the synthesized one, so the final netlist of the same build stood in for it.

Sign-off's B0 configurations, run on the A0 layouts, found the partition's
slew over the limit on 52 pins of 8 nets and nothing else::

    FAIL  electrical   11 of 13 items passed, 132 s
            fail slew/func/SS: 52 pins over; worst u_snoop_match.g_entry[39].state_q[1]$_SDFFE_PP0P_/SI 0.1165 ns (at most 0.11)
    PASS  slack        36 of 36 items passed, 133 s
    figures: period_ns=1.1765 setup_slack_ns=0.12169 hold_slack_ns=0.003583

The earlier count of 15 nets (worst 123.7 ps) came from the flow's own
extraction. The partition keeps 3.6 ps of hold at B0 because A0 repaired hold
with a margin of 15 ps. The top has no net over 110 ps (worst 84.5 ps, at A0
sign-off) and keeps hold on its own. Flat timing across the hierarchy with
the B0 constraints, the A0 top and the B0 partition, misses hold on one fabric
input::

    flat_hold_wns_ps_func_fast -0.6
    u_stop_3.snp_addr_q[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  334.49  333.88   -0.60 (VIOLATED)

The top's own timing gives that end 7.9 ps, because flat timing counts the
port budgets from the mean arrival over every register of the block, not
over the top's alone.

2 Fix
=====

The ECO is one script for both levels, run by the router on the A0 database
with sign-off's own parasitics of the A0 layout. It holds the clock tree,
repairs slew with a margin of 5% and hold with a margin of 3 ps, legalizes
with every unchanged cell locked, routes the changed nets again and places
the fill anew. The final stage and the views are those of the A0 flow. At the
top, every register that the flat run lists takes the difference between its
flat and its own hold slack as extra hold uncertainty on its clock pin, so
that hold repair works to the flat slack. The extra is taken off before the
SDC is written.

The first partition run read its SDC before the parasitics. The port budgets
then counted from a mean clock arrival of unloaded clock nets, which timed
the partition's inputs 8.7 ps earlier at the fast corner than sign-off does
(``cfg_port_en`` at -5.1 ps against sign-off's +3.6 ps). Hold repair added 57
buffers and sized 28 cells for ends that sign-off passes. The script now
reads the parasitics first, and the partition needs no hold repair.

Without the repair option that leaves ends alone once they meet the margin
(``B0_HOLD_ARGS`` in the tools' make include), hold repair padded every end
well past the margin and sized 786 cells, 3.8% of the partition, over the 3%
allowed.

3 Runs
======

Both levels were built with ``make b0-checks B0_BUILD=build/b0dev
B0_PART_A0=build/b0dev/a0/iwq_part B0_TOP_A0=build/b0dev/a0/helvite_iwq``
on 4 threads, the A0 folders holding links to the copies. Three runs of the
partition's ECO on the same inputs wrote the same database and SDC, byte for
byte. The stages took the times below.

=========================================  =========  ===========
Stage                                      iwq_part   helvite_iwq
=========================================  =========  ===========
Sign-off parasitics of the A0 layout       130 s      312 s
Flat timing of the start                              457 s
ECO                                        9 s        22 s
Final database, extraction, GDS merge      13 s       86 s
Hand-off and timing views                  12 s       59 s
Slew and slack report                      14 s       86 s
Equivalence with A0                        1 s        2 s
=========================================  =========  ===========

The router's detailed route ended with no violation at either level. The
delay-cell rounds that follow hold repair were not needed. Run once on the
partition without hold repair and with a 6 ps margin, they put a delay cell
on each of the 2 ends under it (``hold7988``, ``hold7989``), which routed
clean.

4 Figures
=========

The table compares sign-off's B0 configurations on the A0 and the B0 layouts
in func mode, whose figures equal the worst of both modes, and the flat
timing of the block with the B0 constraints. Both top columns are timed with
the B0 partition's views.

=========================================  ===============  ===============
Figure                                     A0 layout        B0 layout
=========================================  ===============  ===============
Partition pins over 110 ps, SS             52 (8 nets)      0
Partition largest transition, SS           116.5 ps         104.7 ps
Partition setup WNS, SS                    +121.7 ps        +121.7 ps
Partition hold WNS, SS / FF                +25.0 / +3.6 ps  +25.0 / +3.6 ps
Top largest transition, SS                 84.5 ps          84.5 ps
Top setup WNS, SS                          +64.4 ps         +64.4 ps
Top hold WNS, SS / FF                      +32.6 / +6.3 ps  +32.6 / +7.2 ps
Flat setup WNS, SS                         +57.6 ps         +57.6 ps
Flat hold WNS, FF                          -0.6 ps          +3.8 ps
=========================================  ===============  ===============

The ECO's cells are counted against each level's placed cells, taps, fill
and macros left out. Sign-off's ``frozen`` check gave the same counts.

=============  =========  =====  =======  =====  =======  =======  ======
Level          Cells      Added  Resized  Moved  Removed  Changed  Share
=============  =========  =====  =======  =====  =======  =======  ======
iwq_part       27,266     16     1        0      0        17       0.06%
helvite_iwq    65,756     0      1        0      0        1        0.00%
Block          283,884    128    9        0      0        137      0.05%
=============  =========  =====  =======  =====  =======  =======  ======

The partition's 16 cells are slew buffers on scan and snoop-entry nets, and
its one resized cell an inverter of the same size in LVT. The top's one
change is the hold buffer ``hold43083`` on ``fab3_snp_addr[32]``, a
``BUFx2`` that became an ``HB2xp67``. Hold buffers stay at 2.88% of the
partition's cell area, 3.48% of the top's and 3.00% of the block's.

The flow's own extraction reads the B0 partition's largest transition as
108.2 ps and its setup as +108.4 ps, against sign-off's 104.7 ps and
+121.7 ps. At the top, the router's session counts the output budgets from
another register than sign-off does, and reads the worst output setup as
+37.3 ps against sign-off's +75.1 ps at A0. Sign-off's figures are the ones
in the table.

5 Sign-off
==========

Both B0 configurations were run with most timing, layout and logic checks,
on the dev build (``-D part_build``, ``-D b0_build``, ``-D top_build``,
``-D part_views``)::

    SIGNOFF FAIL iwq_part_b0 (not signed off): 15 passed; failed: goals; not applicable: antenna
        fail die_area_um2: 14190 (at most 14010)
    figures: ... setup_slack_ns=0.12168 hold_slack_ns=0.003583 ... eco_changed_pct=0.062312

    SIGNOFF FAIL helvite_iwq_b0_dev (not signed off): 15 passed; failed: goals
        error bench_port_lines_per_cycle: this run measured no figure bench_port_lines_per_cycle; ...
        fail die_area_um2: 1.8767e+05 (at most 1.8577e+05)
    figures: ... setup_slack_ns=0.064373 hold_slack_ns=0.007206 ...

The checks run at each level were ``placement``, ``frozen``, ``routing``,
``parasitics``, ``electrical``, ``slack``, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``corners``, ``macros``, ``grid``,
``structure``, ``equiv`` and ``goals``, each of them passing but ``goals``.
``frozen`` passed on the clock tree, logic, pins, pin order and outline. The
top's goals also name the testbench's figures, which a run without ``bench``
does not measure. The partition's run took 6.7 minutes and the top's 39.5,
most of it in the constraint audit.

At both levels the outline goal of the smaller A0 outline fails, which the
copies of the old layouts cannot meet. The top was run from a copy of its
configuration whose supply sources were written for the old outline, because
the committed configuration's follow the new one. The A0 columns of section 4
come from runs of the same configurations on the A0 layouts with ``slack``
and ``electrical`` alone.

The equivalence checker proved each B0 netlist equal to its A0 netlist
register by register, with the scan paths and every input free, and exited
with 0 at both levels. It reported a difference, and exited with 1, on a copy
of the partition's B0 netlist with one ``AND2x2`` made an ``OR2x2``.

The macro placement check found the 10 register files and the 8 partitions
where the A0 layouts have them, and failed on a copy of the B0 DEF with one
register file moved. The count check failed on a partition count of 900
changed cells (3.30%).

6 Open and unchecked
====================

* The ECO ran on copies of the old A0 layouts. Run b0_eco_02 took it to
  the layouts of the smaller outline.
* No whole sign-off run was made on either B0 level: ``bench``,
  ``coverage``, ``mutants``, ``gatesim``, ``rtl``, ``crossings``, ``power``,
  ``ir``, ``drc``, ``lvs``, ``levels`` and ``record`` were not run, nor was
  ``antenna``, which the kit does not judge.
* Scan shift, reset and the other own checks were not run on the B0
  netlists.
