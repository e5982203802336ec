.. ===========================================================================
.. checks_01.rst    Project checks on the routed partition and placed top
.. ===========================================================================

==========================
Project checks, run 01
==========================

1 Run
=====

The scripts under ``checks/`` cover what sign-off leaves out (Helvite-IWQ
specification, section 11.4): a scan shift through every chain, a
four-state run in which no control output stays unknown after reset, flat
timing across the partitions, and the targets of sections 6, 7, 8 and 9
that sign-off does not measure. Their make targets are in
``checks/checks.mk`` (``checks``, or one of ``checks-scan``,
``checks-reset``, ``checks-flat``, ``checks-targets``), and the top's clock
report rule in ``tools/checks.mk``. Each prints ``NAME value`` lines and a
PASS or FAIL line, and exits non-zero on FAIL.

Inputs: the routed partition in ``build/iwq_part/final`` (hand-off of
00:33) and the placed top, ``3_6_place_repair_timing.odb.def``. The top is
not routed yet, so its netlist and wires were written from the placed DEF by
``checks/placed_top.tcl`` (openroad, ``estimate_parasitics -placement``), and
the top-level figures below are those of the placed top. Simulations ran
from X with the kit's cell models (the RVT models, copied for the LVT and
SLVT names) and no specify blocks, at three threads.

2 Results
=========

Scan shift, every chain shifted with random bits for twice the longest
chain and 64 cycles more. Lengths and inversions come from tracing the
netlist; the simulated output must be unknown until exactly that many
cycles, then carry each bit in, inverted by the chain's inversion count.

::

    iwq_part_chains 4
    chain_0_length 1268      chain_0_inversions 1326   chain_0_bits_wrong 0 of 1334
    chain_3_length 1269      chain_3_inversions 1315   chain_3_bits_wrong 0 of 1333
    helvite_iwq_chains 36
    chain_32_length 1565     chain_32_bits_wrong 0 of 1629
    helvite_iwq_scan_flops 46844
    PASS  helvite_iwq scan shift: 36 chains, every bit out after the chain's length

Partition chains hold 1268, 1268, 1268 and 1269 flops (5,073); each of
chains 0 to 31 at the top carries its partition's chain, and chains 32 to 35
hold 1565 flops each. The whole block shifted in 8 s.

The reset run holds ``core_rst_n`` and ``presetn`` low for 100 ns with the
clocks running (core 2 ns, APB 10 ns), every other input at 0 and
``cfg_port_en`` at 1, and samples every output at each falling core edge from
50 ns to 300 ns.

======================  ==========  ===============  ========
Level and view          Control     Unknown          Verdict
======================  ==========  ===============  ========
iwq_part RTL            7           0                PASS
iwq_part netlist        7           0                PASS
helvite_iwq RTL         42 (118 b)  0                PASS
helvite_iwq netlist     42 (118 b)  0                PASS
======================  ==========  ===============  ========

Outputs other than the control ones that stay unknown, as expected from
unloaded flops and register files: ``cmt_be``, ``cmt_data``, ``cmt_hdr``,
``req_addr``, ``req_tag`` and ``scan_out`` in the partition's netlist,
``scan_out`` in the top's.

Flat timing, the top's netlist with the partition's final netlist and SPEF
read by instance path eight times, the top's SDC in each sign-off mode, and
the register files' 10% derate added. Placed top: wires estimated, clocks
ideal at every level, so the partitions' own trees are not in these figures.
Four sessions of ``sta``, three at a time, 766 s. The top's SPEF of this run
was written from the same DEF in a session that had read the RVT libraries
only; ``make checks-flat`` has since written it again with all three
flavours, and flat timing was not rerun on that copy.

==============  ===========  ===========  ==========  ==========
Mode, corner    Setup WNS    Setup TNS    Hold WNS    Hold TNS
==============  ===========  ===========  ==========  ==========
func, slow      +103.8 ps    0            +0.2 ps     0
func, fast      +287.6 ps    0            -3.6 ps     -12.8 ps
shift, slow     +4946.1 ps   0            +1.4 ps     0
shift, fast     +5471.7 ps   0            -3.6 ps     -5.2 ps
==============  ===========  ===========  ==========  ==========

Worst paths through a partition's pins:

::

    flat_boundary_setup_func_slow_1 177.5 ps u_reset_ctrl.part_rst_q[4]$_DFF_P_/QN -> u_part_4/u_snoop_match.snoop_hits_q[30]$_SDFFE_PP0P_/D
    flat_boundary_setup_func_fast_1 394.5 ps u_part_3/u_ingress.rp_ready_q$_SDFF_PP0_/QN -> rp3_ready
    flat_boundary_hold_func_fast_1 18.8 ps scan_in[3] -> u_part_0/u_commit.cmt_hdr_q[8]$_DFF_P_/SI
    flat_boundary_hold_shift_fast_1 56.9 ps rp0_valid -> u_part_0/u_ingress.in_valid_q$_SDFF_PP0_/D
    flat_unannotated_drivers_func_slow 117

