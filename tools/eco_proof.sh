#!/bin/sh
# ============================================================================
# eco_proof.sh    eqcheck of an ECO netlist against its start
# ============================================================================
#
# LEVEL, PROOF_DIR, THREADS, LIBS and CLOCKS come from b0.mk; the start
# netlist is in PROOF_DIR/in/start.v and the ECO's in PROOF_DIR/in/eco.v.

set -e
cd "$PROOF_DIR"

# The ECO adds buffers and sizes cells, so every register keeps its name
# and is proved one to one, scan paths included, with no input held
liberty=$(echo $LIBS | sed 's/ /, /g')
clocks=$(echo $CLOCKS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")
cat > job.yaml <<JOB
input_paths: ['in/start.v', 'in/eco.v']
verilog_design1_top: '$LEVEL'
verilog_design2_top: '$LEVEL'
liberty_files: [$liberty]
registers: paired
clock: [$clocks]
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a pass; 2 (no answer) fails too
eqcheck --config job.yaml
