# ============================================================================
# helvite_iwq.toml    Sign-off configuration of the top level
# ============================================================================

include = "signoff/helvite_iwq.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
