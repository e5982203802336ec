#!/bin/sh
# ============================================================================
# proof.sh    eqcheck of a placed netlist against the RTL
# ============================================================================
#
# LEVEL, PROOF_DIR, STAGES, THREADS, LIBS and RTL come from flow.mk; the
# placed netlist is already in PROOF_DIR/in/net.v.

set -e
cd "$PROOF_DIR"

# Reference without the scan outputs, which the RTL ties low
lib_flags=""
for lib in $LIBS; do
    lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top "$LEVEL" $lib_flags --remove-port scan_out \
    --findings in/ref.found -o in/ref.v $RTL > ref.log 2>&1

cp -r "$STAGES" in/stages

# Job
liberty=$(echo $LIBS | sed 's/ /, /g')
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$LEVEL'
verilog_design2_top: '$LEVEL'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a pass; 2 (no answer) fails too
eqcheck --config job.yaml
