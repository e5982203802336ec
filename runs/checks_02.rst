.. ===========================================================================
.. checks_02.rst    Project checks on both routed levels
.. ===========================================================================

============================
Project checks, run 02
============================

1 Run
=====

``make -k checks`` was run on the routed partition of run iwq_part_route_03
and the routed top of run helvite_iwq_route_04 (``build/*/final``), after the
top's clock report (``make helvite_iwq-clock-report``) on its final database.
Run checks_01 had read the placed top.

2 Results
=========

The results are listed in the table below, one line each as the scripts
print them.

===========================================  =====================================  ========
Check                                        Figure                                 Verdict
===========================================  =====================================  ========
Scan shift, partition                        4 chains, 5,073 flops, 0 wrong bits    pass
Scan shift, block                            36 chains, 46,844 flops, 0 wrong bits  pass
No unknown control output after reset        7 (partition), 42 (top), RTL and       pass
                                             netlist
Flat timing, func, slow                      setup +65.6 ps, hold +33.8 ps          pass
Flat timing, func, fast                      setup +264.6 ps, hold +9.1 ps          pass
Flat timing, shift, slow                     setup +4,920.3 ps, hold +33.8 ps       pass
Flat timing, shift, fast                     setup +5,452.1 ps, hold +10.0 ps       pass
Partition utilization                        53.4%                                  pass
SLVT share                                   partition 0.23%, top 19.41%,           pass
                                             block 3.75%
Hold-buffer share of cell area               partition 8.80%, top 4.32%,            fail
                                             block 8.06%
IR drop, partition                           0.8029% of 1.0%                        pass
IR drop, top                                 not run: no sign-off report yet        fail
Snoop latency in the partition               4 cycles, RTL and netlist              pass
Clock tree, partition, slow                  210.7 ps mean, 49.5 ps skew            reported
Clock tree, top, slow                        443.6 ps mean, partitions' clock pins  reported
                                             219.0 ps
===========================================  =====================================  ========

The worst hold path across a partition boundary at the fast corner runs from
``rp0_hdr[50]`` to ``u_part_0/u_ingress.in_hdr_q[50]`` (+9.1 ps), the worst
setup path from the reset tree's ``u_reset_ctrl.part_rst_q[2]`` into
``u_part_2`` (+82.0 ps). On run checks_01's copy of the top (run
helvite_iwq_route_03) flat timing had missed hold by 13.3 ps on
``scan_in[19]`` into ``u_part_4``; the hold repair of run 04 closed it.

3 Misses and what was not checked
=================================

- The partition's hold buffers are 8.80% of its cell area at A0, against the
  target of under 8% after B0. Run iwq_part_hold_01 brought them to 2.68% in
  a layout that is not yet signed off.
- The top's IR drop waits for its sign-off report.
- Flat timing left 91 drivers without extracted parasitics in every mode and
  corner (the script prints them); their nets were timed with no wire.
