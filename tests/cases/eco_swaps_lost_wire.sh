#!/usr/bin/env bash
# ============================================================================
# eco_swaps_lost_wire.sh
# The ECO's swap session on a routed database with one wire removed
# ============================================================================

# Usage: tests/cases/eco_swaps_lost_wire.sh DESIGN_CONFIG WORK_HOME
# WORK_HOME is a flow folder whose results hold 5_2_route_drt.odb and
# 5_1_grt.sdc, for example a routed run of ORFS's own asap7 gcd design. The
# case copies them twice and writes one Vt swap for each copy. In the second
# copy the wire of one net on the swapped cell is destroyed first, and
# flow/eco_swaps.tcl must stop there with FLW-0960, while it passes on the
# first copy.
set -euo pipefail
config=$(realpath "$1")
work=$(realpath "$2")
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$(awk '/^export PLATFORM/ {print $NF}' "$config")
design=$(awk '/^export DESIGN_NAME/ {print $NF}' "$config")
source_dir=$work/results/$platform/$design/base
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

cat > "$scratch/prepare.tcl" <<'TCL'
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set swap {}
foreach inst [$block getInsts] {
  if {[regexp {^(INV|NAND2|NOR2)x1_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
    regsub {_R$} [[$inst getMaster] getName] {_L} master
    set swap [list [$inst getName] $master]
    break
  }
}
if {$swap eq ""} {
  error "no cell to swap"
}
set stream [open [file dirname $::env(CASE_DB)]/5_4_eco_swaps.txt w]
puts $stream [join $swap " "]
close $stream
if {$::env(CASE_BREAK)} {
  foreach pin [[$block findInst [lindex $swap 0]] getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "case: wire of [$net getName] destroyed"
      break
    }
  }
  write_db $::env(CASE_DB)
}
TCL

status=0
for case in good lost_wire; do
  results=$scratch/$case/results/$platform/$design/base
  mkdir -p "$results"
  cp "$source_dir/5_2_route_drt.odb" "$source_dir/5_1_grt.sdc" "$results/"
  env CASE_DB="$results/5_2_route_drt.odb" CASE_BREAK=$([ $case = good ] && echo 0 || echo 1) \
    openroad -exit -no_splash "$scratch/prepare.tcl" > "$scratch/$case.prepare.log" 2>&1
  if make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$config" WORK_HOME="$scratch/$case" \
       NUM_CORES=1 run RUN_SCRIPT="$root/flow/eco_swaps.tcl" RUN_LOG_NAME_STEM=eco_swaps \
       > "$scratch/$case.log" 2>&1; then
    result=passed
  else
    result=failed
  fi
  line=$(grep -E 'FLW-096[0-9]' "$scratch/$case.log" | head -1 || true)
  if [ $case = good ] && [ $result = passed ] && [[ $line == *FLW-0963* ]]; then
    echo "PASS  $case: the swap session passed: $line"
  elif [ $case = lost_wire ] && [ $result = failed ] && [[ $line == *FLW-0960* ]]; then
    echo "PASS  $case: the swap session failed as expected: $line"
  else
    echo "FAIL  $case: the swap session $result: ${line:-no FLW line}"
    tail -5 "$scratch/$case.log"
    status=1
  fi
done
exit $status
