.. ===========================================================================
.. checks_04.rst    Own checks of make signoff from a fresh clone
.. ===========================================================================

=======================
Own checks, run 04
=======================

1 Run
=====

``make checks`` ran as the last step of ``make signoff`` in a fresh clone of
commit ``e2ad0bd`` (record ``rebuild_02``), on the layouts that the same
command had just built and after both levels' sign-off runs
(``iwq_part_signoff_04``, ``helvite_iwq_signoff_05``), whose reports the IR
split reads. Every check ran; the clock check made its own reports first.
All passed, and ``make checks`` printed ``PASS  checks``.

2 Results
=========

The results are listed in the table below, as the scripts print them.

===========================================  =====================================  ========
Check                                        Result                                 Verdict
===========================================  =====================================  ========
Scan shift, partition                        4 chains, every bit out                pass
Scan shift, top                              36 chains, every bit out               pass
Control outputs after reset, four states     7 (partition), 42 (top), RTL and       pass
                                             netlist, known from 50 ns
Flat timing, setup, func slow / fast         +57.6 ps / +276.2 ps                   pass
Flat timing, hold, func slow / fast          +27.9 ps / +4.5 ps                     pass
Flat timing, setup, shift slow / fast        +4664.5 ps / +5339.8 ps                pass
Flat timing, hold, shift slow / fast         +33.2 ps / +6.3 ps                     pass
Partition utilization                        51.3% (target 52% within 3 points)     pass
SLVT share of cells                          partition 0.22%, top 11.70%,           pass
                                             block 2.88%
Hold-buffer share of cell area, A0           partition 2.88%, top 3.48%,            pass
                                             block 3.00%
IR drop, partition / top                     0.80% of 1.0% / 1.32% of 2.0%          pass
                                             (block 2.12% of 3%)
Snoop latency in the partition               4 cycles, RTL and netlist              pass
Clock tree, partition, slow / fast           249.0 / 142.0 ps mean, 59.2 / 44.9 ps  reported
                                             skew
Clock tree, top, slow / fast                 504.6 / 304.1 ps mean, 43.0 / 27.0 ps  reported
                                             skew, partitions' latest +18.9 to
                                             +28.2 / +17.7 to +26.9 ps
===========================================  =====================================  ========

The figures are those of run ``checks_03`` on routing runs
``iwq_part_route_04`` and ``helvite_iwq_route_08``, to the tenth of a
picosecond, with the IR split now measured. Flat timing took 520 s. The
worst flat setup path at the slow corner is the reset from
``u_reset_ctrl.part_rst_q[2]`` into ``u_part_2/u_commit.commits_q[19]``
(+57.9 ps at the boundary). The worst flat hold at the fast corner, +4.5 ps
in func and +6.3 ps in shift, is the fabric input ``fab3_snp_addr[32]`` into
the top's own register ``u_stop_3.snp_addr_q[32]``; across the partition
boundary the worst is ``rp7_be[49]`` into ``u_part_7/u_ingress.in_be_q[49]``
(+9.1 ps). Sign-off, with the port budgets of its configuration, gives the
same fabric input +11.3 ps.

The hold-buffer target applies after B0. Flat hold at the fast corner,
+4.5 ps in func on that top-level input path, is below the 5 ps that B0
adds to the hold uncertainty, so the B0 ECO has hold to repair at the top;
every path across the partition boundary keeps at least +9.1 ps. Run
``checks_03`` put that repair across the partition boundary, which the
path does not cross.

3 Not checked
=============

Flat timing left 91 drivers without extracted parasitics in every mode and
corner (the script prints them); their nets were timed with no wire.
