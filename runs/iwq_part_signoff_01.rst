.. ===========================================================================
.. iwq_part_signoff_01.rst    Whole sign-off runs of the routed partition
.. ===========================================================================

======================================
iwq_part sign-off, runs 01 and 02
======================================

1 Runs
======

``signoff run signoff/iwq_part.toml -j 4`` was run whole, both modes and
every corner, into ``build/signoff/iwq_part``, on the synthesized netlist,
the final DEF and the GDS of ``build/iwq_part/final``. Run 01 read the
layout of routing run 02 and took 2,177 s; run 02 read that of run 03, was
given ``--record`` and took 2,958 s on a busier machine.

2 Run 01
========

Verdict and the failing items::

    ERROR coverage     1 of 2 items passed, 458 s
            error run: the bench does not build: %Error-MODMISSING: rtl/lib/iwq_reset_sync.sv:31:5: Cannot find file containing module: 'INVx1_ASAP7_75t_R' (a macro needs its [[macro]] entry, a pad its corners' extra_lib)
    ERROR gatesim      0 of 2 items passed, 1044 s
            error final/build: the bench does not build: %Error-MODMISSING: rtl/lib/iwq_reset_sync.sv:31:5: Cannot find file containing module: 'INVx1_ASAP7_75t_R' (...)
            error synth/build: the bench does not build: %Error-MODMISSING: rtl/lib/iwq_reset_sync.sv:31:5: Cannot find file containing module: 'INVx1_ASAP7_75t_R' (...)
    FAIL  ir           1 of 2 items passed, 1414 s
            fail drop/VSS: 1.0177 % (at most 1), 7.12 mV at clkbuf_macro_5 (106.542, 57.78)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for iwq_part: run once with --record, and commit it
    figures: ... cell_area_um2=4115.6 wire_length_um=2.1589e+05 power_mw=73.866 period_ns=1.1765 setup_slack_ns=0.10966 hold_slack_ns=0.011082 ...
    SIGNOFF FAIL iwq_part (not signed off): 24 passed; failed: coverage, gatesim, ir, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Slack, clocks, electrical, sdc, routing, drc, lvs, equiv, rtl, crossings
and power passed: setup slack 109.7 ps and hold slack 11.1 ps over both
modes and every corner.

Diagnosis:

* ``ir``: the flow's fault. The macro clock buffer ``clkbuf_macro_5``, a
  ``BUFx12``, stood at the end of a channel row 4.3 um from the nearest M5
  strap; the five points over 6.3 mV all lay beside it. Routing run 03 puts
  each macro buffer under the strap nearest its pins.
* ``record``: the partition had no row in ``runs/signoff.csv``; run 02 is
  given ``--record``.
* ``coverage`` and ``gatesim``: not the layout's. The reset synchronizer's
  test bypass was rebuilt from kit cells in ``rtl/lib/iwq_reset_sync.sv``
  while run 01 was going; the benches that these checks build had no model
  of ``INVx1_ASAP7_75t_R``. ``bench`` had been built before that change and
  passed.

3 Run 02
========

Verdict::

    PASS  ir           2 of 2 items passed, 2447 s
    PASS  coverage     4 of 4 items passed, 2311 s
    PASS  gatesim      12 of 12 items passed, 2665 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4115.5 wire_length_um=2.152e+05 power_mw=73.861 period_ns=1.1765 setup_slack_ns=0.15565 hold_slack_ns=0.011522 ...
    SIGNOFF PASS iwq_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check passed, with setup slack 155.7 ps and hold slack 11.5 ps over
both modes and every corner. ``coverage`` and ``gatesim`` built and passed
on the RTL as it stood for run 02; nothing was changed for them in the
layout. No row of the partition stands in ``signoff/pending``.

4 Not checked
=============

* What changed between the runs for ``coverage`` and ``gatesim`` was not
  looked into beyond their build logs.
* ``runs/signoff.csv`` holds run 02's figures; ``record`` compares against
  them from the next run on.
