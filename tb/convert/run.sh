#!/bin/sh
# Converter unit testbench: ./run.sh [verilator|project] [seed]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
simulator=${1:-verilator}
seed=${2:-1}
build=${BUILD_DIR:-$root/build/convert/sim}
mkdir -p "$build"
sed "s|^|$root/|" "$here/files.f" > "$build/files.f"
echo "$here/convert_tb.sv" >> "$build/files.f"
case $simulator in
  verilator)
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
      --top-module convert_tb -Mdir "$build/obj" -f "$build/files.f" > "$build/verilator.log" 2>&1 \
      || { tail -30 "$build/verilator.log"; exit 1; }
    "$build/obj/Vconvert_tb" +seed=$seed | tee "$build/run.log"
    ;;
  project)
    cd "$build"
    "$root/tools/sim_netlist.sh" "$build/files.f" convert_tb +seed=$seed | tee "$build/run.log"
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 2
    ;;
esac
grep -q "BENCH PASS" "$build/run.log"
