.. ===========================================================================
.. b0_eco_03.rst    B0 ECO of the top from the closed A0 top
.. ===========================================================================

==============================================
B0 ECO of the top from the closed A0 top, 03
==============================================

1 Cause
=======

The top's A0 hand-off is now the database of the A0 closing ECO (record
helvite_iwq_close_01), so the top's B0 ECO starts from it. The partition's
A0 hand-off did not change, and its B0 ECO stages did not run again (their
stamps hash the inputs' content); its figures stay those of record
b0_eco_02.

2 Run
=====

``make b0-handoff NUM_CORES=8``, then ``make iwq_part-b0-check
top-b0-check b0-counts b0-flat NUM_CORES=4``, in the working checkout at
commit ``3371f7e``'s files. The own checks of scan shift, SLVT share and IR
split (``make b0-own-checks``) had run on the B0 build of record b0_eco_02
and passed (36 chains, SLVT 2.47%, IR 2.27% of the block); they run again
in the release run.

Flat timing of the closed A0 top with the B0 partition and the B0
constraints, the start of the top's ECO, missed hold at the fast corner by
0.9 ps (func) and met it by 1.0 ps (shift); at the slow corner it kept
8.2 ps (func) and 34.7 ps (shift). The ECO held 367 of the top's registers
to their flat slack, which left 16 ends under its 3 ps aim, the worst at
-13.67 ps: a register takes the largest difference of any of its ends, so
one with a data and a scan end can be held tighter than either needs. Hold
repair added 14 delay buffers and resized 2 cells, leaving +3.06 ps, and
the router drew 4 nets again with the repairs' own.

3 Figures
=========

=================================  ==================  ==================
Figure                             Record b0_eco_02    This run
=================================  ==================  ==================
Top: added / resized / moved       46 / 4 / 0          14 / 2 / 0
Top: share of 61,110 cells         0.08%               0.026%
Block: cells changed               250 (0.09%)         216 (0.08%)
Hold buffers, share of area        2.57%               2.57% (part 2.64%,
                                                       top 2.27%)
Flat hold, func SS / FF            n/a / +3.2 ps       +8.3 / +3.2 ps
Flat hold, shift SS / FF           n/a / +5.3 ps       +34.7 / +5.1 ps
Flat setup, func SS                +70.7 ps            +70.7 ps
=================================  ==================  ==================

The top's count in record b0_eco_02 was against the routed top; here it is
against the closed A0 top, whose own 33 changes are counted in record
helvite_iwq_close_01. The equivalence checker proved the B0 top equal to
the closed A0 top (exit 0), and the macro check found the 8 partitions in
place. The flow's own extraction of the B0 top reads the spine net of
``load_slew29281/A`` at 110.94 ps at SS, over the 110 ps limit; sign-off's
extraction read 107.1 ps on the same net before (run
helvite_iwq_b0_signoff_01), and the B0 sign-off of the release run judges
it.

A partial sign-off run of the B0 configuration (placement, frozen, bench
and goals, with ``--record``) renewed the recorded ECO share, 0.026176%,
and cell area, 7,145.25 um2, in ``runs/signoff.csv``.
