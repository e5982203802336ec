.. ===========================================================================
.. b0_eco_02.rst    B0 slew and hold ECO on the 52% outline
.. ===========================================================================

=========================================
B0 ECO on the 52% outline, run 02
=========================================

1 Cause
=======

The ECO of run b0_eco_01 was run on the A0 layouts of the 52% outline
(routing runs iwq_part_route_06 and helvite_iwq_route_09, signed off for A0
in runs iwq_part_signoff_06 and helvite_iwq_signoff_06). The A0 build was
rewritten while the ECO ran, so both levels' ``final`` and ``synth`` files
were copied first and the ECO started from the copies
(``B0_PART_A0=build/b0real_a0/iwq_part``, ``B0_TOP_A0=build/b0real_a0/helvite_iwq``).
The partition's copy is its hand-off of 16:21, the top's that of 14:57.

Sign-off's B0 configurations on these A0 layouts found the partition's slew
over the limit on 20 pins of 3 nets, the scan chains' again::

    FAIL  electrical   11 of 13 items passed, 223 s
            fail slew/func/SS: 20 pins over; worst u_commit.g_window[6].slot_hdr_q[39]$_DFF_P_/SI 0.1149 ns (at most 0.11)
    PASS  slack        36 of 36 items passed, 224 s
    figures: period_ns=1.1765 setup_slack_ns=0.17273 hold_slack_ns=0.009584

The top passed both checks, its worst transition 107.1 ps on the spine net
of ``load_slew29281/A``. Flat timing of the A0 top with the B0 partition
missed hold by up to 14.2 ps, on 26 fabric inputs of the east stops::

    flat_hold_wns_ps_func_fast -14.2
    flat_hold_wns_ps_shift_fast -12.4
      u_stop_2.gnt_tag_q[2]$_DFF_P_/D        flat  -14.24 ps, here    6.22 ps
      u_stop_3.gnt_tag_q[0]$_DFF_P_/D        flat  -14.14 ps, here    7.32 ps
      u_stop_2.srsp_credit_q$_DFF_P_/D       flat  -13.91 ps, here    7.16 ps

The top's own timing gives these ends 6 to 21 ps, 20 ps more than flat
timing, which counts the port budgets from the mean arrival over every
register of the block.

2 Fix
=====

The ECO is that of run b0_eco_01 with the slew margin raised from 5% to 8%
(101.2 ps). With 5%, a first run on the partition left 3 nets at 111.4 ps in
the flow's own extraction, which reads up to 7 ps more than sign-off's on the
nets that the router draws anew. The slew repair at the top found two nets
over 101.2 ps, the spine net among them, and changed neither.

3 Runs
======

``make b0-checks`` and then ``make b0-signoff`` with ``B0_SIGNOFF_ARGS``
naming the checks below, both with the copies above and 4 threads. The
stages took the times below.

=========================================  =========  ===========
Stage                                      iwq_part   helvite_iwq
=========================================  =========  ===========
Sign-off parasitics of the A0 layout       143 s      291 s
Flat timing of the start                              565 s
ECO                                        7 s        24 s
Final database, extraction, GDS merge      15 s       78 s
Hand-off and timing views                  11 s       59 s
Slew and slack report                      16 s       85 s
Equivalence with A0                        1 s        1 s
Flat timing of the B0 block                           548 s
=========================================  =========  ===========

The router's detailed route ended with no violation at either level, and
the delay-cell rounds after hold repair found no end left. The rebuilt A0
databases of both levels later equalled the copies byte for byte, and a run
of the partition's ECO from them, on 8 threads, wrote the same DEF and
netlist as this run.

4 Figures
=========

The table compares sign-off's B0 configurations on the A0 and the B0
layouts in func mode, whose figures equal the worst of both modes, and the
flat timing of the block with the B0 constraints. Both top columns are timed
with the B0 partition's views.

