#!/bin/sh
# Gate-level simulation in four states: sim_netlist.sh FILELIST TOP[,TOP..] [+PLUSARG..]
# Timing in the cell models is switched off (-nospecify): the netlist runs
# with zero delays from an unknown start. SIM_NO_ASSERT=1 drops the RTL's
# assertions, which see the unknown start before any reset.
set -e
[ $# -ge 2 ] || { echo "usage: $0 FILELIST TOP[,TOP..] [+PLUSARG..]" >&2; exit 2; }
filelist=$1
tops=""
for top in $(echo "$2" | tr ',' ' '); do
  tops="$tops --top $top"
done
shift 2
options="-nospecify --threads ${SIM_THREADS:-4}"
[ "${SIM_NO_ASSERT:-0}" = 1 ] && options="$options --no-assert"
exec poppy sim $options -f "$filelist" $tops --seed 1 "$@"
