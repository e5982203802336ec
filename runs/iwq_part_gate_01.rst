.. ===========================================================================
.. iwq_part_gate_01.rst    Placement gate shown failing on bad inputs
.. ===========================================================================

==========================================
Run iwq_part_gate_01: placement gate
==========================================

The placement gate reads the placed partition's DEF with the slow-corner
Liberty, sources the flow's SDC while counting every object query that
matches nothing, runs ``check_setup`` for unconstrained endpoints and
unclocked registers, and checks the macros (placed, inside the core, on the
manufacturing grid, no overlap) and every supply pin (on a special net of its
kind, with grid wiring). It is run by ``make iwq_part-gate`` after placement
and in CI.

Its first run, on run iwq_part_place_02, failed twice because it read the
corner's standard-cell Liberty alone. The register files then had no timing
view, so their read data gave 640 unconstrained endpoints
(``u_commit.cmt_data_q[*]``), and the SDC's derate on ``fakeregfile_128x64``
matched no cell. The gate now reads the slow-corner list, macros included, and
passes.

It was then run on three bad inputs, built by hand in ``build/gate_probe/``.

====================================================  ====================================================
Bad input                                             Result
====================================================  ====================================================
SDC with a false path from ``rp_nonexistent``         FAIL every SDC query matches (``get_ports rp_nonexistent``)
DEF with ``g_data[1]`` moved onto ``g_data[0]``       FAIL macros apart (``g_data[0]`` overlaps ``g_data[1]``)
DEF with every cell's VDD connection removed          FAIL every supply pin on its supply net
====================================================  ====================================================

Each run exited with status 2 through make. An off-grid macro was not tried,
because ASAP7's manufacturing grid is 1 nm and a DEF cannot place off it.
