#!/bin/bash
# ============================================================================
# four_state_sim.sh
# Four-state reset simulation of lnk_top in Icarus
# ============================================================================
#
# Usage: scripts/four_state_sim.sh [NETLIST]
# With no netlist the RTL is tried first, then the synthesized netlist.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${1:-}
work=${FOUR_STATE_WORK:-build/checks/four_state}
cycles=${FOUR_STATE_CYCLES:-600}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_models=$(ls "$cells"/asap7sc7p5t_*_RVT_*.v)
bench=tests/four_state/four_state_tb.sv
mkdir -p "$work"

# RTL
image=""
if [ -z "$netlist" ]; then
  source_root=${FOUR_STATE_SOURCE:-}
  rtl_files="${source_root}rtl/lnk_pkg.sv $(ls ${source_root}rtl/*.sv | grep -v lnk_pkg.sv) $(ls ${source_root}rtl/models/*.sv)"
  if iverilog -g2012 -o "$work/rtl.vvp" -s four_state_tb $bench $rtl_files $cell_models \
       > "$work/rtl_build.log" 2>&1; then
    image=$work/rtl.vvp
    echo "source: RTL"
  else
    echo "note: Icarus cannot read the RTL, so the synthesized netlist is simulated"
    grep -E "rtl/.*(sorry|error)" "$work/rtl_build.log" | sed 's/^/  /'
    netlist=${FOUR_STATE_NETLIST:-build/lnk_top/results/asap7/lnk_top/base/1_2_yosys.v}
  fi
fi

# Netlist
if [ -z "$image" ]; then
  if [ ! -f "$netlist" ]; then
    echo "FAIL  no netlist at $netlist"
    exit 1
  fi
  echo "source: $netlist"

  # The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
  # of the netlist are renamed to their RVT twins in a scratch copy.
  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$netlist" > "$work/netlist_rvt.v"
  if ! iverilog -g2012 -o "$work/netlist.vvp" -s four_state_tb $bench "$work/netlist_rvt.v" \
         rtl/models/*.sv $cell_models > "$work/netlist_build.log" 2>&1; then
    tail -20 "$work/netlist_build.log"
    echo "FAIL  netlist build"
    exit 1
  fi
  image=$work/netlist.vvp
fi

# Simulation
vvp -n "$image" +cycles="$cycles" > "$work/sim.log" 2>&1
status=$?
grep -E "^(checking|PASS|FAIL|[0-9]+ passed)" "$work/sim.log"

if [ $status -ne 0 ] || ! grep -q "^[0-9]* passed, 0 failed" "$work/sim.log"; then
  echo "FOUR-STATE FAIL"
  exit 1
fi
echo "FOUR-STATE PASS"
