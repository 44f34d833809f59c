#!/bin/bash
# ==============================================================================
# xcheck.sh   Four-state check of the control outputs
# ==============================================================================
set -o pipefail

usage() {
  echo "usage: $0 list FILE_LIST rtl|NETLIST [DEFINE...] | judge NAME STATUS LOG" >&2
  exit 2
}

cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

case $1 in
  list)
    [ $# -ge 3 ] || usage
    list=$2 design=$3
    shift 3
    mkdir -p "$(dirname "$list")"
    # XCHECK_RTL_ROOT names a patched copy that holds its own rtl/ folder.
    root=${XCHECK_RTL_ROOT:-.}
    if [ "$design" = rtl ]; then
      sources=$(sed -e 's|//.*||' -e '/^ *$/d' -e "s|^ *|$root/|" "$root/rtl/files.f") \
        || { echo "xcheck: no $root/rtl/files.f"; exit 1; }
    else
      [ -f "$design" ] || { echo "xcheck: no netlist $design"; exit 1; }
      sources=$design
    fi
    for source in $sources; do
      [ -f "$source" ] || { echo "xcheck: missing source $source"; exit 1; }
    done
    # Flops take a 1 ns clock-to-output, so zero-delay clock buffers in a
    # netlist cannot race the data.
    {
      echo "+define+FUNCTIONAL"
      echo "+define+UNIT_DELAY=#1"
      for define in "$@"; do echo "+define+$define"; done
      echo "-v $cell_models/primitives.v"
      echo "-v $cell_models/sky130_fd_sc_hd.v"
      for model in tb/models/*.v; do echo "-v $model"; done
      echo "$sources"
      echo "tests/xcheck_tb.sv"
    } > "$list"
    ;;
  judge)
    [ $# -eq 4 ] || usage
    name=$2 status=$3 log=$4
    grep -E '^xcheck:|ERROR' "$log" | head -n 12
    if [ "$status" -ne 0 ] || [ "$(grep -v '^ *$' "$log" | grep -c '^XCHECK PASS$')" -ne 1 ]; then
      echo "xcheck: $name FAIL (simulator exit $status, log in $log)"
      exit 1
    fi
    echo "xcheck: $name PASS"
    ;;
  *)
    usage ;;
esac
