#!/bin/bash
# ============================================================================
# views_spef_missing_net.sh
# Hand-off SPEF without one net, for the read-back
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

views=${1:-build/lnk_top/views}
work=${2:-$views/../views_fault}
net=fab_link_up
mkdir -p "$work"

# Every view but the slow SPEF is the delivered one
for file in "$views"/*; do
  [ -f "$file" ] && ln -sf "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$work/"
done
rm -f "$work/lnk_top_slow.spef"

# The SPEF names its nets by number, so the net's number is looked up first
index=$(awk -v net="$net" '$1 == "*PORTS" { exit } $2 == net { print $1; exit }' "$views/lnk_top_slow.spef")
if [ -z "$index" ]; then
  echo "FAIL  views_spef_missing_net: no net $net in $views/lnk_top_slow.spef"
  exit 1
fi
awk -v index_name="$index" '
  $1 == "*D_NET" && $2 == index_name { skip = 1 }
  !skip { print }
  skip && $1 == "*END" { skip = 0 }
' "$views/lnk_top_slow.spef" > "$work/lnk_top_slow.spef"

output=$(env VIEWS_DIR="$work" VIEW_CHECK=func_slow FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
  sta -no_splash -exit scripts/views_readback.tcl 2>&1)
status=$?

if [ $status -ne 0 ] && grep -q "no parasitics: $net " <<< "$output"; then
  echo "PASS  views_spef_missing_net: the read-back fails on $net as expected"
  grep -E "no parasitics: $net |^FAIL" <<< "$output"
  exit 0
fi
echo "FAIL  views_spef_missing_net: exit status $status, wanted a failure naming $net"
echo "$output" | tail -20
exit 1
