#!/bin/bash
# ==============================================================================
# counter_wrap.sh   File list and verdicts of the counter wrap test
# ==============================================================================
set -o pipefail

usage() {
  echo "usage: $0 list FILE_LIST ROOT | pass NAME STATUS LOG | caught NAME STATUS LOG" >&2
  exit 2
}

cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The last BENCH line of a run, empty when the run ended before it
verdict() {
  grep -E '^BENCH (PASS|FAIL)' "$1" | tail -n 1
}

case $1 in
  list)
    [ $# -eq 3 ] || usage
    list=$2 root=$3
    sources=$(sed -e 's|//.*||' -e '/^ *$/d' -e "s|^ *|$root/|" "$root/rtl/files.f") \
      || { echo "counter_wrap: no $root/rtl/files.f"; exit 1; }
    benches="$root/tb/stream_checker.sv $root/tb/register_checker.sv $root/tb/counter_wrap_tb.sv"
    for source in $sources $benches $cell_models/primitives.v $cell_models/sky130_fd_sc_hd.v; do
      [ -f "$source" ] || { echo "counter_wrap: missing source $source"; exit 1; }
    done
    mkdir -p "$(dirname "$list")"
    {
      echo "+define+FUNCTIONAL"
      echo "+define+UNIT_DELAY=#1"
      echo "-v $cell_models/primitives.v"
      echo "-v $cell_models/sky130_fd_sc_hd.v"
      for model in "$root"/tb/models/*.v; do echo "-v $model"; done
      echo "$sources"
      for bench in $benches; do echo "$bench"; done
    } > "$list"
    ;;

  pass)
    [ $# -eq 4 ] || usage
    name=$2 status=$3 log=$4
    grep -E '^ERROR|^after pair 2' "$log" | head -n 12
    if [ "$status" -ne 0 ] || [ "$(verdict "$log")" != "BENCH PASS" ] || grep -q '^ERROR' "$log"; then
      echo "counter_wrap: $name FAIL (exit $status, log in $log)"
      exit 1
    fi
    echo "counter_wrap: $name PASS"
    ;;

  # A faulty copy must end in BENCH FAIL, with every error a counter read
  # across the wrap, and AMBIGUOUS_COUNT and EDGE_COUNT both among them.
  caught)
    [ $# -eq 4 ] || usage
    name=$2 status=$3 log=$4
    errors=$(grep '^ERROR' "$log")
    if [ "$(verdict "$log")" = "BENCH PASS" ]; then
      echo "counter_wrap: $name FAIL (the faulty copy passed, log in $log)"
      exit 1
    fi
    if [ -z "$errors" ] || [ "$(verdict "$log")" = "" ]; then
      tail -n 5 "$log"
      echo "counter_wrap: $name FAIL (no verdict or no error line, exit $status, log in $log)"
      exit 1
    fi
    if grep -v 'across the wrap at 2^32' <<< "$errors" | grep -q .; then
      grep -v 'across the wrap at 2^32' <<< "$errors" | head -n 4
      echo "counter_wrap: $name FAIL (the faulty copy failed for another reason)"
      exit 1
    fi
    for counter in AMBIGUOUS_COUNT EDGE_COUNT; do
      grep -q ": $counter reads" <<< "$errors" \
        || { echo "counter_wrap: $name FAIL ($counter was not caught)"; exit 1; }
    done
    head -n 4 <<< "$errors"
    echo "counter_wrap: $name caught the counters that stop at 0xFFFFFFFF"
    ;;

  *)
    usage ;;
esac