=========================================  ===============  ===============
Figure                                     A0 layout        B0 layout
=========================================  ===============  ===============
Partition pins over 110 ps, SS             20 (3 nets)      0
Partition largest transition, SS           114.9 ps         101.9 ps
Partition setup WNS, SS                    +172.7 ps        +172.7 ps
Partition hold WNS, SS / FF                +26.0 / +9.6 ps  +19.2 / +9.6 ps
Top largest transition, SS                 107.1 ps         107.1 ps
Top setup WNS, SS                          +82.5 ps         +82.5 ps
Top hold WNS, SS / FF                      +35.3 / +7.2 ps  +35.3 / +7.2 ps
Flat setup WNS, SS                         +70.7 ps         +70.7 ps
Flat hold WNS, FF                          -14.2 ps         +3.2 ps
=========================================  ===============  ===============

The ECO's cells are counted against each level's placed cells, taps, fill
and macros left out. Sign-off's ``frozen`` check gave the same counts.

=============  =========  =====  =======  =====  =======  =======  ======
Level          Cells      Added  Resized  Moved  Removed  Changed  Share
=============  =========  =====  =======  =====  =======  =======  ======
iwq_part       27,193     18     7        0      0        25       0.09%
helvite_iwq    61,084     46     4        0      0        50       0.08%
Block          278,628    190    60       0      0        250      0.09%
=============  =========  =====  =======  =====  =======  =======  ======

The partition's 18 cells are slew buffers. Of its 7 resized cells, six kept
their size in LVT and one inverter went from ``INVx4`` to ``INVx1``. The
top's 46 cells are ``HB1xp67`` hold buffers on the east stops' fabric
inputs. Its 4 resized cells lie on the same paths: three input port buffers
went from ``BUFx4`` to ``HB2xp67`` and one hold buffer from ``BUFx2`` to
``HB1xp67``. Hold buffers are 2.64% of the partition's cell area,
2.27% of the top's and 2.57% of the block's.

The flow's own extraction reads the B0 top's spine net at 110.9 ps (1 net
over the limit) and the partition's largest transition at 107.7 ps, against
sign-off's figures in the table.

5 Sign-off
==========

Both B0 configurations were run through ``make b0-signoff`` with
``placement``, ``frozen``, ``routing``, ``antenna``, ``parasitics``,
``electrical``, ``slack``, ``clocks``, ``sdc``, ``constrained``,
``exceptions``, ``corners``, ``macros``, ``grid``, ``structure``, ``equiv``
and ``goals``. The supply sources of the top's configuration matched the
outline (``bumps: 1296 source points match the 690.12 x 268.92 um die``)::

    SIGNOFF PARTIAL iwq_part_b0 (not signed off): 16 passed; not applicable: antenna
    figures: die_area_um2=14009 ... setup_slack_ns=0.17272 hold_slack_ns=0.009593 ... eco_changed_pct=0.091875

    SIGNOFF FAIL helvite_iwq_b0 (not signed off): 15 passed; failed: goals; not applicable: antenna
    ERROR goals        3 of 7 items passed, 0 s
    figures: die_area_um2=1.8559e+05 ... setup_slack_ns=0.082496 hold_slack_ns=0.007193 ... eco_changed_pct=0.081793

Every check that was run passed at both levels. The top's ``goals`` stopped
on the four testbench figures that its limits name, which a run without
``bench`` does not measure. Its outline goal, the ECO's share and the
removed cells passed. The partition's run took 8.5 minutes and the top's
47, most of it in the constraint audit.

``frozen`` passed on the clock tree, logic, pins, pin order and outline at
both levels. The equivalence checker proved each B0 netlist equal to its A0
netlist register by register, with the scan paths and every input free, and
the macro placement check found the 10 register files and the 8 partitions
where the A0 layouts have them.

6 Open and unchecked
====================

* No whole sign-off run was made on either B0 level: ``bench``,
  ``coverage``, ``mutants``, ``gatesim``, ``rtl``, ``crossings``, ``power``,
  ``ir``, ``drc``, ``lvs``, ``levels`` and ``record`` were not run.
* Scan shift, reset and the other own checks were not run on the B0
  netlists.
