#!/bin/bash
# ==============================================================================
# scan_shift_sim.sh   Scan shift simulation of a stitched netlist
# ==============================================================================
set -o pipefail

usage() {
  echo "usage: $0 prepare LAYOUT CHAIN_LIST WORK_DIR | judge STATUS LOG" >&2
  exit 2
}

cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
tech_lef=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
kit_dir=${FLOW_KIT:-build/kit}

# ------------------------------------------------------------------------------
# Netlist from a placed or routed layout
# ------------------------------------------------------------------------------

netlist_of() {
  local layout=$1 work=$2
  case $layout in
    *.v)
      cp "$layout" "$work/layout.v" ;;
    *.def)
      [ -n "$PNR" ] || { echo "scan_shift: PNR is not set, so $layout cannot be read" >&2; return 1; }
      cat > "$work/write_netlist.tcl" <<EOF
read_lef $tech_lef
foreach lef [lsort [glob $kit_dir/*.lef]] { read_lef \$lef }
read_def $layout
write_verilog $work/layout.v
EOF
      $PNR -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || { tail -n 5 "$work/write_netlist.log"; echo "scan_shift: no netlist from $layout" >&2; return 1; } ;;
    *)
      echo "scan_shift: $layout is neither a netlist nor a DEF" >&2; return 1 ;;
  esac
  # Fill and tap cells have no logic and slow the simulator down.
  grep -v -E '^ *sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_[0-9]+ [^ ]+ \(\);$' "$work/layout.v" > "$work/netlist.v"
  rm -f "$work/layout.v"
}

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

# Rows are "chain position clock instance" and give the lengths. Summary rows
# ("# chain clock scan_in scan_out length") must agree with them.
chain_plusargs() {
  awk '
    /^# *[0-9]+ / { stated[$2] = $NF; next }
    /^#/ || NF == 0 { next }
    NF != 4 { printf "scan_shift: bad row %d: %s\n", NR, $0 > "/dev/stderr"; bad = 1; next }
    {
      if ($2 != count[$1]) { printf "scan_shift: chain %s position %s out of order\n", $1, $2 > "/dev/stderr"; bad = 1 }
      count[$1]++
      wanted = ($1 < 8) ? "core_clk" : "reg_clk"
      if ($3 != wanted) { printf "scan_shift: chain %s lists a flop on %s\n", $1, $3 > "/dev/stderr"; bad = 1 }
    }
    END {
      for (chain = 0; chain < 9; chain++) {
        if (!(chain in count)) { printf "scan_shift: chain %d is missing\n", chain > "/dev/stderr"; bad = 1; continue }
        if ((chain in stated) && stated[chain] != count[chain]) {
          printf "scan_shift: chain %d has %d rows but states %d\n", chain, count[chain], stated[chain] > "/dev/stderr"; bad = 1
        }
        printf "+chain%d_length=%d\n", chain, count[chain]
      }
      for (chain in count) if (chain + 0 > 8) { printf "scan_shift: unexpected chain %s\n", chain > "/dev/stderr"; bad = 1 }
      exit bad
    }' "$1"
}

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

case $1 in
  prepare)
    [ $# -eq 4 ] || usage
    layout=$2 chains=$3 work=$4
    [ -f "$layout" ] || { echo "scan_shift: no layout $layout"; exit 1; }
    [ -f "$chains" ] || { echo "scan_shift: no chain list $chains"; exit 1; }
    mkdir -p "$work" && rm -f "$work/files.f" "$work/run.log"
    plusargs=$(chain_plusargs "$chains") || exit 1
    if [ "$layout" -ef "$work/netlist.v" ]; then :; else netlist_of "$layout" "$work" || exit 1; fi
    # Flops take a 1 ns clock-to-output, so zero-delay clock buffers cannot race the data.
    {
      echo "+define+FUNCTIONAL"
      echo "+define+UNIT_DELAY=#1"
      echo "-v $cell_models/primitives.v"
      echo "-v $cell_models/sky130_fd_sc_hd.v"
      for model in tb/models/*.v; do echo "-v $model"; done
      echo "$work/netlist.v"
      echo "tests/scan_shift_tb.sv"
      echo "$plusargs"
      echo "+pattern_seed=${SCAN_PATTERN_SEED:-1}"
    } > "$work/files.f"
    echo "scan_shift: $(grep -c . <<< "$plusargs") chains from $chains, netlist from $layout"
    ;;
  judge)
    [ $# -eq 3 ] || usage
    status=$2 log=$3
    grep -E '^scan_shift' "$log"
    passed=$(grep -c -E '^scan_shift chain [0-9]+ length [0-9]+ PASS$' "$log")
    if [ "$status" -ne 0 ] || [ "$passed" -ne 9 ]; then
      grep -E 'ERROR|error:|FATAL' "$log" | head -n 5
      echo "scan_shift: FAIL ($passed of 9 chains passed, simulator exit $status, log in $log)"
      exit 1
    fi
    echo "scan_shift: PASS"
    ;;
  *)
    usage ;;
esac
