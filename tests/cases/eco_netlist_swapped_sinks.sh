#!/usr/bin/env bash
# ============================================================================
# eco_netlist_swapped_sinks.sh
# The patched netlist's simulation against the patched synthesis
# ============================================================================

# Usage: tests/cases/eco_netlist_swapped_sinks.sh OLD_NETLIST NEW_NETLIST PATCH
# OLD_NETLIST is release 1.1's synthesized netlist, NEW_NETLIST the patched
# RTL's synthesis and PATCH the description that flow/eco_cones.py wrote for
# them (in the build: base/1_2_yosys.v, eco1/synth/.../1_2_yosys.v and
# eco1/5_eco1_patch.json). flow/eco_netlist.py must pass on the patch as it
# is, and fail on a copy in which two changed registers take each other's
# cone, naming both registers as differing.
set -euo pipefail
old=$(realpath "$1")
new=$(realpath "$2")
patch=$(realpath "$3")
root=$(cd "$(dirname "$0")/../.." && pwd)
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

python3 - "$patch" "$scratch/swapped.json" > "$scratch/swapped.txt" <<'PYTHON'
import json
import sys

with open(sys.argv[1]) as stream:
    patch = json.load(stream)
sinks = [sink for sink in patch["sinks"] if sink["sink"].endswith("/D")]
first = sinks[0]
second = next(sink for sink in sinks if sink["source"] != first["source"])
first["source"], second["source"] = second["source"], first["source"]
with open(sys.argv[2], "w") as stream:
    json.dump(patch, stream, indent=1)
print(first["sink"].rsplit("/", 1)[0])
print(second["sink"].rsplit("/", 1)[0])
PYTHON

failed=0
if python3 "$root/flow/eco_netlist.py" --old "$old" --new "$new" --patch "$patch" --liberty "$liberty" \
     --output "$scratch/good.v" > "$scratch/good.log" 2>&1; then
  echo "PASS  the patch as it is: $(grep -c '' "$scratch/good.log") lines, $(grep 'differ,' "$scratch/good.log")"
else
  echo "FAIL  the patch as it is was refused"
  tail -5 "$scratch/good.log"
  failed=$((failed + 1))
fi

if python3 "$root/flow/eco_netlist.py" --old "$old" --new "$new" --patch "$scratch/swapped.json" \
     --liberty "$liberty" --output "$scratch/bad.v" > "$scratch/bad.log" 2>&1; then
  echo "FAIL  the patch with swapped cones was accepted"
  failed=$((failed + 1))
else
  named=0
  while read -r register; do
    if grep -qF "differs  $register/D" "$scratch/bad.log"; then
      named=$((named + 1))
    fi
  done < "$scratch/swapped.txt"
  if [ $named -eq 2 ]; then
    echo "PASS  the patch with swapped cones was refused, both registers named"
  else
    echo "FAIL  the patch with swapped cones was refused, $named of 2 registers named"
    tail -5 "$scratch/bad.log"
    failed=$((failed + 1))
  fi
fi
echo "$failed failed"
test $failed -eq 0
