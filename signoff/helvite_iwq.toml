# ============================================================================
# helvite_iwq.toml    Sign-off configuration of the top level
# ============================================================================

include = "signoff/helvite_iwq.limits.toml"
design  = "design.json"

# About 50,000 instances and eight partitions read flat: twice each tool's time
patience = 2

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[vars]
part_views = "build/iwq_part/final"

[files]
synth = "build/helvite_iwq/synth/helvite_iwq.v"
def   = "build/helvite_iwq/final/helvite_iwq.def"
gds   = "build/helvite_iwq/final/helvite_iwq.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# One SDC; SIGNOFF_MODE sets the periods, scan_en and test_mode
[[mode]]
name = "func"
sdc  = ["constraints/helvite_iwq.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/helvite_iwq.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Chains' ports in func, as the root ports beside them
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Views of the partition's own signed-off run; CI's early run takes the
# views of the placed partition instead (-D part_views=build/iwq_part/views)
[[macro]]
name   = "iwq_part"
lef    = "$part_views/iwq_part.lef"
gds    = "$part_views/iwq_part.gds"
lib    = { slow = "$part_views/iwq_part_slow.lib", typical = "$part_views/iwq_part_typical.lib", fast = "$part_views/iwq_part_fast.lib" }
report = "build/signoff/iwq_part/report.json"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Word addresses, and at most eight writable bits in any register
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]",
          "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]",
          "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]",
          "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]",
          "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "Helvite-IWQ interface, section 8: paddr[1:0] is ignored, and CTRL, the only writable register, holds bits 7:0 and reads 31:8 as 0"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Resets in the functional mode
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "outside pin; released through two-flop synchronizers in core_clk and, to refuse APB accesses, in pclk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "outside pin; released through a two-flop synchronizer in pclk"

# test_mode passes both resets around their synchronizers
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

