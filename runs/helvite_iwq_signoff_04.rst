.. ===========================================================================
.. helvite_iwq_signoff_04.rst    Whole top sign-off of make signoff's rebuild
.. ===========================================================================

==============================================
helvite_iwq sign-off of the rebuild, run 04
==============================================

1 Run
=====

``signoff run signoff/helvite_iwq.toml -j 13 --record`` was run whole, both
modes and every corner, ``drc`` included, as the second step of
``make signoff`` at commit ``56cf83a`` (record ``rebuild_01``). It read the
rebuilt top, the partition views of the same rebuild and the partition's
report of run ``iwq_part_signoff_03``, and took 2,931 s.

The verdict was SIGNOFF FAIL on one item: ``drc`` passed every rule of the
deck on all 378 windows that it draws on this die, and failed only because
the pending row ``helvite_iwq:drc``, written while the check had not been
run, had nothing left under it. The row was removed after the run. Every
other check passed.

2 Report lines
==============

::

    PASS  electrical   13 of 13 items passed, 197 s
    PASS  slack        42 of 42 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  rtl          6 of 6 items passed, 581 s
    PASS  bench        15 of 15 items passed, 623 s
    PASS  coverage     4 of 4 items passed, 652 s
    PASS  power        4 of 4 items passed, 712 s
    PASS  lvs          7 of 7 items passed, 942 s
    PASS  gatesim      22 of 22 items passed, 1067 s
    PASS  ir           2 of 2 items passed, 1399 s
    PASS  routing      6 of 6 items passed, 1949 s
    PASS  mutants      2 of 2 items passed, 2145 s
    PASS  exceptions   3 of 3 items passed, 2704 s
    PASS  clocks       16 of 16 items passed, 2704 s
    PASS  constrained  19 of 19 items passed, 2705 s
    PASS  sdc          23 of 23 items passed, 2714 s
    FAIL  drc          3 of 4 items passed, 2931 s
            fail pending/*: nothing fails under the pending row helvite_iwq:drc: remove the row
            note: the deck ran on 378 of the die's 1890 windows; --seed draws others
            note: 772269 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL helvite_iwq (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Lock, size, structure, placement, design, crossings, parasitics, corners,
grid and macros passed too.

3 Figures
=========

Worst slack in ps, from the run's report:

==========  ======  ======  ======
Mode        Corner  Setup   Hold
==========  ======  ======  ======
func        SS      64.4    37.6
func        TT      215.9   20.5
func        FF      290.0   11.3
shift       SS      4710.5  37.6
shift       TT      5127.2  20.5
shift       FF      5360.6  11.3
==========  ======  ======  ======

The worst setup path at SS is the reset into partition 2
(``u_reset_ctrl.part_rst_q[2]`` to ``u_part_2/core_rst_n``, +64.4 ps), which
flat timing gives as +57.9 ps to ``u_commit.commits_q[19]`` inside the
partition (run ``checks_04``). Run ``helvite_iwq_signoff_03`` gave +150.4 ps
on the layout of routing run ``helvite_iwq_route_08``, whose flat timing and
clock report the rebuild repeats to the tenth of a picosecond, so that run
did not report the reset arc into the partition and this one does; why the
two runs differ was not looked into. The worst hold is
``fab3_snp_addr[32]`` into ``u_stop_3`` at FF (+11.3 ps), as in run 03.

==============================  ===============================================
Figure                          Value
==============================  ===============================================
drc                             0 violations in 258 rules on 378 windows;
                                772,269 markers in 18 rules that stock blocks
                                break too
Static drop VDD / VSS           1.27% / 1.32% (8.89 mV / 9.24 mV), against 2.0%
Power, workload, TT             614.7 mW (each partition at 73.89 mW)
Core clock arrival, SS          503.3 ps mean, port skew 22.5 ps (at most 58.8)
Clock slew, TT                  34.4 ps (at most 60)
Worst slew, SS                  84.5 ps (``fab1_cmt_hdr[37]``, at most 160)
Wire length                     1,254,514 um, 588,527 vias, 0 router markers
Opens, shorts                   0 of 77,866 signal nets, 0
==============================  ===============================================

4 Unchecked and open
====================

- Two mutants survived in the top's draw; the check passed its bar. Survivor
  11 holds ``u_part_5.u_commit.go_q`` at 1 on the read enable of the data
  macro ``g_data[7]``, which only adds reads whose data no output uses.
  Survivor 101 holds the free decode of snoop entry 121 in partition 6 at 1,
  so that entry returns to FREE at any launch while it is in the launch
  window. An entry in the window takes no snoop and drives neither
  ``entry_owned`` nor ``entry_lost``, and the ring allocates it again only
  after its own launch, so no output differs. No test at the pins can see
  either.
- ``crossings`` lists ``core_rst_n`` with a reason and does not verify it.
- The B0 ECO has not been made.
