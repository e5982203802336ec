#!/bin/sh
# ============================================================================
# c0_proof.sh    eqcheck of a C0 netlist against the patched RTL
# ============================================================================
#
# LEVEL, PROOF_DIR, STAGES, THREADS, LIBS, CLOCKS, BLACKBOX and RTL come
# from c0.mk; the C0 netlist, written without its spare cells and scan
# outputs, is in PROOF_DIR/in/net.v.

set -e
cd "$PROOF_DIR"

# The netlist was written without its spare cells and scan outputs
if grep -q 'spare_[^ ]* *(' in/net.v; then
    echo "c0_proof.sh: spare cells are still in the proved copy"
    exit 1
fi

lib_flags=""
for lib in $LIBS; do
    lib_flags="$lib_flags --lib $lib"
done
box_flags=""
for box in $BLACKBOX; do
    box_flags="$box_flags --blackbox $box"
done
gatesyn ref --top "$LEVEL" $lib_flags $box_flags --remove-port scan_out \
    --findings in/ref.found -o in/ref.v $RTL > ref.log 2>&1

cp -r "$STAGES" in/stages

# Two clocks leave glitches and crossings to sign-off
liberty=$(echo $LIBS | sed 's/ /, /g')
clocks=$(echo $CLOCKS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")
control=""
if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
    control="control_rule: off"
fi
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
clock: [$clocks]
constants: {scan_en: 0}
hints: ['in/stages']
$control
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a pass; 2 (no answer) fails too
eqcheck --config job.yaml