# APB request and acknowledge handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_slave.request_q"]
reason = "request toggle from the APB slave into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_block.acknowledge_q"]
reason = "acknowledge toggle from the register block back into pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_slave.request_write", "u_apb_regs.u_slave.request_status", "u_apb_regs.u_slave.request_port", "u_apb_regs.u_slave.request_kind", "u_apb_regs.u_slave.request_data"]
reason = "request fields, loaded at the transfer's start and held until the acknowledge; the core uses them only once the request is through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_block.hold_q"]
reason = "read word, loaded with the acknowledge and held until the next request; the slave takes it only once the acknowledge is through its synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones and are stitched by placement; the RTL ties the top's scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bumps on the M9 straps, 43.2 um apart on each rail, three points under
# each 16 um pad (Helvite-IWQ timing budgets, section 5)
[power]
sources.VDD = [
    ["M9",   5.8,  16.0], ["M9",   5.8,  22.0], ["M9",   5.8,  28.0],
    ["M9",  49.0,  16.0], ["M9",  49.0,  22.0], ["M9",  49.0,  28.0],
    ["M9",  92.2,  16.0], ["M9",  92.2,  22.0], ["M9",  92.2,  28.0],
    ["M9", 135.4,  16.0], ["M9", 135.4,  22.0], ["M9", 135.4,  28.0],
    ["M9", 178.6,  16.0], ["M9", 178.6,  22.0], ["M9", 178.6,  28.0],
    ["M9", 221.8,  16.0], ["M9", 221.8,  22.0], ["M9", 221.8,  28.0],
    ["M9", 265.0,  16.0], ["M9", 265.0,  22.0], ["M9", 265.0,  28.0],
    ["M9", 308.2,  16.0], ["M9", 308.2,  22.0], ["M9", 308.2,  28.0],
    ["M9", 351.4,  16.0], ["M9", 351.4,  22.0], ["M9", 351.4,  28.0],
    ["M9", 394.6,  16.0], ["M9", 394.6,  22.0], ["M9", 394.6,  28.0],
    ["M9", 437.8,  16.0], ["M9", 437.8,  22.0], ["M9", 437.8,  28.0],
    ["M9", 481.0,  16.0], ["M9", 481.0,  22.0], ["M9", 481.0,  28.0],
    ["M9", 524.2,  16.0], ["M9", 524.2,  22.0], ["M9", 524.2,  28.0],
    ["M9", 567.4,  16.0], ["M9", 567.4,  22.0], ["M9", 567.4,  28.0],
    ["M9", 610.6,  16.0], ["M9", 610.6,  22.0], ["M9", 610.6,  28.0],
    ["M9", 653.8,  16.0], ["M9", 653.8,  22.0], ["M9", 653.8,  28.0],
    ["M9", 697.0,  16.0], ["M9", 697.0,  22.0], ["M9", 697.0,  28.0],
    ["M9",   5.8,  59.2], ["M9",   5.8,  65.2], ["M9",   5.8,  71.2],
    ["M9",  49.0,  59.2], ["M9",  49.0,  65.2], ["M9",  49.0,  71.2],
    ["M9",  92.2,  59.2], ["M9",  92.2,  65.2], ["M9",  92.2,  71.2],
    ["M9", 135.4,  59.2], ["M9", 135.4,  65.2], ["M9", 135.4,  71.2],
    ["M9", 178.6,  59.2], ["M9", 178.6,  65.2], ["M9", 178.6,  71.2],
    ["M9", 221.8,  59.2], ["M9", 221.8,  65.2], ["M9", 221.8,  71.2],
    ["M9", 265.0,  59.2], ["M9", 265.0,  65.2], ["M9", 265.0,  71.2],
    ["M9", 308.2,  59.2], ["M9", 308.2,  65.2], ["M9", 308.2,  71.2],
    ["M9", 351.4,  59.2], ["M9", 351.4,  65.2], ["M9", 351.4,  71.2],
    ["M9", 394.6,  59.2], ["M9", 394.6,  65.2], ["M9", 394.6,  71.2],
    ["M9", 437.8,  59.2], ["M9", 437.8,  65.2], ["M9", 437.8,  71.2],
    ["M9", 481.0,  59.2], ["M9", 481.0,  65.2], ["M9", 481.0,  71.2],
    ["M9", 524.2,  59.2], ["M9", 524.2,  65.2], ["M9", 524.2,  71.2],
    ["M9", 567.4,  59.2], ["M9", 567.4,  65.2], ["M9", 567.4,  71.2],
    ["M9", 610.6,  59.2], ["M9", 610.6,  65.2], ["M9", 610.6,  71.2],
    ["M9", 653.8,  59.2], ["M9", 653.8,  65.2], ["M9", 653.8,  71.2],
    ["M9", 697.0,  59.2], ["M9", 697.0,  65.2], ["M9", 697.0,  71.2],
    ["M9",   5.8, 102.4], ["M9",   5.8, 108.4], ["M9",   5.8, 114.4],
    ["M9",  49.0, 102.4], ["M9",  49.0, 108.4], ["M9",  49.0, 114.4],
    ["M9",  92.2, 102.4], ["M9",  92.2, 108.4], ["M9",  92.2, 114.4],
    ["M9", 135.4, 102.4], ["M9", 135.4, 108.4], ["M9", 135.4, 114.4],
    ["M9", 178.6, 102.4], ["M9", 178.6, 108.4], ["M9", 178.6, 114.4],
    ["M9", 221.8, 102.4], ["M9", 221.8, 108.4], ["M9", 221.8, 114.4],
    ["M9", 265.0, 102.4], ["M9", 265.0, 108.4], ["M9", 265.0, 114.4],
    ["M9", 308.2, 102.4], ["M9", 308.2, 108.4], ["M9", 308.2, 114.4],
    ["M9", 351.4, 102.4], ["M9", 351.4, 108.4], ["M9", 351.4, 114.4],
    ["M9", 394.6, 102.4], ["M9", 394.6, 108.4], ["M9", 394.6, 114.4],
    ["M9", 437.8, 102.4], ["M9", 437.8, 108.4], ["M9", 437.8, 114.4],
    ["M9", 481.0, 102.4], ["M9", 481.0, 108.4], ["M9", 481.0, 114.4],
    ["M9", 524.2, 102.4], ["M9", 524.2, 108.4], ["M9", 524.2, 114.4],
    ["M9", 567.4, 102.4], ["M9", 567.4, 108.4], ["M9", 567.4, 114.4],
    ["M9", 610.6, 102.4], ["M9", 610.6, 108.4], ["M9", 610.6, 114.4],
    ["M9", 653.8, 102.4], ["M9", 653.8, 108.4], ["M9", 653.8, 114.4],
    ["M9", 697.0, 102.4], ["M9", 697.0, 108.4], ["M9", 697.0, 114.4],
    ["M9",   5.8, 145.6], ["M9",   5.8, 151.6], ["M9",   5.8, 157.6],
    ["M9",  49.0, 145.6], ["M9",  49.0, 151.6], ["M9",  49.0, 157.6],
    ["M9",  92.2, 145.6], ["M9",  92.2, 151.6], ["M9",  92.2, 157.6],
    ["M9", 135.4, 145.6], ["M9", 135.4, 151.6], ["M9", 135.4, 157.6],
    ["M9", 178.6, 145.6], ["M9", 178.6, 151.6], ["M9", 178.6, 157.6],
    ["M9", 221.8, 145.6], ["M9", 221.8, 151.6], ["M9", 221.8, 157.6],
    ["M9", 265.0, 145.6], ["M9", 265.0, 151.6], ["M9", 265.0, 157.6],
    ["M9", 308.2, 145.6], ["M9", 308.2, 151.6], ["M9", 308.2, 157.6],
    ["M9", 351.4, 145.6], ["M9", 351.4, 151.6], ["M9", 351.4, 157.6],
    ["M9", 394.6, 145.6], ["M9", 394.6, 151.6], ["M9", 394.6, 157.6],
    ["M9", 437.8, 145.6], ["M9", 437.8, 151.6], ["M9", 437.8, 157.6],
    ["M9", 481.0, 145.6], ["M9", 481.0, 151.6], ["M9", 481.0, 157.6],
    ["M9", 524.2, 145.6], ["M9", 524.2, 151.6], ["M9", 524.2, 157.6],
    ["M9", 567.4, 145.6], ["M9", 567.4, 151.6], ["M9", 567.4, 157.6],
    ["M9", 610.6, 145.6], ["M9", 610.6, 151.6], ["M9", 610.6, 157.6],
    ["M9", 653.8, 145.6], ["M9", 653.8, 151.6], ["M9", 653.8, 157.6],
    ["M9", 697.0, 145.6], ["M9", 697.0, 151.6], ["M9", 697.0, 157.6],
    ["M9",   5.8, 188.8], ["M9",   5.8, 194.8], ["M9",   5.8, 200.8],
    ["M9",  49.0, 188.8], ["M9",  49.0, 194.8], ["M9",  49.0, 200.8],
    ["M9",  92.2, 188.8], ["M9",  92.2, 194.8], ["M9",  92.2, 200.8],
    ["M9", 135.4, 188.8], ["M9", 135.4, 194.8], ["M9", 135.4, 200.8],
    ["M9", 178.6, 188.8], ["M9", 178.6, 194.8], ["M9", 178.6, 200.8],
    ["M9", 221.8, 188.8], ["M9", 221.8, 194.8], ["M9", 221.8, 200.8],
    ["M9", 265.0, 188.8], ["M9", 265.0, 194.8], ["M9", 265.0, 200.8],
    ["M9", 308.2, 188.8], ["M9", 308.2, 194.8], ["M9", 308.2, 200.8],
    ["M9", 351.4, 188.8], ["M9", 351.4, 194.8], ["M9", 351.4, 200.8],
    ["M9", 394.6, 188.8], ["M9", 394.6, 194.8], ["M9", 394.6, 200.8],
    ["M9", 437.8, 188.8], ["M9", 437.8, 194.8], ["M9", 437.8, 200.8],
    ["M9", 481.0, 188.8], ["M9", 481.0, 194.8], ["M9", 481.0, 200.8],
    ["M9", 524.2, 188.8], ["M9", 524.2, 194.8], ["M9", 524.2, 200.8],
    ["M9", 567.4, 188.8], ["M9", 567.4, 194.8], ["M9", 567.4, 200.8],
    ["M9", 610.6, 188.8], ["M9", 610.6, 194.8], ["M9", 610.6, 200.8],
    ["M9", 653.8, 188.8], ["M9", 653.8, 194.8], ["M9", 653.8, 200.8],
    ["M9", 697.0, 188.8], ["M9", 697.0, 194.8], ["M9", 697.0, 200.8],
    ["M9",   5.8, 232.0], ["M9",   5.8, 238.0], ["M9",   5.8, 244.0],
    ["M9",  49.0, 232.0], ["M9",  49.0, 238.0], ["M9",  49.0, 244.0],
    ["M9",  92.2, 232.0], ["M9",  92.2, 238.0], ["M9",  92.2, 244.0],
    ["M9", 135.4, 232.0], ["M9", 135.4, 238.0], ["M9", 135.4, 244.0],
    ["M9", 178.6, 232.0], ["M9", 178.6, 238.0], ["M9", 178.6, 244.0],
    ["M9", 221.8, 232.0], ["M9", 221.8, 238.0], ["M9", 221.8, 244.0],
    ["M9", 265.0, 232.0], ["M9", 265.0, 238.0], ["M9", 265.0, 244.0],
    ["M9", 308.2, 232.0], ["M9", 308.2, 238.0], ["M9", 308.2, 244.0],
    ["M9", 351.4, 232.0], ["M9", 351.4, 238.0], ["M9", 351.4, 244.0],
    ["M9", 394.6, 232.0], ["M9", 394.6, 238.0], ["M9", 394.6, 244.0],
    ["M9", 437.8, 232.0], ["M9", 437.8, 238.0], ["M9", 437.8, 244.0],
    ["M9", 481.0, 232.0], ["M9", 481.0, 238.0], ["M9", 481.0, 244.0],
    ["M9", 524.2, 232.0], ["M9", 524.2, 238.0], ["M9", 524.2, 244.0],
    ["M9", 567.4, 232.0], ["M9", 567.4, 238.0], ["M9", 567.4, 244.0],
    ["M9", 610.6, 232.0], ["M9", 610.6, 238.0], ["M9", 610.6, 244.0],
    ["M9", 653.8, 232.0], ["M9", 653.8, 238.0], ["M9", 653.8, 244.0],
    ["M9", 697.0, 232.0], ["M9", 697.0, 238.0], ["M9", 697.0, 244.0],
]
sources.VSS = [
    ["M9",  30.6,  16.0], ["M9",  30.6,  22.0], ["M9",  30.6,  28.0],
    ["M9",  73.8,  16.0], ["M9",  73.8,  22.0], ["M9",  73.8,  28.0],
    ["M9", 117.0,  16.0], ["M9", 117.0,  22.0], ["M9", 117.0,  28.0],
    ["M9", 160.2,  16.0], ["M9", 160.2,  22.0], ["M9", 160.2,  28.0],
    ["M9", 203.4,  16.0], ["M9", 203.4,  22.0], ["M9", 203.4,  28.0],
    ["M9", 246.6,  16.0], ["M9", 246.6,  22.0], ["M9", 246.6,  28.0],
    ["M9", 289.8,  16.0], ["M9", 289.8,  22.0], ["M9", 289.8,  28.0],
    ["M9", 333.0,  16.0], ["M9", 333.0,  22.0], ["M9", 333.0,  28.0],
    ["M9", 376.2,  16.0], ["M9", 376.2,  22.0], ["M9", 376.2,  28.0],
    ["M9", 419.4,  16.0], ["M9", 419.4,  22.0], ["M9", 419.4,  28.0],
    ["M9", 462.6,  16.0], ["M9", 462.6,  22.0], ["M9", 462.6,  28.0],
    ["M9", 505.8,  16.0], ["M9", 505.8,  22.0], ["M9", 505.8,  28.0],
    ["M9", 549.0,  16.0], ["M9", 549.0,  22.0], ["M9", 549.0,  28.0],
    ["M9", 592.2,  16.0], ["M9", 592.2,  22.0], ["M9", 592.2,  28.0],
    ["M9", 635.4,  16.0], ["M9", 635.4,  22.0], ["M9", 635.4,  28.0],
    ["M9", 678.6,  16.0], ["M9", 678.6,  22.0], ["M9", 678.6,  28.0],
    ["M9",  30.6,  59.2], ["M9",  30.6,  65.2], ["M9",  30.6,  71.2],
    ["M9",  73.8,  59.2], ["M9",  73.8,  65.2], ["M9",  73.8,  71.2],
    ["M9", 117.0,  59.2], ["M9", 117.0,  65.2], ["M9", 117.0,  71.2],
    ["M9", 160.2,  59.2], ["M9", 160.2,  65.2], ["M9", 160.2,  71.2],
    ["M9", 203.4,  59.2], ["M9", 203.4,  65.2], ["M9", 203.4,  71.2],
    ["M9", 246.6,  59.2], ["M9", 246.6,  65.2], ["M9", 246.6,  71.2],
    ["M9", 289.8,  59.2], ["M9", 289.8,  65.2], ["M9", 289.8,  71.2],
    ["M9", 333.0,  59.2], ["M9", 333.0,  65.2], ["M9", 333.0,  71.2],
    ["M9", 376.2,  59.2], ["M9", 376.2,  65.2], ["M9", 376.2,  71.2],
    ["M9", 419.4,  59.2], ["M9", 419.4,  65.2], ["M9", 419.4,  71.2],
    ["M9", 462.6,  59.2], ["M9", 462.6,  65.2], ["M9", 462.6,  71.2],
    ["M9", 505.8,  59.2], ["M9", 505.8,  65.2], ["M9", 505.8,  71.2],
    ["M9", 549.0,  59.2], ["M9", 549.0,  65.2], ["M9", 549.0,  71.2],
    ["M9", 592.2,  59.2], ["M9", 592.2,  65.2], ["M9", 592.2,  71.2],
    ["M9", 635.4,  59.2], ["M9", 635.4,  65.2], ["M9", 635.4,  71.2],
    ["M9", 678.6,  59.2], ["M9", 678.6,  65.2], ["M9", 678.6,  71.2],
    ["M9",  30.6, 102.4], ["M9",  30.6, 108.4], ["M9",  30.6, 114.4],
    ["M9",  73.8, 102.4], ["M9",  73.8, 108.4], ["M9",  73.8, 114.4],
    ["M9", 117.0, 102.4], ["M9", 117.0, 108.4], ["M9", 117.0, 114.4],
    ["M9", 160.2, 102.4], ["M9", 160.2, 108.4], ["M9", 160.2, 114.4],
    ["M9", 203.4, 102.4], ["M9", 203.4, 108.4], ["M9", 203.4, 114.4],
    ["M9", 246.6, 102.4], ["M9", 246.6, 108.4], ["M9", 246.6, 114.4],
    ["M9", 289.8, 102.4], ["M9", 289.8, 108.4], ["M9", 289.8, 114.4],
    ["M9", 333.0, 102.4], ["M9", 333.0, 108.4], ["M9", 333.0, 114.4],
    ["M9", 376.2, 102.4], ["M9", 376.2, 108.4], ["M9", 376.2, 114.4],
    ["M9", 419.4, 102.4], ["M9", 419.4, 108.4], ["M9", 419.4, 114.4],
    ["M9", 462.6, 102.4], ["M9", 462.6, 108.4], ["M9", 462.6, 114.4],
    ["M9", 505.8, 102.4], ["M9", 505.8, 108.4], ["M9", 505.8, 114.4],
    ["M9", 549.0, 102.4], ["M9", 549.0, 108.4], ["M9", 549.0, 114.4],
    ["M9", 592.2, 102.4], ["M9", 592.2, 108.4], ["M9", 592.2, 114.4],
    ["M9", 635.4, 102.4], ["M9", 635.4, 108.4], ["M9", 635.4, 114.4],
    ["M9", 678.6, 102.4], ["M9", 678.6, 108.4], ["M9", 678.6, 114.4],
    ["M9",  30.6, 145.6], ["M9",  30.6, 151.6], ["M9",  30.6, 157.6],
    ["M9",  73.8, 145.6], ["M9",  73.8, 151.6], ["M9",  73.8, 157.6],
    ["M9", 117.0, 145.6], ["M9", 117.0, 151.6], ["M9", 117.0, 157.6],
    ["M9", 160.2, 145.6], ["M9", 160.2, 151.6], ["M9", 160.2, 157.6],
    ["M9", 203.4, 145.6], ["M9", 203.4, 151.6], ["M9", 203.4, 157.6],
    ["M9", 246.6, 145.6], ["M9", 246.6, 151.6], ["M9", 246.6, 157.6],
    ["M9", 289.8, 145.6], ["M9", 289.8, 151.6], ["M9", 289.8, 157.6],
    ["M9", 333.0, 145.6], ["M9", 333.0, 151.6], ["M9", 333.0, 157.6],
    ["M9", 376.2, 145.6], ["M9", 376.2, 151.6], ["M9", 376.2, 157.6],
    ["M9", 419.4, 145.6], ["M9", 419.4, 151.6], ["M9", 419.4, 157.6],
    ["M9", 462.6, 145.6], ["M9", 462.6, 151.6], ["M9", 462.6, 157.6],
    ["M9", 505.8, 145.6], ["M9", 505.8, 151.6], ["M9", 505.8, 157.6],
    ["M9", 549.0, 145.6], ["M9", 549.0, 151.6], ["M9", 549.0, 157.6],
    ["M9", 592.2, 145.6], ["M9", 592.2, 151.6], ["M9", 592.2, 157.6],
    ["M9", 635.4, 145.6], ["M9", 635.4, 151.6], ["M9", 635.4, 157.6],
    ["M9", 678.6, 145.6], ["M9", 678.6, 151.6], ["M9", 678.6, 157.6],
    ["M9",  30.6, 188.8], ["M9",  30.6, 194.8], ["M9",  30.6, 200.8],
    ["M9",  73.8, 188.8], ["M9",  73.8, 194.8], ["M9",  73.8, 200.8],
    ["M9", 117.0, 188.8], ["M9", 117.0, 194.8], ["M9", 117.0, 200.8],
    ["M9", 160.2, 188.8], ["M9", 160.2, 194.8], ["M9", 160.2, 200.8],
    ["M9", 203.4, 188.8], ["M9", 203.4, 194.8], ["M9", 203.4, 200.8],
    ["M9", 246.6, 188.8], ["M9", 246.6, 194.8], ["M9", 246.6, 200.8],
    ["M9", 289.8, 188.8], ["M9", 289.8, 194.8], ["M9", 289.8, 200.8],
    ["M9", 333.0, 188.8], ["M9", 333.0, 194.8], ["M9", 333.0, 200.8],
    ["M9", 376.2, 188.8], ["M9", 376.2, 194.8], ["M9", 376.2, 200.8],
    ["M9", 419.4, 188.8], ["M9", 419.4, 194.8], ["M9", 419.4, 200.8],
    ["M9", 462.6, 188.8], ["M9", 462.6, 194.8], ["M9", 462.6, 200.8],
    ["M9", 505.8, 188.8], ["M9", 505.8, 194.8], ["M9", 505.8, 200.8],
    ["M9", 549.0, 188.8], ["M9", 549.0, 194.8], ["M9", 549.0, 200.8],
    ["M9", 592.2, 188.8], ["M9", 592.2, 194.8], ["M9", 592.2, 200.8],
    ["M9", 635.4, 188.8], ["M9", 635.4, 194.8], ["M9", 635.4, 200.8],
    ["M9", 678.6, 188.8], ["M9", 678.6, 194.8], ["M9", 678.6, 200.8],
    ["M9",  30.6, 232.0], ["M9",  30.6, 238.0], ["M9",  30.6, 244.0],
    ["M9",  73.8, 232.0], ["M9",  73.8, 238.0], ["M9",  73.8, 244.0],
    ["M9", 117.0, 232.0], ["M9", 117.0, 238.0], ["M9", 117.0, 244.0],
    ["M9", 160.2, 232.0], ["M9", 160.2, 238.0], ["M9", 160.2, 244.0],
    ["M9", 203.4, 232.0], ["M9", 203.4, 238.0], ["M9", 203.4, 244.0],
    ["M9", 246.6, 232.0], ["M9", 246.6, 238.0], ["M9", 246.6, 244.0],
    ["M9", 289.8, 232.0], ["M9", 289.8, 238.0], ["M9", 289.8, 244.0],
    ["M9", 333.0, 232.0], ["M9", 333.0, 238.0], ["M9", 333.0, 244.0],
    ["M9", 376.2, 232.0], ["M9", 376.2, 238.0], ["M9", 376.2, 244.0],
    ["M9", 419.4, 232.0], ["M9", 419.4, 238.0], ["M9", 419.4, 244.0],
    ["M9", 462.6, 232.0], ["M9", 462.6, 238.0], ["M9", 462.6, 244.0],
    ["M9", 505.8, 232.0], ["M9", 505.8, 238.0], ["M9", 505.8, 244.0],
    ["M9", 549.0, 232.0], ["M9", 549.0, 238.0], ["M9", 549.0, 244.0],
    ["M9", 592.2, 232.0], ["M9", 592.2, 238.0], ["M9", 592.2, 244.0],
    ["M9", 635.4, 232.0], ["M9", 635.4, 238.0], ["M9", 635.4, 244.0],
    ["M9", 678.6, 232.0], ["M9", 678.6, 238.0], ["M9", 678.6, 244.0],
]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M8 and M9 carry the mesh
[routing]
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# The six state codes leave 3'b101 and 3'b111 unused
[[coverage.exclude]]
module = "iwq_snoop_match"
text   = ["default: begin"]
reason = "state_q is reset to FREE and only ever loaded with one of the six state codes, so no entry reaches 3'b101 or 3'b111"
