.. ===========================================================================
.. iwq_part_signoff_03.rst    Partition sign-off of make signoff's rebuild
.. ===========================================================================

==========================================
iwq_part sign-off of the rebuild, run 03
==========================================

1 Run
=====

``make signoff SIGNOFF_CORES=13 SIGNOFF_ARGS=--record`` was run at commit
``56cf83a`` with a clean tree and an empty build folder, on a machine that
held no earlier build. It first rebuilt both levels from the RTL to GDS and
the hand-off views (record ``rebuild_01``), then ran
``signoff run signoff/iwq_part.toml -j 13 --record`` whole, both modes and
every corner, on the rebuilt partition. The run took 792 s. The verdict was
SIGNOFF PASS, 27 checks passed and seven not applicable.

2 Report lines
==============

A few lines of the report::

    PASS  electrical   13 of 13 items passed, 88 s
    PASS  slack        36 of 36 items passed, 89 s
    PASS  lvs          7 of 7 items passed, 123 s
    PASS  routing      6 of 6 items passed, 144 s
    PASS  sdc          22 of 22 items passed, 355 s
    PASS  rtl          6 of 6 items passed, 576 s
    PASS  coverage     4 of 4 items passed, 585 s
    PASS  bench        10 of 10 items passed, 593 s
    PASS  drc          3 of 3 items passed, 625 s
            note: the deck ran on 36 of the die's 153 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 652 s
            note: survivor 95 (control): rtl/part/iwq_ingress.sv:139: u_ingress.active_q stuck at 1
    PASS  ir           2 of 2 items passed, 690 s
    PASS  gatesim      14 of 14 items passed, 792 s
    SIGNOFF PASS iwq_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

3 Figures
=========

Worst slack in ps, from the run's report:

==========  ======  ======  ======
Mode        Corner  Setup   Hold
==========  ======  ======  ======
func        SS      121.7   30.0
func        TT      299.4   18.5
func        FF      348.5   8.6
shift       SS      5517.8  30.0
shift       TT      5652.9  18.5
shift       FF      5714.9  8.6
==========  ======  ======  ======

The 16 recorded figures (cells 20,382, cell area 3,846.8 um2, setup
+121.7 ps, hold +8.6 ps, power 73.886 mW, wire length 219,117 um and the
bench's rates) equal those of run ``iwq_part_signoff_02`` on routing run
``iwq_part_route_04``, so ``runs/signoff.csv`` did not change. The
rebuilt layout is that layout: the slow and fast timing views give
``cmt_valid`` 407.4 and 219.8 ps of clock-to-output at the smallest load
and slew, as in that run's record.

4 Unchecked and open
====================

- One mutant survived: the record macro's read enable (``active_q``, which
  drives ``record_rd_en``) held at 1. It only adds reads whose data no
  output uses while the queue is empty, and no test at the pins can see
  it. The check passed its bar.
- The B0 slew limit of 110 ps is still not met by 15 nets of the scan
  chains (worst 123.7 ps, run ``iwq_part_route_04``); the B0 ECO has not
  been made.
