#!/bin/sh
# Model check of link_reset with SymbiYosys: run.sh [bmc] [cover] [prove] [induction]
# With no task named it runs bmc. RTL_DIR points the check at another copy of the RTL, DEPTH
# overrides the bound of bmc, cover and induction, and each task works in build/formal/link_reset_TASK.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
rtl=${RTL_DIR:-$root/tests/cases/cpu_core/rtl}
build=${BUILD_DIR:-$root/build/formal}

mkdir -p "$build"
sed -e "s|^\.\./rtl/|$rtl/|" -e "s|^\([a-z_]*\.sv\)$|$here/\1|" "$here/link_reset.sby" > "$build/link_reset.sby"
if [ -n "${DEPTH:-}" ]; then
  sed -i "s/depth [0-9]*/depth $DEPTH/" "$build/link_reset.sby"
fi

if [ $# -eq 0 ]; then
  set -- bmc
fi
exec sby -f --prefix "$build/link_reset" "$build/link_reset.sby" "$@"
