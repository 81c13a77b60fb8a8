#!/usr/bin/env bash
# ============================================================================
# wire_compare_changed_net.sh
# Wire comparison on moved, lost and removed wires
# ============================================================================

# Usage: tests/cases/wire_compare_changed_net.sh ROUTED_ODB
# ROUTED_ODB is a routed database with at least one net on a non-default
# rule, for example the block's 6_final.odb. The case writes four copies.
# In the first nothing changes, in the second one signal net's wire is
# replaced by an M2 segment a pitch above its first pin, in the third one
# clock net loses its rule, and in the fourth one signal net is removed.
# scripts/wire_compare.py must pass on the first, and on the fourth with that
# net listed as removed, and fail with its FAIL line naming the fault on the
# second, the third, the fourth unlisted and the first with the net listed.
set -euo pipefail
source_odb=$(realpath "$1")
root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

cat > "$scratch/prepare.py" <<'PYTHON'
import os
import odb

source = os.environ["CASE_SOURCE"]
folder = os.environ["CASE_DIR"]

db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
odb.write_db(db, folder + "/good.odb")

nets = sorted(block.getNets(), key=lambda net: net.getName())
signal = next(net for net in nets if not net.isSpecial() and net.getWire() is not None
              and net.getNonDefaultRule() is None and net.getSigType() == "SIGNAL")
clock = next((net for net in nets if net.getNonDefaultRule() is not None), None)
if clock is None:
    raise SystemExit("case: no net with a non-default rule")

# Moved wire: one M2 segment a pitch above the net's first pin
pitch = db.getTech().findLayer("M2").getPitch()
bbox = next(iter(signal.getITerms())).getBBox()
odb.dbWire.destroy(signal.getWire())
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire.create(signal))
encoder.newPath(db.getTech().findLayer("M2"), "ROUTED")
encoder.addPoint(bbox.xMin(), bbox.yMin() + pitch)
encoder.addPoint(bbox.xMax(), bbox.yMin() + pitch)
encoder.end()
odb.write_db(db, folder + "/moved_wire.odb")
print(f"case: wire of {signal.getName()} moved")

db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
block.findNet(clock.getName()).setNonDefaultRule(None)
odb.write_db(db, folder + "/lost_rule.odb")
print(f"case: rule of {clock.getName()} dropped")

db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
odb.dbNet.destroy(block.findNet(signal.getName()))
odb.write_db(db, folder + "/removed.odb")
with open(folder + "/removed.txt", "w") as stream:
    stream.write(signal.getName() + "\n")
print(f"case: net {signal.getName()} removed")
PYTHON

env CASE_SOURCE="$source_odb" CASE_DIR="$scratch" \
  openroad -python -exit -no_splash "$scratch/prepare.py" > "$scratch/prepare.log" 2>&1 || {
  echo "FAIL  prepare: $(tail -1 "$scratch/prepare.log")"
  exit 1
}

status=0
for case in good moved_wire lost_rule removed_listed removed_unlisted kept_listed; do
  case $case in
    removed_*) after=removed ;;
    kept_*)    after=good ;;
    *)         after=$case ;;
  esac
  listed=()
  if [[ $case == *_listed ]]; then
    listed=(--removed "$scratch/removed.txt")
  fi
  if openroad -python -exit -no_splash "$root/scripts/wire_compare.py" "$source_odb" "$scratch/$after.odb" \
       "${listed[@]}" > "$scratch/$case.log" 2>&1; then
    result=passed
  else
    result=failed
  fi
  line=$(grep -E 'wire_compare: (PASS|FAIL)' "$scratch/$case.log" | head -1 || true)
  if [[ $case == good || $case == removed_listed ]] && [ $result = passed ] && [[ $line == *PASS* ]]; then
    echo "PASS  $case: the comparison passed: $line"
  elif [ $case = moved_wire ] && [ $result = failed ] && [[ $line == *"FAIL 1 nets changed outside"* ]]; then
    echo "PASS  $case: the comparison failed as expected: $line"
  elif [ $case = lost_rule ] && [ $result = failed ] && [[ $line == *"0 nets changed outside the allowed list, 1 rules lost"* ]]; then
    echo "PASS  $case: the comparison failed as expected: $line"
  elif [ $case = removed_unlisted ] && [ $result = failed ] && [[ $line == *"FAIL 1 nets changed outside"* ]]; then
    echo "PASS  $case: the comparison failed as expected: $line"
  elif [ $case = kept_listed ] && [ $result = failed ] && [[ $line == *"1 listed nets not removed"* ]]; then
    echo "PASS  $case: the comparison failed as expected: $line"
  else
    echo "FAIL  $case: the comparison $result: ${line:-no wire_compare line}"
    tail -5 "$scratch/$case.log"
    status=1
  fi
done
exit $status
