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
top_build    = "build/helvite_iwq"
part_views   = "build/iwq_part/final"
part_signoff = "build/signoff/iwq_part/report.json"

[files]
synth = "$top_build/synth/helvite_iwq.v"
def   = "$top_build/final/helvite_iwq.def"
gds   = "$top_build/final/helvite_iwq.gds"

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
report = "$part_signoff"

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
    ["M9",   8.2,  16.0], ["M9",   8.2,  22.0], ["M9",   8.2,  28.0],
    ["M9",  51.4,  16.0], ["M9",  51.4,  22.0], ["M9",  51.4,  28.0],
    ["M9",  94.6,  16.0], ["M9",  94.6,  22.0], ["M9",  94.6,  28.0],
    ["M9", 137.8,  16.0], ["M9", 137.8,  22.0], ["M9", 137.8,  28.0],
    ["M9", 181.0,  16.0], ["M9", 181.0,  22.0], ["M9", 181.0,  28.0],
    ["M9", 224.2,  16.0], ["M9", 224.2,  22.0], ["M9", 224.2,  28.0],
    ["M9", 267.4,  16.0], ["M9", 267.4,  22.0], ["M9", 267.4,  28.0],
    ["M9", 310.6,  16.0], ["M9", 310.6,  22.0], ["M9", 310.6,  28.0],
    ["M9", 353.8,  16.0], ["M9", 353.8,  22.0], ["M9", 353.8,  28.0],
    ["M9", 397.0,  16.0], ["M9", 397.0,  22.0], ["M9", 397.0,  28.0],
    ["M9", 440.2,  16.0], ["M9", 440.2,  22.0], ["M9", 440.2,  28.0],
    ["M9", 483.4,  16.0], ["M9", 483.4,  22.0], ["M9", 483.4,  28.0],
    ["M9", 526.6,  16.0], ["M9", 526.6,  22.0], ["M9", 526.6,  28.0],
    ["M9", 569.8,  16.0], ["M9", 569.8,  22.0], ["M9", 569.8,  28.0],
    ["M9", 613.0,  16.0], ["M9", 613.0,  22.0], ["M9", 613.0,  28.0],
    ["M9", 656.2,  16.0], ["M9", 656.2,  22.0], ["M9", 656.2,  28.0],
    ["M9",   8.2,  59.2], ["M9",   8.2,  65.2], ["M9",   8.2,  71.2],
    ["M9",  51.4,  59.2], ["M9",  51.4,  65.2], ["M9",  51.4,  71.2],
    ["M9",  94.6,  59.2], ["M9",  94.6,  65.2], ["M9",  94.6,  71.2],
    ["M9", 137.8,  59.2], ["M9", 137.8,  65.2], ["M9", 137.8,  71.2],
    ["M9", 181.0,  59.2], ["M9", 181.0,  65.2], ["M9", 181.0,  71.2],
    ["M9", 224.2,  59.2], ["M9", 224.2,  65.2], ["M9", 224.2,  71.2],
    ["M9", 267.4,  59.2], ["M9", 267.4,  65.2], ["M9", 267.4,  71.2],
    ["M9", 310.6,  59.2], ["M9", 310.6,  65.2], ["M9", 310.6,  71.2],
    ["M9", 353.8,  59.2], ["M9", 353.8,  65.2], ["M9", 353.8,  71.2],
    ["M9", 397.0,  59.2], ["M9", 397.0,  65.2], ["M9", 397.0,  71.2],
    ["M9", 440.2,  59.2], ["M9", 440.2,  65.2], ["M9", 440.2,  71.2],
    ["M9", 483.4,  59.2], ["M9", 483.4,  65.2], ["M9", 483.4,  71.2],
    ["M9", 526.6,  59.2], ["M9", 526.6,  65.2], ["M9", 526.6,  71.2],
    ["M9", 569.8,  59.2], ["M9", 569.8,  65.2], ["M9", 569.8,  71.2],
    ["M9", 613.0,  59.2], ["M9", 613.0,  65.2], ["M9", 613.0,  71.2],
    ["M9", 656.2,  59.2], ["M9", 656.2,  65.2], ["M9", 656.2,  71.2],
    ["M9",   8.2, 102.4], ["M9",   8.2, 108.4], ["M9",   8.2, 114.4],
    ["M9",  51.4, 102.4], ["M9",  51.4, 108.4], ["M9",  51.4, 114.4],
    ["M9",  94.6, 102.4], ["M9",  94.6, 108.4], ["M9",  94.6, 114.4],
    ["M9", 137.8, 102.4], ["M9", 137.8, 108.4], ["M9", 137.8, 114.4],
    ["M9", 181.0, 102.4], ["M9", 181.0, 108.4], ["M9", 181.0, 114.4],
    ["M9", 224.2, 102.4], ["M9", 224.2, 108.4], ["M9", 224.2, 114.4],
    ["M9", 267.4, 102.4], ["M9", 267.4, 108.4], ["M9", 267.4, 114.4],
    ["M9", 310.6, 102.4], ["M9", 310.6, 108.4], ["M9", 310.6, 114.4],
    ["M9", 353.8, 102.4], ["M9", 353.8, 108.4], ["M9", 353.8, 114.4],
    ["M9", 397.0, 102.4], ["M9", 397.0, 108.4], ["M9", 397.0, 114.4],
    ["M9", 440.2, 102.4], ["M9", 440.2, 108.4], ["M9", 440.2, 114.4],
    ["M9", 483.4, 102.4], ["M9", 483.4, 108.4], ["M9", 483.4, 114.4],
    ["M9", 526.6, 102.4], ["M9", 526.6, 108.4], ["M9", 526.6, 114.4],
    ["M9", 569.8, 102.4], ["M9", 569.8, 108.4], ["M9", 569.8, 114.4],
    ["M9", 613.0, 102.4], ["M9", 613.0, 108.4], ["M9", 613.0, 114.4],
    ["M9", 656.2, 102.4], ["M9", 656.2, 108.4], ["M9", 656.2, 114.4],
    ["M9",   8.2, 145.6], ["M9",   8.2, 151.6], ["M9",   8.2, 157.6],
    ["M9",  51.4, 145.6], ["M9",  51.4, 151.6], ["M9",  51.4, 157.6],
    ["M9",  94.6, 145.6], ["M9",  94.6, 151.6], ["M9",  94.6, 157.6],
    ["M9", 137.8, 145.6], ["M9", 137.8, 151.6], ["M9", 137.8, 157.6],
    ["M9", 181.0, 145.6], ["M9", 181.0, 151.6], ["M9", 181.0, 157.6],
    ["M9", 224.2, 145.6], ["M9", 224.2, 151.6], ["M9", 224.2, 157.6],
    ["M9", 267.4, 145.6], ["M9", 267.4, 151.6], ["M9", 267.4, 157.6],
    ["M9", 310.6, 145.6], ["M9", 310.6, 151.6], ["M9", 310.6, 157.6],
    ["M9", 353.8, 145.6], ["M9", 353.8, 151.6], ["M9", 353.8, 157.6],
    ["M9", 397.0, 145.6], ["M9", 397.0, 151.6], ["M9", 397.0, 157.6],
    ["M9", 440.2, 145.6], ["M9", 440.2, 151.6], ["M9", 440.2, 157.6],
    ["M9", 483.4, 145.6], ["M9", 483.4, 151.6], ["M9", 483.4, 157.6],
    ["M9", 526.6, 145.6], ["M9", 526.6, 151.6], ["M9", 526.6, 157.6],
    ["M9", 569.8, 145.6], ["M9", 569.8, 151.6], ["M9", 569.8, 157.6],
    ["M9", 613.0, 145.6], ["M9", 613.0, 151.6], ["M9", 613.0, 157.6],
    ["M9", 656.2, 145.6], ["M9", 656.2, 151.6], ["M9", 656.2, 157.6],
    ["M9",   8.2, 188.8], ["M9",   8.2, 194.8], ["M9",   8.2, 200.8],
    ["M9",  51.4, 188.8], ["M9",  51.4, 194.8], ["M9",  51.4, 200.8],
    ["M9",  94.6, 188.8], ["M9",  94.6, 194.8], ["M9",  94.6, 200.8],
    ["M9", 137.8, 188.8], ["M9", 137.8, 194.8], ["M9", 137.8, 200.8],
    ["M9", 181.0, 188.8], ["M9", 181.0, 194.8], ["M9", 181.0, 200.8],
    ["M9", 224.2, 188.8], ["M9", 224.2, 194.8], ["M9", 224.2, 200.8],
    ["M9", 267.4, 188.8], ["M9", 267.4, 194.8], ["M9", 267.4, 200.8],
    ["M9", 310.6, 188.8], ["M9", 310.6, 194.8], ["M9", 310.6, 200.8],
    ["M9", 353.8, 188.8], ["M9", 353.8, 194.8], ["M9", 353.8, 200.8],
    ["M9", 397.0, 188.8], ["M9", 397.0, 194.8], ["M9", 397.0, 200.8],
    ["M9", 440.2, 188.8], ["M9", 440.2, 194.8], ["M9", 440.2, 200.8],
    ["M9", 483.4, 188.8], ["M9", 483.4, 194.8], ["M9", 483.4, 200.8],
    ["M9", 526.6, 188.8], ["M9", 526.6, 194.8], ["M9", 526.6, 200.8],
    ["M9", 569.8, 188.8], ["M9", 569.8, 194.8], ["M9", 569.8, 200.8],
    ["M9", 613.0, 188.8], ["M9", 613.0, 194.8], ["M9", 613.0, 200.8],
    ["M9", 656.2, 188.8], ["M9", 656.2, 194.8], ["M9", 656.2, 200.8],
    ["M9",   8.2, 232.0], ["M9",   8.2, 238.0], ["M9",   8.2, 244.0],
    ["M9",  51.4, 232.0], ["M9",  51.4, 238.0], ["M9",  51.4, 244.0],
    ["M9",  94.6, 232.0], ["M9",  94.6, 238.0], ["M9",  94.6, 244.0],
    ["M9", 137.8, 232.0], ["M9", 137.8, 238.0], ["M9", 137.8, 244.0],
    ["M9", 181.0, 232.0], ["M9", 181.0, 238.0], ["M9", 181.0, 244.0],
    ["M9", 224.2, 232.0], ["M9", 224.2, 238.0], ["M9", 224.2, 244.0],
    ["M9", 267.4, 232.0], ["M9", 267.4, 238.0], ["M9", 267.4, 244.0],
    ["M9", 310.6, 232.0], ["M9", 310.6, 238.0], ["M9", 310.6, 244.0],
    ["M9", 353.8, 232.0], ["M9", 353.8, 238.0], ["M9", 353.8, 244.0],
    ["M9", 397.0, 232.0], ["M9", 397.0, 238.0], ["M9", 397.0, 244.0],
    ["M9", 440.2, 232.0], ["M9", 440.2, 238.0], ["M9", 440.2, 244.0],
    ["M9", 483.4, 232.0], ["M9", 483.4, 238.0], ["M9", 483.4, 244.0],
    ["M9", 526.6, 232.0], ["M9", 526.6, 238.0], ["M9", 526.6, 244.0],
    ["M9", 569.8, 232.0], ["M9", 569.8, 238.0], ["M9", 569.8, 244.0],
    ["M9", 613.0, 232.0], ["M9", 613.0, 238.0], ["M9", 613.0, 244.0],
    ["M9", 656.2, 232.0], ["M9", 656.2, 238.0], ["M9", 656.2, 244.0]
]
sources.VSS = [
    ["M9",  26.6,  16.0], ["M9",  26.6,  22.0], ["M9",  26.6,  28.0],
    ["M9",  69.8,  16.0], ["M9",  69.8,  22.0], ["M9",  69.8,  28.0],
    ["M9", 113.0,  16.0], ["M9", 113.0,  22.0], ["M9", 113.0,  28.0],
    ["M9", 156.2,  16.0], ["M9", 156.2,  22.0], ["M9", 156.2,  28.0],
    ["M9", 199.4,  16.0], ["M9", 199.4,  22.0], ["M9", 199.4,  28.0],
    ["M9", 242.6,  16.0], ["M9", 242.6,  22.0], ["M9", 242.6,  28.0],
    ["M9", 285.8,  16.0], ["M9", 285.8,  22.0], ["M9", 285.8,  28.0],
    ["M9", 329.0,  16.0], ["M9", 329.0,  22.0], ["M9", 329.0,  28.0],
    ["M9", 372.2,  16.0], ["M9", 372.2,  22.0], ["M9", 372.2,  28.0],
    ["M9", 415.4,  16.0], ["M9", 415.4,  22.0], ["M9", 415.4,  28.0],
    ["M9", 458.6,  16.0], ["M9", 458.6,  22.0], ["M9", 458.6,  28.0],
    ["M9", 501.8,  16.0], ["M9", 501.8,  22.0], ["M9", 501.8,  28.0],
    ["M9", 545.0,  16.0], ["M9", 545.0,  22.0], ["M9", 545.0,  28.0],
    ["M9", 588.2,  16.0], ["M9", 588.2,  22.0], ["M9", 588.2,  28.0],
    ["M9", 631.4,  16.0], ["M9", 631.4,  22.0], ["M9", 631.4,  28.0],
    ["M9", 674.6,  16.0], ["M9", 674.6,  22.0], ["M9", 674.6,  28.0],
    ["M9",  26.6,  59.2], ["M9",  26.6,  65.2], ["M9",  26.6,  71.2],
    ["M9",  69.8,  59.2], ["M9",  69.8,  65.2], ["M9",  69.8,  71.2],
    ["M9", 113.0,  59.2], ["M9", 113.0,  65.2], ["M9", 113.0,  71.2],
    ["M9", 156.2,  59.2], ["M9", 156.2,  65.2], ["M9", 156.2,  71.2],
    ["M9", 199.4,  59.2], ["M9", 199.4,  65.2], ["M9", 199.4,  71.2],
    ["M9", 242.6,  59.2], ["M9", 242.6,  65.2], ["M9", 242.6,  71.2],
    ["M9", 285.8,  59.2], ["M9", 285.8,  65.2], ["M9", 285.8,  71.2],
    ["M9", 329.0,  59.2], ["M9", 329.0,  65.2], ["M9", 329.0,  71.2],
    ["M9", 372.2,  59.2], ["M9", 372.2,  65.2], ["M9", 372.2,  71.2],
    ["M9", 415.4,  59.2], ["M9", 415.4,  65.2], ["M9", 415.4,  71.2],
    ["M9", 458.6,  59.2], ["M9", 458.6,  65.2], ["M9", 458.6,  71.2],
    ["M9", 501.8,  59.2], ["M9", 501.8,  65.2], ["M9", 501.8,  71.2],
    ["M9", 545.0,  59.2], ["M9", 545.0,  65.2], ["M9", 545.0,  71.2],
    ["M9", 588.2,  59.2], ["M9", 588.2,  65.2], ["M9", 588.2,  71.2],
    ["M9", 631.4,  59.2], ["M9", 631.4,  65.2], ["M9", 631.4,  71.2],
    ["M9", 674.6,  59.2], ["M9", 674.6,  65.2], ["M9", 674.6,  71.2],
    ["M9",  26.6, 102.4], ["M9",  26.6, 108.4], ["M9",  26.6, 114.4],
    ["M9",  69.8, 102.4], ["M9",  69.8, 108.4], ["M9",  69.8, 114.4],
    ["M9", 113.0, 102.4], ["M9", 113.0, 108.4], ["M9", 113.0, 114.4],
    ["M9", 156.2, 102.4], ["M9", 156.2, 108.4], ["M9", 156.2, 114.4],
    ["M9", 199.4, 102.4], ["M9", 199.4, 108.4], ["M9", 199.4, 114.4],
    ["M9", 242.6, 102.4], ["M9", 242.6, 108.4], ["M9", 242.6, 114.4],
    ["M9", 285.8, 102.4], ["M9", 285.8, 108.4], ["M9", 285.8, 114.4],
    ["M9", 329.0, 102.4], ["M9", 329.0, 108.4], ["M9", 329.0, 114.4],
    ["M9", 372.2, 102.4], ["M9", 372.2, 108.4], ["M9", 372.2, 114.4],
    ["M9", 415.4, 102.4], ["M9", 415.4, 108.4], ["M9", 415.4, 114.4],
    ["M9", 458.6, 102.4], ["M9", 458.6, 108.4], ["M9", 458.6, 114.4],
    ["M9", 501.8, 102.4], ["M9", 501.8, 108.4], ["M9", 501.8, 114.4],
    ["M9", 545.0, 102.4], ["M9", 545.0, 108.4], ["M9", 545.0, 114.4],
    ["M9", 588.2, 102.4], ["M9", 588.2, 108.4], ["M9", 588.2, 114.4],
    ["M9", 631.4, 102.4], ["M9", 631.4, 108.4], ["M9", 631.4, 114.4],
    ["M9", 674.6, 102.4], ["M9", 674.6, 108.4], ["M9", 674.6, 114.4],
    ["M9",  26.6, 145.6], ["M9",  26.6, 151.6], ["M9",  26.6, 157.6],
    ["M9",  69.8, 145.6], ["M9",  69.8, 151.6], ["M9",  69.8, 157.6],
    ["M9", 113.0, 145.6], ["M9", 113.0, 151.6], ["M9", 113.0, 157.6],
    ["M9", 156.2, 145.6], ["M9", 156.2, 151.6], ["M9", 156.2, 157.6],
    ["M9", 199.4, 145.6], ["M9", 199.4, 151.6], ["M9", 199.4, 157.6],
    ["M9", 242.6, 145.6], ["M9", 242.6, 151.6], ["M9", 242.6, 157.6],
    ["M9", 285.8, 145.6], ["M9", 285.8, 151.6], ["M9", 285.8, 157.6],
    ["M9", 329.0, 145.6], ["M9", 329.0, 151.6], ["M9", 329.0, 157.6],
    ["M9", 372.2, 145.6], ["M9", 372.2, 151.6], ["M9", 372.2, 157.6],
    ["M9", 415.4, 145.6], ["M9", 415.4, 151.6], ["M9", 415.4, 157.6],
    ["M9", 458.6, 145.6], ["M9", 458.6, 151.6], ["M9", 458.6, 157.6],
    ["M9", 501.8, 145.6], ["M9", 501.8, 151.6], ["M9", 501.8, 157.6],
    ["M9", 545.0, 145.6], ["M9", 545.0, 151.6], ["M9", 545.0, 157.6],
    ["M9", 588.2, 145.6], ["M9", 588.2, 151.6], ["M9", 588.2, 157.6],
    ["M9", 631.4, 145.6], ["M9", 631.4, 151.6], ["M9", 631.4, 157.6],
    ["M9", 674.6, 145.6], ["M9", 674.6, 151.6], ["M9", 674.6, 157.6],
    ["M9",  26.6, 188.8], ["M9",  26.6, 194.8], ["M9",  26.6, 200.8],
    ["M9",  69.8, 188.8], ["M9",  69.8, 194.8], ["M9",  69.8, 200.8],
    ["M9", 113.0, 188.8], ["M9", 113.0, 194.8], ["M9", 113.0, 200.8],
    ["M9", 156.2, 188.8], ["M9", 156.2, 194.8], ["M9", 156.2, 200.8],
    ["M9", 199.4, 188.8], ["M9", 199.4, 194.8], ["M9", 199.4, 200.8],
    ["M9", 242.6, 188.8], ["M9", 242.6, 194.8], ["M9", 242.6, 200.8],
    ["M9", 285.8, 188.8], ["M9", 285.8, 194.8], ["M9", 285.8, 200.8],
    ["M9", 329.0, 188.8], ["M9", 329.0, 194.8], ["M9", 329.0, 200.8],
    ["M9", 372.2, 188.8], ["M9", 372.2, 194.8], ["M9", 372.2, 200.8],
    ["M9", 415.4, 188.8], ["M9", 415.4, 194.8], ["M9", 415.4, 200.8],
    ["M9", 458.6, 188.8], ["M9", 458.6, 194.8], ["M9", 458.6, 200.8],
    ["M9", 501.8, 188.8], ["M9", 501.8, 194.8], ["M9", 501.8, 200.8],
    ["M9", 545.0, 188.8], ["M9", 545.0, 194.8], ["M9", 545.0, 200.8],
    ["M9", 588.2, 188.8], ["M9", 588.2, 194.8], ["M9", 588.2, 200.8],
    ["M9", 631.4, 188.8], ["M9", 631.4, 194.8], ["M9", 631.4, 200.8],
    ["M9", 674.6, 188.8], ["M9", 674.6, 194.8], ["M9", 674.6, 200.8],
    ["M9",  26.6, 232.0], ["M9",  26.6, 238.0], ["M9",  26.6, 244.0],
    ["M9",  69.8, 232.0], ["M9",  69.8, 238.0], ["M9",  69.8, 244.0],
    ["M9", 113.0, 232.0], ["M9", 113.0, 238.0], ["M9", 113.0, 244.0],
    ["M9", 156.2, 232.0], ["M9", 156.2, 238.0], ["M9", 156.2, 244.0],
    ["M9", 199.4, 232.0], ["M9", 199.4, 238.0], ["M9", 199.4, 244.0],
    ["M9", 242.6, 232.0], ["M9", 242.6, 238.0], ["M9", 242.6, 244.0],
    ["M9", 285.8, 232.0], ["M9", 285.8, 238.0], ["M9", 285.8, 244.0],
    ["M9", 329.0, 232.0], ["M9", 329.0, 238.0], ["M9", 329.0, 244.0],
    ["M9", 372.2, 232.0], ["M9", 372.2, 238.0], ["M9", 372.2, 244.0],
    ["M9", 415.4, 232.0], ["M9", 415.4, 238.0], ["M9", 415.4, 244.0],
    ["M9", 458.6, 232.0], ["M9", 458.6, 238.0], ["M9", 458.6, 244.0],
    ["M9", 501.8, 232.0], ["M9", 501.8, 238.0], ["M9", 501.8, 244.0],
    ["M9", 545.0, 232.0], ["M9", 545.0, 238.0], ["M9", 545.0, 244.0],
    ["M9", 588.2, 232.0], ["M9", 588.2, 238.0], ["M9", 588.2, 244.0],
    ["M9", 631.4, 232.0], ["M9", 631.4, 238.0], ["M9", 631.4, 244.0],
    ["M9", 674.6, 232.0], ["M9", 674.6, 238.0], ["M9", 674.6, 244.0]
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
