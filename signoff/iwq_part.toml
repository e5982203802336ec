# ============================================================================
# iwq_part.toml    Sign-off configuration of the partition
# ============================================================================

include = "signoff/iwq_part.limits.toml"
design  = "designs/iwq_part.json"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
