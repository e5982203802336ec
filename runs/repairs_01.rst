.. ===========================================================================
.. repairs_01.rst    Tests of the three repairs, before and after
.. ===========================================================================

=============================================
Tests of the three repairs, before and after
=============================================

1 Cause
=======

Three defects of the released design were found after release 1.1.

- Steady snoops of other addresses with a line's partial tag starved a
  port. After each grant the head entry spent four decision edges owned
  but outside the launch window, because its record was read only once it
  was owned, and a partial-tag match at any of those edges took it.
- A core reset close to a ``pclk`` edge could hang the APB slave. Five of
  its registers took the asynchronously falling ``core_active_pclk`` as
  data, and the split ``request_q`` = 1 with ``busy_q`` = 0 waited for an
  acknowledge that never came.
- The top's scan chains passed 20 times between ``pclk`` and ``core_clk``
  flops in chain 34, and the hold false paths between the clocks left
  every such hop untimed in shift.

Each has a test that fails on the released RTL or stitch and passes on the
repair. Their results are listed below, from the simulator and sign-off's
bench on commit ``250ea0c``, and from the placed and routed trials of the
new stitch.

2 Results
=========

The tests and their results are compared in the table below.

=================================  ====================================  ====================================
Test                               Released                              Repaired
=================================  ====================================  ====================================
Testbench run ``false_match``      26 of 36 cases fail. At a snoop       All 36 cases pass: 216 lines in
(top, periods 4, 7 and 8, grant    period of 4 no line is delivered at   2,085 cycles with 90 replays
latency 1 to 12)                   any latency
``iwq_part_false_match_tb``        Period 4: 0 of 6 lines in 200         Periods 4, 7 and 8 pass
(partition, DEPTH 96)              cycles. Period 8: 3 of 6. Period 7
                                   passes
``iwq_apb_core_reset_tb``, split   Next ID read not complete after 40    Completes normally
a (``busy_q`` 0, ``request_q`` 1)  access cycles
Split b (``pslverr_q`` and         The read that met the reset returns   ``pslverr`` 1, ``prdata`` 0
``prdata_q`` miss the fall)        the ID with ``pslverr`` 0
Split c (``request_q`` misses the  Next ID read not complete (at the     Completes normally
fall)                              waiting edge)
Placed check of the top's chains   FAIL, 20 hops between clocks          PASS, 2 hops through lockup latches
Shift hold of the chain hops,      Untimed; -96.7 to -174.9 ps with the  +5,365 / +5,192 ps and +5,013 /
SS / FF                            false paths taken out                 +4,959 ps through the latches
=================================  ====================================  ====================================

The released rows of the top's run come from the testbench with
``+verilator+error+limit+1000``, since sign-off's run stops at its first
error:

.. code-block:: text

   cycle 303: false match, snoop every 4 cycles, grant after 1: port 0 delivered 0 of 6 lines in 248 cycles, with 77 replays for 63 snoops of tag 900

The unit testbenches' released results are those of ``make bench-units``
on the released RTL:

.. code-block:: text

   false match, snoop every 4 cycles, grant after 2: delivered 0 of 6 lines in 200 cycles, with 63 replays for 51 snoops of tag a50
   split a at start, after the core reset: ID read not complete after 40 access cycles, limit 10
   split b at start: the read that met the core reset gave 49575131 error 0, expected 00000000 error 1

The APB testbench first forced split b as ``pready_q`` taking the fall.
The repaired slave no longer takes the core's state in ``pready_q``, so
that force gave a state that no capture can reach, and split b now forces
only the registers that miss the fall. It fails on the released RTL in the
same way.

The shift hold figures of the released stitch were found by taking the two
hold false paths out of a copy of the SDC and applying the clock latencies
of record helvite_iwq_route_05 to the placed top. One hop, to a far flop
of pair 0, met hold (+79.6 / +10.7 ps); the other nine from ``pclk`` to
``core_clk`` missed. Those of the repaired stitch were timed on a routed
trial of the top with sign-off's parasitics.

3 Function checks
=================

Sign-off's lock, design, bench, coverage and mutants checks passed on the
repaired RTL at both levels: twelve runs, 100% of lines and branches, and
the figures unchanged (0.9995 lines a cycle with one port of each pair
busy, 1.0 a stop, 0.5 a port with both busy, snoop latency 8 cycles, 1.0
record reads a line). The mutants were 28 of 30 and 19 of 20 in control
logic at the partition, and 30 of 30 and 19 of 20 at the top. The
partition's survivors are listed in the README with their state.

4 Not checked
=============

- The testbench's top run uses one phase between the snoops and the
  lines, so at periods 7 and 8 some latencies passed on the released RTL.
- The APB forces imitate a late or metastable capture. They do not model
  the capture's timing.
- A line behind the oldest can still lose ownership to a false match, at
  one replay each, until it becomes the oldest. The tests hold every
  replay to a snoop after the line's last grant, not to zero.
