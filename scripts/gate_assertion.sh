#!/bin/bash
# ==============================================================================
# gate_assertion.sh   Workload run of a patched copy under the gate assertion
# ==============================================================================
set -o pipefail

[ $# -eq 2 ] || [ $# -eq 3 ] || { echo "usage: $0 COPY_ROOT LOG [PLUSARGS]" >&2; exit 2; }
root=$1 log=$2 plusargs=${3:-+test=workload +period_ns=10}
work=$(dirname "$log")/verilator
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

sources=$(sed -e 's|//.*||' -e '/^ *$/d' -e "s|^ *|$root/|" "$root/rtl/files.f") \
  || { echo "gate_assertion: no $root/rtl/files.f"; exit 1; }
benches="$root/tb/stream_checker.sv $root/tb/register_checker.sv $root/tb/fold_resolver_tb.sv"
models=$(ls "$root"/tb/models/*.v)
for source in $sources $benches $models $cell_models/primitives.v $cell_models/sky130_fd_sc_hd.v; do
  [ -f "$source" ] || { echo "gate_assertion: missing source $source"; exit 1; }
done

# Build and run
mkdir -p "$work"
# The bench's test sequence compiles to one large function, so it is split
# and built at -O1 to keep the build within a few minutes.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 8 \
  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module fold_resolver_tb --Mdir "$work" -DFUNCTIONAL -DUNIT_DELAY= \
  -v $cell_models/primitives.v -v $cell_models/sky130_fd_sc_hd.v $(printf -- '-v %s ' $models) \
  $sources $benches > "$work.log" 2>&1 \
  || { tail -n 20 "$work.log"; echo "gate_assertion: build failed, log in $work.log"; exit 1; }
"$work/Vfold_resolver_tb" $plusargs > "$log" 2>&1
status=$?
grep -E '^BENCH|FIGURE|clock gate is closed' "$log" | head -n 4
echo "gate_assertion: $plusargs exit $status, log in $log"