The fast hold misses are the top's own: ``u_stop_0.srsp_hit_q[0]/SI``
(-3.63 ps) and ``u_stop_1.req_addr_q[9]/SI`` (-1.40 ps), which the placed top
has not yet had repaired after a clock tree, and eight register file inputs
``u_part_N/u_record_be.u_macro/wdata_in[28]`` at -0.95 ps, which lose the
earlier clock of the macros once clocks are ideal.

Targets:

=============================  =================  ==============  ========
Figure                         Value              Target          Verdict
=============================  =================  ==============  ========
``part_utilization_pct``       53.4               52 +- 3         PASS
``iwq_part_slvt_pct``          0.23               at most 28      PASS
``helvite_iwq_slvt_pct``       7.09 (placed)      at most 28      PASS
``block_slvt_pct``             1.10               at most 28      PASS
``iwq_part_hold_area_pct``     8.80               under 8         FAIL
``helvite_iwq_hold_area_pct``  0.02 (placed)      under 8         PASS
``block_hold_area_pct``        7.67               under 8         FAIL
``iwq_part_ir_drop_pct``       0.8029             1.0             PASS
``helvite_iwq_ir_drop_pct``    not run            2.0             FAIL
``part_snoop_latency_cycles``  4 (RTL, netlist)   4               PASS
Partition clock, slow          210.7 ps mean,     reported        PASS
                               skew 49.5 ps
Partition clock, fast          120.3 ps mean,     reported        PASS
                               skew 36.7 ps
Top clock                      not run            reported        FAIL
=============================  =================  ==============  ========

Utilization counts standard cells (4,115.5 um2), taps (76.5) and macros
(2,809.0) over the rows' outline, 162.0 x 81.0 um, leaving out fill and
decap cells (5,451.1 um2). Hold buffers are the instances named ``holdN``,
the names that the flow's hold repair gives them: 4,140 in the partition
(362.2 um2 of 4,115.5 um2 of standard cells, taps left out) and 14 in the
placed top. The block figure counts the partition eight times. The IR drop
is read from each level's sign-off ``report.json``; the top's has not been
written. The clock figures are read from ``report_clock_tree.tcl``'s logs of
the partition's final database (registers 191.0 to 240.5 ps at slow, macro
clock pins 140.8 to 147.6 ps); the top has no tree yet. The snoop latency
is three snoops into an empty partition, counted from the edge after which
``snp_valid`` is on the pins to the one after which ``srsp_valid`` is.

Channels and the keep-out are already figures of
``flow/common/check_floorplan_top.py``, which on the placed DEF printed
three channels of 9.936 um in each row and the keep-out at 219.196 to
244.196 um across and 120.340 to 145.340 um up, blocked on M1 to M7; no
script was added for them.

3 Failing on bad inputs
=======================

Each check was run once on a broken copy, under ``build/checks/bad``:

======================  ===============================================  ================================================
Check                   Bad input                                        Result
======================  ===============================================  ================================================
scan, structure         one flop's ``SI`` tied to 0                      FAIL, chain 0 ends after 73 flops
scan, simulation        ``scan_en``'s input buffer fed 0                 FAIL, 4 of 4 chains, every bit wrong
reset                   ``core_rst_n``'s input buffer fed 1              FAIL, ``cmt_avail``, ``req_valid``, ``rp_ready``
flat timing             top SPEF missing                                 FAIL, missing file
utilization             ``FILLERxp5`` renamed ``BUFx2`` in the DEF       FAIL, 58.0%
utilization             DEF missing                                      FAIL, missing file
SLVT                    every RVT cell of the partition renamed SLVT     FAIL, 85.01% of the block
hold                    the routed partition as it is                    FAIL, 8.80%
IR drop                 the top's report not yet written                 FAIL, not run
clock                   empty clock tree logs                            FAIL, unparsed
snoop latency           ``srsp_valid``'s driver disconnected             FAIL, 3 snoops unanswered
======================  ===============================================  ================================================

4 Not checked
=============

* Everything at the top was run on the placed top. Once
  ``build/helvite_iwq/final`` holds ``helvite_iwq.v`` and ``.spef``, the
  make rules take them and flat timing propagates the clocks; none of that has
  run yet.
* ``helvite_iwq-clock-report`` in ``tools/checks.mk`` has not run: the top
  has no final database.
* Flat timing with ideal clocks leaves out the partitions' trees, so hold
  and setup between partition and top registers are not yet known.
* The simulations have no delays; a race behind a clock tree would show as
  a chain shorter than traced, which was not seen.
* The 8% hold-buffer target is stated for B0; only the A0 partition was
  measured.
