.. ===========================================================================
.. helvite_iwq_signoff_01.rst    First whole sign-off run of the routed top
.. ===========================================================================

======================================
helvite_iwq sign-off, runs 01 and 02
======================================

1 Runs
======

Run 01 was ``signoff run signoff/helvite_iwq.toml -j 4``, whole, on the layout
of routing run 03, with ``patience = 2``. It was stopped after 63 minutes:
``drc`` checks 378 windows of 10 um on this die, and 17 had taken about 40
minutes. Run 02 was ``--only structure,placement,routing,electrical,slack,
clocks,levels,power,ir`` on the layout of run 05 (routing run 04 with the
partition scan inputs buffered), and was stopped at the end of the time
given, before ``clocks`` and ``levels`` had reported.

2 Run 01
========

::

    FAIL  structure    5 of 6 items passed, 97 s
            fail unread_input: 26 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1], pwdata[10], pwdata[11], pwdata[12] and 21 more
    FAIL  electrical   12 of 13 items passed, 1465 s
            fail port_buffers: 5192 ports meet logic with no buffer or pad between: fab0_cmt_credit, fab0_gnt_valid, fab0_req_credit, fab1_gnt_valid, fab1_req_credit and 5187 more
    PASS  slack        42 of 42 items passed, 1466 s
    ERROR power        0 of 1 items passed, 2191 s
            error run: macro.report: there is no file build/signoff/iwq_part/report.json
    ERROR ir           0 of 1 items passed, 2191 s
            error run: macro.report: there is no file build/signoff/iwq_part/report.json

Lock, size, design, placement, grid, equiv, rtl, crossings, lvs,
parasitics, corners, macros, bench and coverage passed. Slack: setup 178.3
ps and hold 2.3 ps (func, fast, ``scan_in[19]`` into ``u_part_4``).

Diagnosis:

* ``structure``: the interface (section 8) ignores ``paddr[1:0]`` and gives
  no register more than bits 7:0 to write. The configuration lists the 26
  inputs under ``[[allow]]``; ``--only structure`` then passed 7 of 7.
* ``electrical``: the flow's fault for the spine's ports, which
  ``DONT_BUFFER_PORTS = 1`` left bare; routing run 04 buffers them. The
  ports over the partitions remain (run 02).
* ``power`` and ``ir``: the partition's ``report.json`` was removed by a
  whole partition run that started at 02:05, during this one. That run
  ended with PASS before run 02.
* ``slack`` passed, but hold on the partitions' scan inputs was 4 ps under
  the flow's own figure; run 05 buffers them in the spine.

3 Run 02
========

::

    PASS  structure    7 of 7 items passed, 84 s
    PASS  placement    4 of 4 items passed, 92 s
    FAIL  electrical   12 of 13 items passed, 752 s
            fail port_buffers: 5153 ports meet logic with no buffer or pad between: rp0_be[0], rp0_be[10], rp0_be[11], rp0_be[12], rp0_be[13] and 5148 more
    PASS  slack        42 of 42 items passed, 753 s
    PASS  power        4 of 4 items passed, 861 s
    PASS  routing      6 of 6 items passed, 1117 s
    ERROR ir           0 of 2 items passed, 1255 s
            error drop/VDD: power.sources: ['M9', 5.8, 16.0] lies on no wire of VDD
            error drop/VSS: power.sources: ['M9', 30.6, 16.0] lies on no wire of VSS

Slack in ps, from the run's reports:

==========  ======  ======
Mode        Setup   Hold
==========  ======  ======
func, SS    131.2   33.7
func, FF    599.3   9.4
shift, SS   5652.9  33.7
shift, FF   5828.1  9.4
==========  ======  ======

Diagnosis:

* ``port_buffers``: the ingress and scan ports run straight to the
  partition pin beneath them; no row stands there (signoff/pending).
* ``ir``: the configuration's bump points lie between the M9 straps of
  this die (VSS centred at x 5.0 and VDD at 8.2, every 21.6 um), not on
  them; they were written for a 702 um die. Not rerun.

4 Not checked
=============

* On the final layout: drc, lvs, equiv, rtl, gatesim, crossings, mutants,
  coverage, clocks, sdc, constrained, exceptions, levels, goals and record.
  Run 01 passed lvs, equiv, rtl and crossings on run 03's layout.
* ``drc``: in run 01's 17 windows every named marker lay in a rule that
  stock blocks break too; 1,498 markers carried an empty rule name and
  were not looked into.
