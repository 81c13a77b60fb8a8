#!/bin/bash
# ============================================================================
# icg_scan_enable_held.sh
# The shift-mode read-back's copy of the kit's clock gates: on the kit's own
# Liberty file, OpenSTA leaves the register behind a clock gate whose SE is
# held at 1 without a clock; on the copy, it is clocked. Both must hold.
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/cases/icg_scan_enable_held}
mkdir -p "$work"

run() {
  env LIBERTY=$1 WORK_DIR="$work" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
    sta -no_splash -exit "$root/tests/cases/icg_scan_enable_held.tcl" 2>&1
}

kit=$(run kit)
copy=$(run copy)
failed=0
if grep -q '^UNCLOCKED' <<< "$kit"; then
  echo "PASS  kit Liberty: the register behind the held clock gate has no clock"
else
  echo "FAIL  kit Liberty: expected no clock at the register"; failed=1
fi
if grep -q '^CLOCKED' <<< "$copy" && ! grep -q '^FAIL' <<< "$copy"; then
  echo "PASS  read-back copy: $(grep '^CLOCKED' <<< "$copy")"
else
  echo "FAIL  read-back copy: expected a clock at the register"; failed=1
fi
[ $failed -eq 0 ] || { echo "$kit"; echo "$copy"; }
exit $failed
