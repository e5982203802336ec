.. ===========================================================================
.. release_01.rst    make signoff from a fresh clone for release 1.0
.. ===========================================================================

==========================================================
make signoff from a fresh clone for release 1.0, run 01
==========================================================

1 Run
=====

Commit ``66d9939`` was cloned into a folder beside the locked limits, with
an empty build folder, and ``make signoff NUM_CORES=8 TOP_THREADS=8
SIGNOFF_CORES=12`` was run with an empty ``HOME``, from 20:32 to 23:42
(189 minutes). For its first 25 minutes a dry run of continuous
integration (``.ci/run`` with 6 cores, in another fresh clone) shared the
machine; it passed in 25.3 minutes.

It rebuilt both levels from the RTL, ran the top's A0 closing ECO and the
B0 ECO of both levels, the four sign-off configurations, the own checks of
both revisions and the equivalence proofs of both ECOs. The verdicts and
the own checks' lines were as below; the equivalence checker's verdict
lines are given in short::

    SIGNOFF PASS iwq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS helvite_iwq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  iwq_part scan shift: 4 chains, every bit out after the chain's length
    PASS  helvite_iwq scan shift: 36 chains, every bit out after the chain's length
    PASS  iwq_part_rtl: 7 control outputs known from 50 ns, reset released at 100 ns
    PASS  iwq_part_netlist: 7 control outputs known from 50 ns, reset released at 100 ns
    PASS  helvite_iwq_rtl: 42 control outputs known from 50 ns, reset released at 100 ns
    PASS  helvite_iwq_netlist: 42 control outputs known from 50 ns, reset released at 100 ns
    PASS  flat timing: setup and hold met in 2 modes at 2 corners (routed top)
    PASS  partition utilization 51.8% (target 52.0 within 0.5 points, fill and decaps left out)
    PASS  SLVT share 2.47% of the block's cells, each level at most 28%
    PASS  hold buffers 2.57% of the block's cell area, each level under 8%
    PASS  IR drop 2.2654% over both levels, shares 1.0% and 2.0% of 3%
    PASS  clock insertion delay and skew reported at both corners of both levels
    PASS  partition snoop latency (rtl): 4 cycles pin to pin in 3 snoops
    PASS  partition snoop latency (netlist): 4 cycles pin to pin in 3 snoops
    PASS  integration: both crossings bounded at 1176.5 ps without hold
    PASS  checks
    closing ECO, top: equivalent to the routed netlist (exit 0)
    PASS  macro places: 8 macros where the start had them
    SIGNOFF PASS iwq_part_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS helvite_iwq_b0: 31 passed; not applicable: antenna, rebuilt, faults
    B0 ECO, partition: equivalent to A0 (exit 0)
    PASS  macro places: 10 macros where the start had them
    B0 ECO, top: equivalent to A0 (exit 0)
    PASS  macro places: 8 macros where the start had them
    PASS  eco counts: every level and the block at most 3% changed
    PASS  hold buffers 2.57% of the block's cell area, each level under 8%
    PASS  flat timing: setup and hold met in 2 modes at 2 corners (routed top)
    PASS  iwq_part scan shift: 4 chains, every bit out after the chain's length
    PASS  helvite_iwq scan shift: 36 chains, every bit out after the chain's length
    PASS  SLVT share 2.47% of the block's cells, each level at most 28%
    PASS  IR drop 2.2654% over both levels, shares 1.0% and 2.0% of 3%

``lock`` and ``record`` were judged in every sign-off run (``record``
against ``runs/signoff.csv`` of the commit, within sign-off's
tolerances).

2 Stages
========

The layout stages took the times below, from the build's ``times.txt``
files.

=====================================================  ========
Stages                                                 Time
=====================================================  ========
Partition, synthesis to hand-off                       95 s
Top, synthesis to final database                       325 s
Top's closing ECO, parasitics to views and proofs      839 s
B0 ECO of the partition                                107 s
B0 ECO of the top, flat start included                 750 s
=====================================================  ========

The sign-off runs took 891 s (``iwq_part``), 2,960 s (``helvite_iwq``),
995 s (``iwq_part_b0``) and 3,143 s (``helvite_iwq_b0``) on 12 cores, the
top's mostly in ``drc``, which ran on 378 of the die's 1,890 windows (36 of
153 in the partition).

3 Comparison
============

The clone's hand-off DEF, netlist and Liberty views of both revisions and
levels, and the top's routed DEF before the closing ECO, are the same files,
byte for byte, as those of the working build from which records
helvite_iwq_close_01 and b0_eco_03 were written. The GDS files have the same
size and the same records; 256 records, the dates of the library and its
structures, differ. Every sign-off figure of the A0 levels equals that of
runs iwq_part_signoff_06 and helvite_iwq_signoff_06, and every own check's
figure that of run checks_05 but flat timing, which the closing ECO
changed as record checks_06 gives.

4 Figures
=========

=============================================  ==================  ==================
Figure                                         A0                  B0
=============================================  ==================  ==================
Partition setup / hold WNS                     +172.7 / +14.6 ps   +172.7 / +9.6 ps
Top setup / hold WNS                           +82.5 / +12.2 ps    +82.5 / +7.2 ps
Flat setup / hold WNS (own check)              +70.7 / +3.2 ps     +70.7 / +3.2 ps
Flat hold, shift mode, FF (own check)          +5.9 ps             +5.1 ps
Worst transition, partition / top              114.9 / 107.1 ps    101.9 / 107.1 ps
Static IR drop, partition / top (VDD)          0.80% / 1.46%       0.80% / 1.46%
Power at the workload, TT                      613.9 mW            613.9 mW
Cell area, partition / top                     3,823.6 / 7,144.4   3,825.0 / 7,145.2
ECO cells changed (own check)                  top 33 (closing)    block 216 (0.08%)
Hold buffers, share of cell area (own check)   2.57%               2.57%
SLVT share of the block's cells (own check)    2.47%               2.47%
=============================================  ==================  ==================

The top's worst setup path in both revisions is the reset fan-out from
``u_reset_ctrl.part_rst_q[5]`` to partition 5's ``core_rst_n`` pin, and its
worst hold end a request buffer entry of pair 0; the B0 hold figure is
5 ps under A0's, the difference in hold uncertainty. The worst transition
of the top is the spine net into ``load_slew29281/A`` in every run.

5 Release bars
==============

Once the pending list was emptied (commit ``6a10c5f``), the clone was
brought to that commit and both A0 configurations were run with
``--release`` on its build, the partition first (``--out
build/signoff/release_iwq_part``, 14 cores) and then the top with that
report as the partition's (``--out build/signoff/release_helvite_iwq``)::

    SIGNOFF PASS iwq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS helvite_iwq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``release: true``, with the setup and hold figures of the
runs above (+172.7 / +14.6 ps and +82.5 / +12.2 ps). At commit ``a99609c``
the B0 partition's configuration was run the same way (``--out
build/signoff/release_iwq_part_b0``)::

    SIGNOFF PASS iwq_part_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``release: true`` and +172.7 / +9.6 ps, and then the B0 top's, with
that report as the partition's (``--out
build/signoff/release_helvite_iwq_b0``)::

    SIGNOFF PASS helvite_iwq_b0: 31 passed; not applicable: antenna, rebuilt, faults

with ``release: true`` and +82.5 / +7.2 ps.

A dry run of continuous integration on commit ``6a10c5f`` (another fresh
clone, empty ``HOME``, 4 cores beside the top's release run) passed in 44
minutes.
