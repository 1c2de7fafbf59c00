#!/bin/bash
# Checker, net shapes and TT extraction of the start, as a round checks its output: check_start.sh DATABASE OUT
here=$(cd "$(dirname "$0")" && pwd)
database=$1 out=$2
mkdir -p "$out"
cat > "$out/start.job.tcl" <<EOT
set job(database) $database
set job(prefix) $out/start
set job(nets) {}
set job(threads) 4
set job(corners) [list TT]
set job(rc,TT) $FLOW_HOME/platforms/asap7/rcx_patterns.rules
EOT
STRATHSPEY_JOB=$out/start.job.tcl openroad -no_splash -no_init -exit "$here/../../../strathspey/tcl/route.tcl" \
    > "$out/start.log" 2>&1
echo "rc=$?"
