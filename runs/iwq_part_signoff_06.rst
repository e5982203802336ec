.. ===========================================================================
.. iwq_part_signoff_06.rst    Partition sign-off on the 52% outline
.. ===========================================================================

=================================================
iwq_part sign-off on the 52% outline, runs 05, 06
=================================================

1 Runs
======

Both runs judged the layout of routing run ``iwq_part_route_06`` whole, both
modes at every corner, with the locked limits beside the checkout. Run 05
(``signoff run signoff/iwq_part.toml -j 6``) failed only ``record``, because
the recorded figures were still those of the 162.0 x 81.0 um layout::

    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.17273, recorded as 0.12169 (within 0.0235)

Run 06 (``-j 12 --record``) wrote the new figures to ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed
    PASS  goals        1 of 1 items passed    die_area_um2 14009 (at most 14010)
    PASS  mutants      2 of 2 items passed
            note: survivor 95 (control): rtl/part/iwq_ingress.sv:139: u_ingress.active_q stuck at 1
    SIGNOFF PASS iwq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Figures
=========

The figures of run 06 are compared with those of run 04 on the earlier
outline in the table below.

==============================  =====================  =====================
Figure                          Run 04 (162.0 x 81.0)  Run 06 (160.92 x 80.46)
==============================  =====================  =====================
Die area                        14,190.4 um2           14,009.0 um2
Setup WNS, func SS              +121.7 ps              +172.7 ps
Hold WNS, FF                    +8.6 ps                +14.6 ps
Hold WNS, SS                    n/a                    +31.0 ps
Worst slew, SS                  n/a                    114.9 ps (scan input)
Static drop VDD / VSS           0.80% / n/a            0.80% / 0.79%
Power, workload at TT           73.886 mW              73.866 mW
Cell area (sign-off's count)    3,846.8 um2            3,823.6 um2
Utilization (sign-off's count)  n/a                    51.8%
DRC on 36 of 153 windows        0                      0
==============================  =====================  =====================

The worst transition is on the scan input of
``u_commit.g_window[6].slot_hdr_q[39]``, under A0's 160 ps and over B0's
110 ps. The surviving control mutant was caught by the testbench's macro
read counts in a later run of the mutants check (the testbench change was
not in this run's checkout).
