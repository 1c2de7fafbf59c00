#!/bin/bash
# Routing session of the held-wire measurements: run.sh DATABASE OUT HELD THREADS BODY
set -e
here=$(cd "$(dirname "$0")" && pwd)
database=$1 out=$2 held=$3 threads=$4 body=$5
rm -rf "$out"
mkdir -p "$out"
cat > "$out/session.tcl" <<EOT
set session(database) $database
set session(out) $out
set session(threads) $threads
set session(min_layer) M2
set session(max_layer) M7
set session(fill) [list FILLER* DECAP*]
set session(corners) [list TT]
set session(openroad) $(command -v openroad)
set session(rc,TT) $FLOW_HOME/platforms/asap7/rcx_patterns.rules
set session(held) $held
${EXTRA:-}
EOT
{ echo 'source $::env(STRATHSPEY_TCL)/eco.tcl'; echo "eco_begin -threads $threads"; cat "$body"; } > "$out/script.tcl"
start=$(date +%s.%N)
STRATHSPEY_ECO=$out STRATHSPEY_TCL=${STRATHSPEY_TCL:-$here/../../../strathspey/tcl} \
    /usr/bin/time -v openroad -no_splash -no_init -exit "$out/script.tcl" > "$out/run.log" 2>&1 && status=0 || status=$?
end=$(date +%s.%N)
echo "rc=$status wall=$(echo "$end - $start" | bc) s" | tee "$out/wall.txt"
