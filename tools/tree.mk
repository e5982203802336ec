# ============================================================================
# tree.mk    Clock tree options of laypnr's own tree builder
# ============================================================================

# -max_skew bounds the skew that the builder would otherwise spend on
# timing. -latency_as_skew builds the lead that clock_tree_pre.tcl sets on
# the partition's input registers as set_clock_latency.
iwq_part_TREE_ARGS    := -max_skew 30 -latency_as_skew
helvite_iwq_TREE_ARGS := -max_skew 30
