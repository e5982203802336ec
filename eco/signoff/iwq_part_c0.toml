# ============================================================================
# iwq_part_c0.toml    Sign-off configuration of the partition's C0 ECO
# ============================================================================

include = "signoff/iwq_part.limits.toml"
design  = "$c0_design"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# The C0 build gives the patched RTL's synthesis and the ECO, the B0 build
# its start. The design file names the patched copies; make c0-bench-released
# gives one with the released RTL, on which the testbench's C0 check fails.
[vars]
b0_build  = "build/b0/iwq_part"
c0_build  = "build/c0/iwq_part"
c0_design = "designs/iwq_part_c0.json"

[files]
synth = "$c0_build/synth/iwq_part.v"
def   = "$c0_build/final/iwq_part.def"
gds   = "$c0_build/final/iwq_part.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# One SDC; SIGNOFF_MODE sets the period and scan_en, SIGNOFF_REVISION the
# C0 hold uncertainty and slew limit, which are B0's
[[mode]]
name = "func"
sdc  = ["constraints/iwq_part.sdc"]
vars = { SIGNOFF_REVISION = "C0" }

[[mode]]
name = "shift"
sdc  = ["constraints/iwq_part.sdc"]
vars = { SIGNOFF_REVISION = "C0" }

# ----------------------------------------------------------------------------
# C0 limits
# ----------------------------------------------------------------------------

# Hold uncertainty of C0, as at B0, on the one clock, in every mode. The 110 ps slew
# limit stands in the C0 SDC, which electrical holds every net to.
[[timing.clock]]
name           = ["core_clk"]
uncertainty_ns = [0.010, 0.035]

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------

# The ECO starts from the routed B0 layout and changes the logic, so logic
# is not kept. The macros' places are held by checks/macro_places.py,
# since no key here names them alone.
[frozen]
start  = "$b0_build/final/iwq_part.def"
keep   = ["clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the C0 ECO patches the record macros' read enable, places spare cells and repairs slew and hold on the B0 layout with the clock tree held; the spare cells are excepted because each group's scan flop has a clock pin, tied low and never clocked, which would count as an added clock sink"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# At most 3% of the cells added, resized, moved or removed, against the
# layout's placed cells, taps, fill and macros left out
[[goal]]
figure = "eco_changed_pct"
value  = "100 * (cells_added + cells_resized + cells_moved + cells_removed) / placed_cells"
max    = 3

# The ECO removes no cell
[[goal]]
figure = "cells_removed"
max    = 0

# Record macro reads per committed line over the workload's phases without
# a snoop hit, worst port
[[goal]]
figure = "bench_record_reads_per_line"
max    = 1.0

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Derived from the top's floorplan in Helvite-IWQ timing budgets, section 3.
# Every minimum is 0.

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Root port and scan, beside top-level ports
[[timing.port]]
name      = ["rp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.660]

[[timing.port]]
name      = ["rp_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.010]
output_ns = [0.0, 4.130]

[[timing.port]]
name     = ["scan_en"]
modes    = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name     = ["scan_en"]
modes    = ["shift"]
input_ns = [0.0, 4.380]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.540]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 4.010]
output_ns = [0.0, 4.010]

# Reset tree register beside the partition
[[timing.port]]
name     = ["core_rst_n"]
input_ns = [0.0, 0.080]

# Register block at the west end of the spine
[[timing.port]]
name     = ["cfg_*"]
input_ns = [0.0, 0.440]

[[timing.port]]
name      = ["sts_*"]
output_ns = [0.0, 0.680]

# Pair arbiter at the column's center
[[timing.port]]
name      = ["req_*"]
input_ns  = [0.0, 0.130]
output_ns = [0.0, 0.250]

[[timing.port]]
name     = ["gnt_*"]
input_ns = [0.0, 0.130]

[[timing.port]]
name      = ["cmt_avail"]
output_ns = [0.0, 0.280]

# cmt_go in; the line out through the pair multiplexer to the stop
[[timing.port]]
name      = ["cmt_*"]
input_ns  = [0.0, 0.130]
output_ns = [0.0, 0.320]

# Broadcast and merge registers at the spine's center
[[timing.port]]
name     = ["snp_*"]
input_ns = [0.0, 0.270]

[[timing.port]]
name      = ["srsp_*"]
output_ns = [0.0, 0.260]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones and are stitched by placement; the RTL ties scan_out low and leaves scan_in unread"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The M5 and M6 straps are the supply pins; the top joins them from M7
[routing]
top_supply_layer = "M6"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# The five state codes leave 3'b101, 3'b110 and 3'b111 unused
[[coverage.exclude]]
module = "iwq_snoop_match"
text   = ["default: begin"]
reason = "state_q is reset to FREE and only ever loaded with one of the five state codes (FREE, LOST, PEND, IN_WINDOW, OWNED), so no entry reaches 3'b101, 3'b110 or 3'b111"
