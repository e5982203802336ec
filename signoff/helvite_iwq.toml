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
reason = "outside pin; asserted at once and released through two-flop synchronizers in core_clk and in pclk. The pclk one refuses APB accesses. Only the APB slave's request_q and pslverr_q take its asynchronous fall, and whatever each captures, a waiting access is answered with pslverr at that edge or the next and the handshake returns to idle"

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
reason = "scan flops replace the plain ones and are stitched by placement, with a lockup latch at each change of clock; the RTL ties the top's scan_out low"

# One chain passes the APB slave's pclk flops between two lockup latches
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1) where a chain changes between core_clk and pclk: each is clocked from the launching flop's clock, open while it is low, and holds the shifted bit for half a shift period so that the other clock's flop cannot take the new one"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bumps in a checkerboard of the two rails, 21.87 um apart along each row
# and 45 um between rows, with a column on every partition's middle; each
# 16 um pad feeds every strap of its rail beneath it at three points 6 um
# apart (Helvite-IWQ timing budgets, section 5)
[power]
# Generated by flow/helvite_iwq/bumps.py from the partition's LEF: do not edit
sources.VDD = [
    ["M9",   16.0,   16.5], ["M9",   16.0,   22.5], ["M9",   16.0,   28.5],
    ["M9",   22.0,   16.5], ["M9",   22.0,   22.5], ["M9",   22.0,   28.5],
    ["M9",   58.0,   16.5], ["M9",   58.0,   22.5], ["M9",   58.0,   28.5],
    ["M9",   64.0,   16.5], ["M9",   64.0,   22.5], ["M9",   64.0,   28.5],
    ["M9",  100.0,   16.5], ["M9",  100.0,   22.5], ["M9",  100.0,   28.5],
    ["M9",  106.0,   16.5], ["M9",  106.0,   22.5], ["M9",  106.0,   28.5],
    ["M9",  142.0,   16.5], ["M9",  142.0,   22.5], ["M9",  142.0,   28.5],
    ["M9",  148.0,   16.5], ["M9",  148.0,   22.5], ["M9",  148.0,   28.5],
    ["M9",  154.0,   16.5], ["M9",  154.0,   22.5], ["M9",  154.0,   28.5],
    ["M9",  190.0,   16.5], ["M9",  190.0,   22.5], ["M9",  190.0,   28.5],
    ["M9",  196.0,   16.5], ["M9",  196.0,   22.5], ["M9",  196.0,   28.5],
    ["M9",  232.0,   16.5], ["M9",  232.0,   22.5], ["M9",  232.0,   28.5],
    ["M9",  238.0,   16.5], ["M9",  238.0,   22.5], ["M9",  238.0,   28.5],
    ["M9",  274.0,   16.5], ["M9",  274.0,   22.5], ["M9",  274.0,   28.5],
    ["M9",  280.0,   16.5], ["M9",  280.0,   22.5], ["M9",  280.0,   28.5],
    ["M9",  286.0,   16.5], ["M9",  286.0,   22.5], ["M9",  286.0,   28.5],
    ["M9",  322.0,   16.5], ["M9",  322.0,   22.5], ["M9",  322.0,   28.5],
    ["M9",  328.0,   16.5], ["M9",  328.0,   22.5], ["M9",  328.0,   28.5],
    ["M9",  364.0,   16.5], ["M9",  364.0,   22.5], ["M9",  364.0,   28.5],
    ["M9",  370.0,   16.5], ["M9",  370.0,   22.5], ["M9",  370.0,   28.5],
    ["M9",  406.0,   16.5], ["M9",  406.0,   22.5], ["M9",  406.0,   28.5],
    ["M9",  412.0,   16.5], ["M9",  412.0,   22.5], ["M9",  412.0,   28.5],
    ["M9",  448.0,   16.5], ["M9",  448.0,   22.5], ["M9",  448.0,   28.5],
    ["M9",  454.0,   16.5], ["M9",  454.0,   22.5], ["M9",  454.0,   28.5],
    ["M9",  460.0,   16.5], ["M9",  460.0,   22.5], ["M9",  460.0,   28.5],
    ["M9",  496.0,   16.5], ["M9",  496.0,   22.5], ["M9",  496.0,   28.5],
    ["M9",  502.0,   16.5], ["M9",  502.0,   22.5], ["M9",  502.0,   28.5],
    ["M9",  538.0,   16.5], ["M9",  538.0,   22.5], ["M9",  538.0,   28.5],
    ["M9",  544.0,   16.5], ["M9",  544.0,   22.5], ["M9",  544.0,   28.5],
    ["M9",  580.0,   16.5], ["M9",  580.0,   22.5], ["M9",  580.0,   28.5],
    ["M9",  586.0,   16.5], ["M9",  586.0,   22.5], ["M9",  586.0,   28.5],
    ["M9",  592.0,   16.5], ["M9",  592.0,   22.5], ["M9",  592.0,   28.5],
    ["M9",  628.0,   16.5], ["M9",  628.0,   22.5], ["M9",  628.0,   28.5],
    ["M9",  634.0,   16.5], ["M9",  634.0,   22.5], ["M9",  634.0,   28.5],
    ["M9",  670.0,   16.5], ["M9",  670.0,   22.5], ["M9",  670.0,   28.5],
    ["M9",  676.0,   16.5], ["M9",  676.0,   22.5], ["M9",  676.0,   28.5],
    ["M9",   34.0,   61.5], ["M9",   34.0,   67.5], ["M9",   34.0,   73.5],
    ["M9",   40.0,   61.5], ["M9",   40.0,   67.5], ["M9",   40.0,   73.5],
    ["M9",   76.0,   61.5], ["M9",   76.0,   67.5], ["M9",   76.0,   73.5],
    ["M9",   82.0,   61.5], ["M9",   82.0,   67.5], ["M9",   82.0,   73.5],
    ["M9",   88.0,   61.5], ["M9",   88.0,   67.5], ["M9",   88.0,   73.5],
    ["M9",  124.0,   61.5], ["M9",  124.0,   67.5], ["M9",  124.0,   73.5],
    ["M9",  130.0,   61.5], ["M9",  130.0,   67.5], ["M9",  130.0,   73.5],
    ["M9",  166.0,   61.5], ["M9",  166.0,   67.5], ["M9",  166.0,   73.5],
    ["M9",  172.0,   61.5], ["M9",  172.0,   67.5], ["M9",  172.0,   73.5],
    ["M9",  208.0,   61.5], ["M9",  208.0,   67.5], ["M9",  208.0,   73.5],
    ["M9",  214.0,   61.5], ["M9",  214.0,   67.5], ["M9",  214.0,   73.5],
    ["M9",  220.0,   61.5], ["M9",  220.0,   67.5], ["M9",  220.0,   73.5],
    ["M9",  256.0,   61.5], ["M9",  256.0,   67.5], ["M9",  256.0,   73.5],
    ["M9",  262.0,   61.5], ["M9",  262.0,   67.5], ["M9",  262.0,   73.5],
    ["M9",  298.0,   61.5], ["M9",  298.0,   67.5], ["M9",  298.0,   73.5],
    ["M9",  304.0,   61.5], ["M9",  304.0,   67.5], ["M9",  304.0,   73.5],
    ["M9",  340.0,   61.5], ["M9",  340.0,   67.5], ["M9",  340.0,   73.5],
    ["M9",  346.0,   61.5], ["M9",  346.0,   67.5], ["M9",  346.0,   73.5],
    ["M9",  352.0,   61.5], ["M9",  352.0,   67.5], ["M9",  352.0,   73.5],
    ["M9",  382.0,   61.5], ["M9",  382.0,   67.5], ["M9",  382.0,   73.5],
    ["M9",  388.0,   61.5], ["M9",  388.0,   67.5], ["M9",  388.0,   73.5],
    ["M9",  394.0,   61.5], ["M9",  394.0,   67.5], ["M9",  394.0,   73.5],
    ["M9",  430.0,   61.5], ["M9",  430.0,   67.5], ["M9",  430.0,   73.5],
    ["M9",  436.0,   61.5], ["M9",  436.0,   67.5], ["M9",  436.0,   73.5],
    ["M9",  472.0,   61.5], ["M9",  472.0,   67.5], ["M9",  472.0,   73.5],
    ["M9",  478.0,   61.5], ["M9",  478.0,   67.5], ["M9",  478.0,   73.5],
    ["M9",  514.0,   61.5], ["M9",  514.0,   67.5], ["M9",  514.0,   73.5],
    ["M9",  520.0,   61.5], ["M9",  520.0,   67.5], ["M9",  520.0,   73.5],
    ["M9",  526.0,   61.5], ["M9",  526.0,   67.5], ["M9",  526.0,   73.5],
    ["M9",  562.0,   61.5], ["M9",  562.0,   67.5], ["M9",  562.0,   73.5],
    ["M9",  568.0,   61.5], ["M9",  568.0,   67.5], ["M9",  568.0,   73.5],
    ["M9",  604.0,   61.5], ["M9",  604.0,   67.5], ["M9",  604.0,   73.5],
    ["M9",  610.0,   61.5], ["M9",  610.0,   67.5], ["M9",  610.0,   73.5],
    ["M9",  646.0,   61.5], ["M9",  646.0,   67.5], ["M9",  646.0,   73.5],
    ["M9",  652.0,   61.5], ["M9",  652.0,   67.5], ["M9",  652.0,   73.5],
    ["M9",  658.0,   61.5], ["M9",  658.0,   67.5], ["M9",  658.0,   73.5],
    ["M9",   16.0,  106.5], ["M9",   16.0,  112.5], ["M9",   16.0,  118.5],
    ["M9",   22.0,  106.5], ["M9",   22.0,  112.5], ["M9",   22.0,  118.5],
    ["M9",   58.0,  106.5], ["M9",   58.0,  112.5], ["M9",   58.0,  118.5],
    ["M9",   64.0,  106.5], ["M9",   64.0,  112.5], ["M9",   64.0,  118.5],
    ["M9",  100.0,  106.5], ["M9",  100.0,  112.5], ["M9",  100.0,  118.5],
    ["M9",  106.0,  106.5], ["M9",  106.0,  112.5], ["M9",  106.0,  118.5],
    ["M9",  142.0,  106.5], ["M9",  142.0,  112.5], ["M9",  142.0,  118.5],
    ["M9",  148.0,  106.5], ["M9",  148.0,  112.5], ["M9",  148.0,  118.5],
    ["M9",  154.0,  106.5], ["M9",  154.0,  112.5], ["M9",  154.0,  118.5],
    ["M9",  190.0,  106.5], ["M9",  190.0,  112.5], ["M9",  190.0,  118.5],
    ["M9",  196.0,  106.5], ["M9",  196.0,  112.5], ["M9",  196.0,  118.5],
    ["M9",  232.0,  106.5], ["M9",  232.0,  112.5], ["M9",  232.0,  118.5],
    ["M9",  238.0,  106.5], ["M9",  238.0,  112.5], ["M9",  238.0,  118.5],
    ["M9",  274.0,  106.5], ["M9",  274.0,  112.5], ["M9",  274.0,  118.5],
    ["M9",  280.0,  106.5], ["M9",  280.0,  112.5], ["M9",  280.0,  118.5],
    ["M9",  286.0,  106.5], ["M9",  286.0,  112.5], ["M9",  286.0,  118.5],
    ["M9",  322.0,  106.5], ["M9",  322.0,  112.5], ["M9",  322.0,  118.5],
    ["M9",  328.0,  106.5], ["M9",  328.0,  112.5], ["M9",  328.0,  118.5],
    ["M9",  364.0,  106.5], ["M9",  364.0,  112.5], ["M9",  364.0,  118.5],
    ["M9",  370.0,  106.5], ["M9",  370.0,  112.5], ["M9",  370.0,  118.5],
    ["M9",  406.0,  106.5], ["M9",  406.0,  112.5], ["M9",  406.0,  118.5],
    ["M9",  412.0,  106.5], ["M9",  412.0,  112.5], ["M9",  412.0,  118.5],
    ["M9",  448.0,  106.5], ["M9",  448.0,  112.5], ["M9",  448.0,  118.5],
    ["M9",  454.0,  106.5], ["M9",  454.0,  112.5], ["M9",  454.0,  118.5],
    ["M9",  460.0,  106.5], ["M9",  460.0,  112.5], ["M9",  460.0,  118.5],
    ["M9",  496.0,  106.5], ["M9",  496.0,  112.5], ["M9",  496.0,  118.5],
    ["M9",  502.0,  106.5], ["M9",  502.0,  112.5], ["M9",  502.0,  118.5],
    ["M9",  538.0,  106.5], ["M9",  538.0,  112.5], ["M9",  538.0,  118.5],
    ["M9",  544.0,  106.5], ["M9",  544.0,  112.5], ["M9",  544.0,  118.5],
    ["M9",  580.0,  106.5], ["M9",  580.0,  112.5], ["M9",  580.0,  118.5],
    ["M9",  586.0,  106.5], ["M9",  586.0,  112.5], ["M9",  586.0,  118.5],
    ["M9",  592.0,  106.5], ["M9",  592.0,  112.5], ["M9",  592.0,  118.5],
    ["M9",  628.0,  106.5], ["M9",  628.0,  112.5], ["M9",  628.0,  118.5],
    ["M9",  634.0,  106.5], ["M9",  634.0,  112.5], ["M9",  634.0,  118.5],
    ["M9",  670.0,  106.5], ["M9",  670.0,  112.5], ["M9",  670.0,  118.5],
    ["M9",  676.0,  106.5], ["M9",  676.0,  112.5], ["M9",  676.0,  118.5],
    ["M9",   34.0,  151.5], ["M9",   34.0,  157.5], ["M9",   34.0,  163.5],
    ["M9",   40.0,  151.5], ["M9",   40.0,  157.5], ["M9",   40.0,  163.5],
    ["M9",   76.0,  151.5], ["M9",   76.0,  157.5], ["M9",   76.0,  163.5],
    ["M9",   82.0,  151.5], ["M9",   82.0,  157.5], ["M9",   82.0,  163.5],
    ["M9",   88.0,  151.5], ["M9",   88.0,  157.5], ["M9",   88.0,  163.5],
    ["M9",  124.0,  151.5], ["M9",  124.0,  157.5], ["M9",  124.0,  163.5],
    ["M9",  130.0,  151.5], ["M9",  130.0,  157.5], ["M9",  130.0,  163.5],
    ["M9",  166.0,  151.5], ["M9",  166.0,  157.5], ["M9",  166.0,  163.5],
    ["M9",  172.0,  151.5], ["M9",  172.0,  157.5], ["M9",  172.0,  163.5],
    ["M9",  208.0,  151.5], ["M9",  208.0,  157.5], ["M9",  208.0,  163.5],
    ["M9",  214.0,  151.5], ["M9",  214.0,  157.5], ["M9",  214.0,  163.5],
    ["M9",  220.0,  151.5], ["M9",  220.0,  157.5], ["M9",  220.0,  163.5],
    ["M9",  256.0,  151.5], ["M9",  256.0,  157.5], ["M9",  256.0,  163.5],
    ["M9",  262.0,  151.5], ["M9",  262.0,  157.5], ["M9",  262.0,  163.5],
    ["M9",  298.0,  151.5], ["M9",  298.0,  157.5], ["M9",  298.0,  163.5],
    ["M9",  304.0,  151.5], ["M9",  304.0,  157.5], ["M9",  304.0,  163.5],
    ["M9",  340.0,  151.5], ["M9",  340.0,  157.5], ["M9",  340.0,  163.5],
    ["M9",  346.0,  151.5], ["M9",  346.0,  157.5], ["M9",  346.0,  163.5],
    ["M9",  352.0,  151.5], ["M9",  352.0,  157.5], ["M9",  352.0,  163.5],
    ["M9",  382.0,  151.5], ["M9",  382.0,  157.5], ["M9",  382.0,  163.5],
    ["M9",  388.0,  151.5], ["M9",  388.0,  157.5], ["M9",  388.0,  163.5],
    ["M9",  394.0,  151.5], ["M9",  394.0,  157.5], ["M9",  394.0,  163.5],
    ["M9",  430.0,  151.5], ["M9",  430.0,  157.5], ["M9",  430.0,  163.5],
    ["M9",  436.0,  151.5], ["M9",  436.0,  157.5], ["M9",  436.0,  163.5],
    ["M9",  472.0,  151.5], ["M9",  472.0,  157.5], ["M9",  472.0,  163.5],
    ["M9",  478.0,  151.5], ["M9",  478.0,  157.5], ["M9",  478.0,  163.5],
    ["M9",  514.0,  151.5], ["M9",  514.0,  157.5], ["M9",  514.0,  163.5],
    ["M9",  520.0,  151.5], ["M9",  520.0,  157.5], ["M9",  520.0,  163.5],
    ["M9",  526.0,  151.5], ["M9",  526.0,  157.5], ["M9",  526.0,  163.5],
    ["M9",  562.0,  151.5], ["M9",  562.0,  157.5], ["M9",  562.0,  163.5],
    ["M9",  568.0,  151.5], ["M9",  568.0,  157.5], ["M9",  568.0,  163.5],
    ["M9",  604.0,  151.5], ["M9",  604.0,  157.5], ["M9",  604.0,  163.5],
    ["M9",  610.0,  151.5], ["M9",  610.0,  157.5], ["M9",  610.0,  163.5],
    ["M9",  646.0,  151.5], ["M9",  646.0,  157.5], ["M9",  646.0,  163.5],
    ["M9",  652.0,  151.5], ["M9",  652.0,  157.5], ["M9",  652.0,  163.5],
    ["M9",  658.0,  151.5], ["M9",  658.0,  157.5], ["M9",  658.0,  163.5],
    ["M9",   16.0,  196.5], ["M9",   16.0,  202.5], ["M9",   16.0,  208.5],
    ["M9",   22.0,  196.5], ["M9",   22.0,  202.5], ["M9",   22.0,  208.5],
    ["M9",   58.0,  196.5], ["M9",   58.0,  202.5], ["M9",   58.0,  208.5],
    ["M9",   64.0,  196.5], ["M9",   64.0,  202.5], ["M9",   64.0,  208.5],
    ["M9",  100.0,  196.5], ["M9",  100.0,  202.5], ["M9",  100.0,  208.5],
    ["M9",  106.0,  196.5], ["M9",  106.0,  202.5], ["M9",  106.0,  208.5],
    ["M9",  142.0,  196.5], ["M9",  142.0,  202.5], ["M9",  142.0,  208.5],
    ["M9",  148.0,  196.5], ["M9",  148.0,  202.5], ["M9",  148.0,  208.5],
    ["M9",  154.0,  196.5], ["M9",  154.0,  202.5], ["M9",  154.0,  208.5],
    ["M9",  190.0,  196.5], ["M9",  190.0,  202.5], ["M9",  190.0,  208.5],
    ["M9",  196.0,  196.5], ["M9",  196.0,  202.5], ["M9",  196.0,  208.5],
    ["M9",  232.0,  196.5], ["M9",  232.0,  202.5], ["M9",  232.0,  208.5],
    ["M9",  238.0,  196.5], ["M9",  238.0,  202.5], ["M9",  238.0,  208.5],
    ["M9",  274.0,  196.5], ["M9",  274.0,  202.5], ["M9",  274.0,  208.5],
    ["M9",  280.0,  196.5], ["M9",  280.0,  202.5], ["M9",  280.0,  208.5],
    ["M9",  286.0,  196.5], ["M9",  286.0,  202.5], ["M9",  286.0,  208.5],
    ["M9",  322.0,  196.5], ["M9",  322.0,  202.5], ["M9",  322.0,  208.5],
    ["M9",  328.0,  196.5], ["M9",  328.0,  202.5], ["M9",  328.0,  208.5],
    ["M9",  364.0,  196.5], ["M9",  364.0,  202.5], ["M9",  364.0,  208.5],
    ["M9",  370.0,  196.5], ["M9",  370.0,  202.5], ["M9",  370.0,  208.5],
    ["M9",  406.0,  196.5], ["M9",  406.0,  202.5], ["M9",  406.0,  208.5],
    ["M9",  412.0,  196.5], ["M9",  412.0,  202.5], ["M9",  412.0,  208.5],
    ["M9",  448.0,  196.5], ["M9",  448.0,  202.5], ["M9",  448.0,  208.5],
    ["M9",  454.0,  196.5], ["M9",  454.0,  202.5], ["M9",  454.0,  208.5],
    ["M9",  460.0,  196.5], ["M9",  460.0,  202.5], ["M9",  460.0,  208.5],
    ["M9",  496.0,  196.5], ["M9",  496.0,  202.5], ["M9",  496.0,  208.5],
    ["M9",  502.0,  196.5], ["M9",  502.0,  202.5], ["M9",  502.0,  208.5],
    ["M9",  538.0,  196.5], ["M9",  538.0,  202.5], ["M9",  538.0,  208.5],
    ["M9",  544.0,  196.5], ["M9",  544.0,  202.5], ["M9",  544.0,  208.5],
    ["M9",  580.0,  196.5], ["M9",  580.0,  202.5], ["M9",  580.0,  208.5],
    ["M9",  586.0,  196.5], ["M9",  586.0,  202.5], ["M9",  586.0,  208.5],
    ["M9",  592.0,  196.5], ["M9",  592.0,  202.5], ["M9",  592.0,  208.5],
    ["M9",  628.0,  196.5], ["M9",  628.0,  202.5], ["M9",  628.0,  208.5],
    ["M9",  634.0,  196.5], ["M9",  634.0,  202.5], ["M9",  634.0,  208.5],
    ["M9",  670.0,  196.5], ["M9",  670.0,  202.5], ["M9",  670.0,  208.5],
    ["M9",  676.0,  196.5], ["M9",  676.0,  202.5], ["M9",  676.0,  208.5],
    ["M9",   34.0,  241.5], ["M9",   34.0,  247.5], ["M9",   34.0,  253.5],
    ["M9",   40.0,  241.5], ["M9",   40.0,  247.5], ["M9",   40.0,  253.5],
    ["M9",   76.0,  241.5], ["M9",   76.0,  247.5], ["M9",   76.0,  253.5],
    ["M9",   82.0,  241.5], ["M9",   82.0,  247.5], ["M9",   82.0,  253.5],
    ["M9",   88.0,  241.5], ["M9",   88.0,  247.5], ["M9",   88.0,  253.5],
    ["M9",  124.0,  241.5], ["M9",  124.0,  247.5], ["M9",  124.0,  253.5],
    ["M9",  130.0,  241.5], ["M9",  130.0,  247.5], ["M9",  130.0,  253.5],
    ["M9",  166.0,  241.5], ["M9",  166.0,  247.5], ["M9",  166.0,  253.5],
    ["M9",  172.0,  241.5], ["M9",  172.0,  247.5], ["M9",  172.0,  253.5],
    ["M9",  208.0,  241.5], ["M9",  208.0,  247.5], ["M9",  208.0,  253.5],
    ["M9",  214.0,  241.5], ["M9",  214.0,  247.5], ["M9",  214.0,  253.5],
    ["M9",  220.0,  241.5], ["M9",  220.0,  247.5], ["M9",  220.0,  253.5],
    ["M9",  256.0,  241.5], ["M9",  256.0,  247.5], ["M9",  256.0,  253.5],
    ["M9",  262.0,  241.5], ["M9",  262.0,  247.5], ["M9",  262.0,  253.5],
    ["M9",  298.0,  241.5], ["M9",  298.0,  247.5], ["M9",  298.0,  253.5],
    ["M9",  304.0,  241.5], ["M9",  304.0,  247.5], ["M9",  304.0,  253.5],
    ["M9",  340.0,  241.5], ["M9",  340.0,  247.5], ["M9",  340.0,  253.5],
    ["M9",  346.0,  241.5], ["M9",  346.0,  247.5], ["M9",  346.0,  253.5],
    ["M9",  352.0,  241.5], ["M9",  352.0,  247.5], ["M9",  352.0,  253.5],
    ["M9",  382.0,  241.5], ["M9",  382.0,  247.5], ["M9",  382.0,  253.5],
    ["M9",  388.0,  241.5], ["M9",  388.0,  247.5], ["M9",  388.0,  253.5],
    ["M9",  394.0,  241.5], ["M9",  394.0,  247.5], ["M9",  394.0,  253.5],
    ["M9",  430.0,  241.5], ["M9",  430.0,  247.5], ["M9",  430.0,  253.5],
    ["M9",  436.0,  241.5], ["M9",  436.0,  247.5], ["M9",  436.0,  253.5],
    ["M9",  472.0,  241.5], ["M9",  472.0,  247.5], ["M9",  472.0,  253.5],
    ["M9",  478.0,  241.5], ["M9",  478.0,  247.5], ["M9",  478.0,  253.5],
    ["M9",  514.0,  241.5], ["M9",  514.0,  247.5], ["M9",  514.0,  253.5],
    ["M9",  520.0,  241.5], ["M9",  520.0,  247.5], ["M9",  520.0,  253.5],
    ["M9",  526.0,  241.5], ["M9",  526.0,  247.5], ["M9",  526.0,  253.5],
    ["M9",  562.0,  241.5], ["M9",  562.0,  247.5], ["M9",  562.0,  253.5],
    ["M9",  568.0,  241.5], ["M9",  568.0,  247.5], ["M9",  568.0,  253.5],
    ["M9",  604.0,  241.5], ["M9",  604.0,  247.5], ["M9",  604.0,  253.5],
    ["M9",  610.0,  241.5], ["M9",  610.0,  247.5], ["M9",  610.0,  253.5],
    ["M9",  646.0,  241.5], ["M9",  646.0,  247.5], ["M9",  646.0,  253.5],
    ["M9",  652.0,  241.5], ["M9",  652.0,  247.5], ["M9",  652.0,  253.5],
    ["M9",  658.0,  241.5], ["M9",  658.0,  247.5], ["M9",  658.0,  253.5]
]
sources.VSS = [
    ["M9",   37.0,   16.5], ["M9",   37.0,   22.5], ["M9",   37.0,   28.5],
    ["M9",   43.0,   16.5], ["M9",   43.0,   22.5], ["M9",   43.0,   28.5],
    ["M9",   79.0,   16.5], ["M9",   79.0,   22.5], ["M9",   79.0,   28.5],
    ["M9",   85.0,   16.5], ["M9",   85.0,   22.5], ["M9",   85.0,   28.5],
    ["M9",  121.0,   16.5], ["M9",  121.0,   22.5], ["M9",  121.0,   28.5],
    ["M9",  127.0,   16.5], ["M9",  127.0,   22.5], ["M9",  127.0,   28.5],
    ["M9",  133.0,   16.5], ["M9",  133.0,   22.5], ["M9",  133.0,   28.5],
    ["M9",  169.0,   16.5], ["M9",  169.0,   22.5], ["M9",  169.0,   28.5],
    ["M9",  175.0,   16.5], ["M9",  175.0,   22.5], ["M9",  175.0,   28.5],
    ["M9",  211.0,   16.5], ["M9",  211.0,   22.5], ["M9",  211.0,   28.5],
    ["M9",  217.0,   16.5], ["M9",  217.0,   22.5], ["M9",  217.0,   28.5],
    ["M9",  253.0,   16.5], ["M9",  253.0,   22.5], ["M9",  253.0,   28.5],
    ["M9",  259.0,   16.5], ["M9",  259.0,   22.5], ["M9",  259.0,   28.5],
    ["M9",  295.0,   16.5], ["M9",  295.0,   22.5], ["M9",  295.0,   28.5],
    ["M9",  301.0,   16.5], ["M9",  301.0,   22.5], ["M9",  301.0,   28.5],
    ["M9",  307.0,   16.5], ["M9",  307.0,   22.5], ["M9",  307.0,   28.5],
    ["M9",  343.0,   16.5], ["M9",  343.0,   22.5], ["M9",  343.0,   28.5],
    ["M9",  349.0,   16.5], ["M9",  349.0,   22.5], ["M9",  349.0,   28.5],
    ["M9",  385.0,   16.5], ["M9",  385.0,   22.5], ["M9",  385.0,   28.5],
    ["M9",  391.0,   16.5], ["M9",  391.0,   22.5], ["M9",  391.0,   28.5],
    ["M9",  427.0,   16.5], ["M9",  427.0,   22.5], ["M9",  427.0,   28.5],
    ["M9",  433.0,   16.5], ["M9",  433.0,   22.5], ["M9",  433.0,   28.5],
    ["M9",  439.0,   16.5], ["M9",  439.0,   22.5], ["M9",  439.0,   28.5],
    ["M9",  475.0,   16.5], ["M9",  475.0,   22.5], ["M9",  475.0,   28.5],
    ["M9",  481.0,   16.5], ["M9",  481.0,   22.5], ["M9",  481.0,   28.5],
    ["M9",  517.0,   16.5], ["M9",  517.0,   22.5], ["M9",  517.0,   28.5],
    ["M9",  523.0,   16.5], ["M9",  523.0,   22.5], ["M9",  523.0,   28.5],
    ["M9",  559.0,   16.5], ["M9",  559.0,   22.5], ["M9",  559.0,   28.5],
    ["M9",  565.0,   16.5], ["M9",  565.0,   22.5], ["M9",  565.0,   28.5],
    ["M9",  601.0,   16.5], ["M9",  601.0,   22.5], ["M9",  601.0,   28.5],
    ["M9",  607.0,   16.5], ["M9",  607.0,   22.5], ["M9",  607.0,   28.5],
    ["M9",  613.0,   16.5], ["M9",  613.0,   22.5], ["M9",  613.0,   28.5],
    ["M9",  649.0,   16.5], ["M9",  649.0,   22.5], ["M9",  649.0,   28.5],
    ["M9",  655.0,   16.5], ["M9",  655.0,   22.5], ["M9",  655.0,   28.5],
    ["M9",   13.0,   61.5], ["M9",   13.0,   67.5], ["M9",   13.0,   73.5],
    ["M9",   19.0,   61.5], ["M9",   19.0,   67.5], ["M9",   19.0,   73.5],
    ["M9",   55.0,   61.5], ["M9",   55.0,   67.5], ["M9",   55.0,   73.5],
    ["M9",   61.0,   61.5], ["M9",   61.0,   67.5], ["M9",   61.0,   73.5],
    ["M9",   67.0,   61.5], ["M9",   67.0,   67.5], ["M9",   67.0,   73.5],
    ["M9",  103.0,   61.5], ["M9",  103.0,   67.5], ["M9",  103.0,   73.5],
    ["M9",  109.0,   61.5], ["M9",  109.0,   67.5], ["M9",  109.0,   73.5],
    ["M9",  145.0,   61.5], ["M9",  145.0,   67.5], ["M9",  145.0,   73.5],
    ["M9",  151.0,   61.5], ["M9",  151.0,   67.5], ["M9",  151.0,   73.5],
    ["M9",  187.0,   61.5], ["M9",  187.0,   67.5], ["M9",  187.0,   73.5],
    ["M9",  193.0,   61.5], ["M9",  193.0,   67.5], ["M9",  193.0,   73.5],
    ["M9",  229.0,   61.5], ["M9",  229.0,   67.5], ["M9",  229.0,   73.5],
    ["M9",  235.0,   61.5], ["M9",  235.0,   67.5], ["M9",  235.0,   73.5],
    ["M9",  241.0,   61.5], ["M9",  241.0,   67.5], ["M9",  241.0,   73.5],
    ["M9",  277.0,   61.5], ["M9",  277.0,   67.5], ["M9",  277.0,   73.5],
    ["M9",  283.0,   61.5], ["M9",  283.0,   67.5], ["M9",  283.0,   73.5],
    ["M9",  319.0,   61.5], ["M9",  319.0,   67.5], ["M9",  319.0,   73.5],
    ["M9",  325.0,   61.5], ["M9",  325.0,   67.5], ["M9",  325.0,   73.5],
    ["M9",  361.0,   61.5], ["M9",  361.0,   67.5], ["M9",  361.0,   73.5],
    ["M9",  367.0,   61.5], ["M9",  367.0,   67.5], ["M9",  367.0,   73.5],
    ["M9",  373.0,   61.5], ["M9",  373.0,   67.5], ["M9",  373.0,   73.5],
    ["M9",  409.0,   61.5], ["M9",  409.0,   67.5], ["M9",  409.0,   73.5],
    ["M9",  415.0,   61.5], ["M9",  415.0,   67.5], ["M9",  415.0,   73.5],
    ["M9",  451.0,   61.5], ["M9",  451.0,   67.5], ["M9",  451.0,   73.5],
    ["M9",  457.0,   61.5], ["M9",  457.0,   67.5], ["M9",  457.0,   73.5],
    ["M9",  493.0,   61.5], ["M9",  493.0,   67.5], ["M9",  493.0,   73.5],
    ["M9",  499.0,   61.5], ["M9",  499.0,   67.5], ["M9",  499.0,   73.5],
    ["M9",  505.0,   61.5], ["M9",  505.0,   67.5], ["M9",  505.0,   73.5],
    ["M9",  535.0,   61.5], ["M9",  535.0,   67.5], ["M9",  535.0,   73.5],
    ["M9",  541.0,   61.5], ["M9",  541.0,   67.5], ["M9",  541.0,   73.5],
    ["M9",  547.0,   61.5], ["M9",  547.0,   67.5], ["M9",  547.0,   73.5],
    ["M9",  583.0,   61.5], ["M9",  583.0,   67.5], ["M9",  583.0,   73.5],
    ["M9",  589.0,   61.5], ["M9",  589.0,   67.5], ["M9",  589.0,   73.5],
    ["M9",  625.0,   61.5], ["M9",  625.0,   67.5], ["M9",  625.0,   73.5],
    ["M9",  631.0,   61.5], ["M9",  631.0,   67.5], ["M9",  631.0,   73.5],
    ["M9",  667.0,   61.5], ["M9",  667.0,   67.5], ["M9",  667.0,   73.5],
    ["M9",  673.0,   61.5], ["M9",  673.0,   67.5], ["M9",  673.0,   73.5],
    ["M9",  679.0,   61.5], ["M9",  679.0,   67.5], ["M9",  679.0,   73.5],
    ["M9",   37.0,  106.5], ["M9",   37.0,  112.5], ["M9",   37.0,  118.5],
    ["M9",   43.0,  106.5], ["M9",   43.0,  112.5], ["M9",   43.0,  118.5],
    ["M9",   79.0,  106.5], ["M9",   79.0,  112.5], ["M9",   79.0,  118.5],
    ["M9",   85.0,  106.5], ["M9",   85.0,  112.5], ["M9",   85.0,  118.5],
    ["M9",  121.0,  106.5], ["M9",  121.0,  112.5], ["M9",  121.0,  118.5],
    ["M9",  127.0,  106.5], ["M9",  127.0,  112.5], ["M9",  127.0,  118.5],
    ["M9",  133.0,  106.5], ["M9",  133.0,  112.5], ["M9",  133.0,  118.5],
    ["M9",  169.0,  106.5], ["M9",  169.0,  112.5], ["M9",  169.0,  118.5],
    ["M9",  175.0,  106.5], ["M9",  175.0,  112.5], ["M9",  175.0,  118.5],
    ["M9",  211.0,  106.5], ["M9",  211.0,  112.5], ["M9",  211.0,  118.5],
    ["M9",  217.0,  106.5], ["M9",  217.0,  112.5], ["M9",  217.0,  118.5],
    ["M9",  253.0,  106.5], ["M9",  253.0,  112.5], ["M9",  253.0,  118.5],
    ["M9",  259.0,  106.5], ["M9",  259.0,  112.5], ["M9",  259.0,  118.5],
    ["M9",  295.0,  106.5], ["M9",  295.0,  112.5], ["M9",  295.0,  118.5],
    ["M9",  301.0,  106.5], ["M9",  301.0,  112.5], ["M9",  301.0,  118.5],
    ["M9",  307.0,  106.5], ["M9",  307.0,  112.5], ["M9",  307.0,  118.5],
    ["M9",  343.0,  106.5], ["M9",  343.0,  112.5], ["M9",  343.0,  118.5],
    ["M9",  349.0,  106.5], ["M9",  349.0,  112.5], ["M9",  349.0,  118.5],
    ["M9",  385.0,  106.5], ["M9",  385.0,  112.5], ["M9",  385.0,  118.5],
    ["M9",  391.0,  106.5], ["M9",  391.0,  112.5], ["M9",  391.0,  118.5],
    ["M9",  427.0,  106.5], ["M9",  427.0,  112.5], ["M9",  427.0,  118.5],
    ["M9",  433.0,  106.5], ["M9",  433.0,  112.5], ["M9",  433.0,  118.5],
    ["M9",  439.0,  106.5], ["M9",  439.0,  112.5], ["M9",  439.0,  118.5],
    ["M9",  475.0,  106.5], ["M9",  475.0,  112.5], ["M9",  475.0,  118.5],
    ["M9",  481.0,  106.5], ["M9",  481.0,  112.5], ["M9",  481.0,  118.5],
    ["M9",  517.0,  106.5], ["M9",  517.0,  112.5], ["M9",  517.0,  118.5],
    ["M9",  523.0,  106.5], ["M9",  523.0,  112.5], ["M9",  523.0,  118.5],
    ["M9",  559.0,  106.5], ["M9",  559.0,  112.5], ["M9",  559.0,  118.5],
    ["M9",  565.0,  106.5], ["M9",  565.0,  112.5], ["M9",  565.0,  118.5],
    ["M9",  601.0,  106.5], ["M9",  601.0,  112.5], ["M9",  601.0,  118.5],
    ["M9",  607.0,  106.5], ["M9",  607.0,  112.5], ["M9",  607.0,  118.5],
    ["M9",  613.0,  106.5], ["M9",  613.0,  112.5], ["M9",  613.0,  118.5],
    ["M9",  649.0,  106.5], ["M9",  649.0,  112.5], ["M9",  649.0,  118.5],
    ["M9",  655.0,  106.5], ["M9",  655.0,  112.5], ["M9",  655.0,  118.5],
    ["M9",   13.0,  151.5], ["M9",   13.0,  157.5], ["M9",   13.0,  163.5],
    ["M9",   19.0,  151.5], ["M9",   19.0,  157.5], ["M9",   19.0,  163.5],
    ["M9",   55.0,  151.5], ["M9",   55.0,  157.5], ["M9",   55.0,  163.5],
    ["M9",   61.0,  151.5], ["M9",   61.0,  157.5], ["M9",   61.0,  163.5],
    ["M9",   67.0,  151.5], ["M9",   67.0,  157.5], ["M9",   67.0,  163.5],
    ["M9",  103.0,  151.5], ["M9",  103.0,  157.5], ["M9",  103.0,  163.5],
    ["M9",  109.0,  151.5], ["M9",  109.0,  157.5], ["M9",  109.0,  163.5],
    ["M9",  145.0,  151.5], ["M9",  145.0,  157.5], ["M9",  145.0,  163.5],
    ["M9",  151.0,  151.5], ["M9",  151.0,  157.5], ["M9",  151.0,  163.5],
    ["M9",  187.0,  151.5], ["M9",  187.0,  157.5], ["M9",  187.0,  163.5],
    ["M9",  193.0,  151.5], ["M9",  193.0,  157.5], ["M9",  193.0,  163.5],
    ["M9",  229.0,  151.5], ["M9",  229.0,  157.5], ["M9",  229.0,  163.5],
    ["M9",  235.0,  151.5], ["M9",  235.0,  157.5], ["M9",  235.0,  163.5],
    ["M9",  241.0,  151.5], ["M9",  241.0,  157.5], ["M9",  241.0,  163.5],
    ["M9",  277.0,  151.5], ["M9",  277.0,  157.5], ["M9",  277.0,  163.5],
    ["M9",  283.0,  151.5], ["M9",  283.0,  157.5], ["M9",  283.0,  163.5],
    ["M9",  319.0,  151.5], ["M9",  319.0,  157.5], ["M9",  319.0,  163.5],
    ["M9",  325.0,  151.5], ["M9",  325.0,  157.5], ["M9",  325.0,  163.5],
    ["M9",  361.0,  151.5], ["M9",  361.0,  157.5], ["M9",  361.0,  163.5],
    ["M9",  367.0,  151.5], ["M9",  367.0,  157.5], ["M9",  367.0,  163.5],
    ["M9",  373.0,  151.5], ["M9",  373.0,  157.5], ["M9",  373.0,  163.5],
    ["M9",  409.0,  151.5], ["M9",  409.0,  157.5], ["M9",  409.0,  163.5],
    ["M9",  415.0,  151.5], ["M9",  415.0,  157.5], ["M9",  415.0,  163.5],
    ["M9",  451.0,  151.5], ["M9",  451.0,  157.5], ["M9",  451.0,  163.5],
    ["M9",  457.0,  151.5], ["M9",  457.0,  157.5], ["M9",  457.0,  163.5],
    ["M9",  493.0,  151.5], ["M9",  493.0,  157.5], ["M9",  493.0,  163.5],
    ["M9",  499.0,  151.5], ["M9",  499.0,  157.5], ["M9",  499.0,  163.5],
    ["M9",  505.0,  151.5], ["M9",  505.0,  157.5], ["M9",  505.0,  163.5],
    ["M9",  535.0,  151.5], ["M9",  535.0,  157.5], ["M9",  535.0,  163.5],
    ["M9",  541.0,  151.5], ["M9",  541.0,  157.5], ["M9",  541.0,  163.5],
    ["M9",  547.0,  151.5], ["M9",  547.0,  157.5], ["M9",  547.0,  163.5],
    ["M9",  583.0,  151.5], ["M9",  583.0,  157.5], ["M9",  583.0,  163.5],
    ["M9",  589.0,  151.5], ["M9",  589.0,  157.5], ["M9",  589.0,  163.5],
    ["M9",  625.0,  151.5], ["M9",  625.0,  157.5], ["M9",  625.0,  163.5],
    ["M9",  631.0,  151.5], ["M9",  631.0,  157.5], ["M9",  631.0,  163.5],
    ["M9",  667.0,  151.5], ["M9",  667.0,  157.5], ["M9",  667.0,  163.5],
    ["M9",  673.0,  151.5], ["M9",  673.0,  157.5], ["M9",  673.0,  163.5],
    ["M9",  679.0,  151.5], ["M9",  679.0,  157.5], ["M9",  679.0,  163.5],
    ["M9",   37.0,  196.5], ["M9",   37.0,  202.5], ["M9",   37.0,  208.5],
    ["M9",   43.0,  196.5], ["M9",   43.0,  202.5], ["M9",   43.0,  208.5],
    ["M9",   79.0,  196.5], ["M9",   79.0,  202.5], ["M9",   79.0,  208.5],
    ["M9",   85.0,  196.5], ["M9",   85.0,  202.5], ["M9",   85.0,  208.5],
    ["M9",  121.0,  196.5], ["M9",  121.0,  202.5], ["M9",  121.0,  208.5],
    ["M9",  127.0,  196.5], ["M9",  127.0,  202.5], ["M9",  127.0,  208.5],
    ["M9",  133.0,  196.5], ["M9",  133.0,  202.5], ["M9",  133.0,  208.5],
    ["M9",  169.0,  196.5], ["M9",  169.0,  202.5], ["M9",  169.0,  208.5],
    ["M9",  175.0,  196.5], ["M9",  175.0,  202.5], ["M9",  175.0,  208.5],
    ["M9",  211.0,  196.5], ["M9",  211.0,  202.5], ["M9",  211.0,  208.5],
    ["M9",  217.0,  196.5], ["M9",  217.0,  202.5], ["M9",  217.0,  208.5],
    ["M9",  253.0,  196.5], ["M9",  253.0,  202.5], ["M9",  253.0,  208.5],
    ["M9",  259.0,  196.5], ["M9",  259.0,  202.5], ["M9",  259.0,  208.5],
    ["M9",  295.0,  196.5], ["M9",  295.0,  202.5], ["M9",  295.0,  208.5],
    ["M9",  301.0,  196.5], ["M9",  301.0,  202.5], ["M9",  301.0,  208.5],
    ["M9",  307.0,  196.5], ["M9",  307.0,  202.5], ["M9",  307.0,  208.5],
    ["M9",  343.0,  196.5], ["M9",  343.0,  202.5], ["M9",  343.0,  208.5],
    ["M9",  349.0,  196.5], ["M9",  349.0,  202.5], ["M9",  349.0,  208.5],
    ["M9",  385.0,  196.5], ["M9",  385.0,  202.5], ["M9",  385.0,  208.5],
    ["M9",  391.0,  196.5], ["M9",  391.0,  202.5], ["M9",  391.0,  208.5],
    ["M9",  427.0,  196.5], ["M9",  427.0,  202.5], ["M9",  427.0,  208.5],
    ["M9",  433.0,  196.5], ["M9",  433.0,  202.5], ["M9",  433.0,  208.5],
    ["M9",  439.0,  196.5], ["M9",  439.0,  202.5], ["M9",  439.0,  208.5],
    ["M9",  475.0,  196.5], ["M9",  475.0,  202.5], ["M9",  475.0,  208.5],
    ["M9",  481.0,  196.5], ["M9",  481.0,  202.5], ["M9",  481.0,  208.5],
    ["M9",  517.0,  196.5], ["M9",  517.0,  202.5], ["M9",  517.0,  208.5],
    ["M9",  523.0,  196.5], ["M9",  523.0,  202.5], ["M9",  523.0,  208.5],
    ["M9",  559.0,  196.5], ["M9",  559.0,  202.5], ["M9",  559.0,  208.5],
    ["M9",  565.0,  196.5], ["M9",  565.0,  202.5], ["M9",  565.0,  208.5],
    ["M9",  601.0,  196.5], ["M9",  601.0,  202.5], ["M9",  601.0,  208.5],
    ["M9",  607.0,  196.5], ["M9",  607.0,  202.5], ["M9",  607.0,  208.5],
    ["M9",  613.0,  196.5], ["M9",  613.0,  202.5], ["M9",  613.0,  208.5],
    ["M9",  649.0,  196.5], ["M9",  649.0,  202.5], ["M9",  649.0,  208.5],
    ["M9",  655.0,  196.5], ["M9",  655.0,  202.5], ["M9",  655.0,  208.5],
    ["M9",   13.0,  241.5], ["M9",   13.0,  247.5], ["M9",   13.0,  253.5],
    ["M9",   19.0,  241.5], ["M9",   19.0,  247.5], ["M9",   19.0,  253.5],
    ["M9",   55.0,  241.5], ["M9",   55.0,  247.5], ["M9",   55.0,  253.5],
    ["M9",   61.0,  241.5], ["M9",   61.0,  247.5], ["M9",   61.0,  253.5],
    ["M9",   67.0,  241.5], ["M9",   67.0,  247.5], ["M9",   67.0,  253.5],
    ["M9",  103.0,  241.5], ["M9",  103.0,  247.5], ["M9",  103.0,  253.5],
    ["M9",  109.0,  241.5], ["M9",  109.0,  247.5], ["M9",  109.0,  253.5],
    ["M9",  145.0,  241.5], ["M9",  145.0,  247.5], ["M9",  145.0,  253.5],
    ["M9",  151.0,  241.5], ["M9",  151.0,  247.5], ["M9",  151.0,  253.5],
    ["M9",  187.0,  241.5], ["M9",  187.0,  247.5], ["M9",  187.0,  253.5],
    ["M9",  193.0,  241.5], ["M9",  193.0,  247.5], ["M9",  193.0,  253.5],
    ["M9",  229.0,  241.5], ["M9",  229.0,  247.5], ["M9",  229.0,  253.5],
    ["M9",  235.0,  241.5], ["M9",  235.0,  247.5], ["M9",  235.0,  253.5],
    ["M9",  241.0,  241.5], ["M9",  241.0,  247.5], ["M9",  241.0,  253.5],
    ["M9",  277.0,  241.5], ["M9",  277.0,  247.5], ["M9",  277.0,  253.5],
    ["M9",  283.0,  241.5], ["M9",  283.0,  247.5], ["M9",  283.0,  253.5],
    ["M9",  319.0,  241.5], ["M9",  319.0,  247.5], ["M9",  319.0,  253.5],
    ["M9",  325.0,  241.5], ["M9",  325.0,  247.5], ["M9",  325.0,  253.5],
    ["M9",  361.0,  241.5], ["M9",  361.0,  247.5], ["M9",  361.0,  253.5],
    ["M9",  367.0,  241.5], ["M9",  367.0,  247.5], ["M9",  367.0,  253.5],
    ["M9",  373.0,  241.5], ["M9",  373.0,  247.5], ["M9",  373.0,  253.5],
    ["M9",  409.0,  241.5], ["M9",  409.0,  247.5], ["M9",  409.0,  253.5],
    ["M9",  415.0,  241.5], ["M9",  415.0,  247.5], ["M9",  415.0,  253.5],
    ["M9",  451.0,  241.5], ["M9",  451.0,  247.5], ["M9",  451.0,  253.5],
    ["M9",  457.0,  241.5], ["M9",  457.0,  247.5], ["M9",  457.0,  253.5],
    ["M9",  493.0,  241.5], ["M9",  493.0,  247.5], ["M9",  493.0,  253.5],
    ["M9",  499.0,  241.5], ["M9",  499.0,  247.5], ["M9",  499.0,  253.5],
    ["M9",  505.0,  241.5], ["M9",  505.0,  247.5], ["M9",  505.0,  253.5],
    ["M9",  535.0,  241.5], ["M9",  535.0,  247.5], ["M9",  535.0,  253.5],
    ["M9",  541.0,  241.5], ["M9",  541.0,  247.5], ["M9",  541.0,  253.5],
    ["M9",  547.0,  241.5], ["M9",  547.0,  247.5], ["M9",  547.0,  253.5],
    ["M9",  583.0,  241.5], ["M9",  583.0,  247.5], ["M9",  583.0,  253.5],
    ["M9",  589.0,  241.5], ["M9",  589.0,  247.5], ["M9",  589.0,  253.5],
    ["M9",  625.0,  241.5], ["M9",  625.0,  247.5], ["M9",  625.0,  253.5],
    ["M9",  631.0,  241.5], ["M9",  631.0,  247.5], ["M9",  631.0,  253.5],
    ["M9",  667.0,  241.5], ["M9",  667.0,  247.5], ["M9",  667.0,  253.5],
    ["M9",  673.0,  241.5], ["M9",  673.0,  247.5], ["M9",  673.0,  253.5],
    ["M9",  679.0,  241.5], ["M9",  679.0,  247.5], ["M9",  679.0,  253.5]
]
# End of generated sources

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M8 and M9 carry the mesh
[routing]
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# The five state codes leave 3'b101, 3'b110 and 3'b111 unused
[[coverage.exclude]]
module = "iwq_snoop_match"
text   = ["default: begin"]
reason = "state_q is reset to FREE and only ever loaded with one of the five state codes (FREE, LOST, PEND, IN_WINDOW, OWNED), so no entry reaches 3'b101, 3'b110 or 3'b111"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Record macro reads per committed line over the workload's phases without
# a snoop hit, worst port
[[goal]]
figure = "bench_record_reads_per_line"
max    = 1.0
