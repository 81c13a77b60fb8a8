#!/bin/bash
# ============================================================================
# latency_check.sh
# Receive and transmit latency against their limits
# ============================================================================
#
# Usage: scripts/latency_check.sh --bench PROGRAM [--rx-limit N] [--tx-limit N] ENTRY...
# An entry holds its plusargs joined by commas, as for tb/run_bench.sh.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

bench=""
rx_limit=8
tx_limit=10
work=${LATENCY_WORK:-build/checks/latency/runs}
jobs=${CHECK_JOBS:-3}
entries=()
while [ $# -gt 0 ]; do
  case "$1" in
    --bench)    bench=$2; shift 2 ;;
    --rx-limit) rx_limit=$2; shift 2 ;;
    --tx-limit) tx_limit=$2; shift 2 ;;
    *)          entries+=("$1"); shift ;;
  esac
done
if [ -z "$bench" ] || [ ${#entries[@]} -eq 0 ]; then
  echo "usage: $0 --bench PROGRAM [--rx-limit N] [--tx-limit N] ENTRY..."
  exit 2
fi

# Runs
rm -rf "$work"
tb/run_bench.sh "$bench" "$work" "$jobs" 1.0 "${entries[@]}"

# Figures
failed=0
rx_worst=-1
tx_worst=-1
rx_headers=0
for log in "$work"/*.log; do
  name=$(basename "$log" .log)
  rx=$(awk '$1 == "FIGURE" && $2 == "rx_latency_cycles" { print $3 }' "$log")
  tx=$(awk '$1 == "FIGURE" && $2 == "tx_latency_cycles" { print $3 }' "$log")
  headers=$(awk '$1 == "FIGURE" && $2 == "rx_latency_headers" { print $3 }' "$log")
  contended=$(awk '$1 == "FIGURE" && $2 == "rx_latency_contended" { print $3 }' "$log")
  if ! grep -q "^BENCH PASS" "$log" || [ -z "$rx" ] || [ -z "$tx" ] || [ -z "$contended" ] \
     || [ "${headers:-0}" -eq 0 ]; then
    echo "FAIL  $name: no verdict or no figures, see $log"
    failed=$((failed + 1))
    continue
  fi
  printf "%-28s rx %2d cycles over %3d headers (%d held back by the fabric, not timed), tx %2d cycles\n" \
    "$name" "$rx" "$headers" "$contended" "$tx"
  rx_headers=$((rx_headers + headers))
  [ "$rx" -gt "$rx_worst" ] && rx_worst=$rx
  [ "$tx" -gt "$tx_worst" ] && tx_worst=$tx
done

echo "FIGURE rx_latency_cycles $rx_worst"
echo "FIGURE tx_latency_cycles $tx_worst"

# Verdicts
if [ "$rx_worst" -ge 0 ] && [ "$rx_worst" -le "$rx_limit" ]; then
  echo "PASS  receive latency $rx_worst cycles over $rx_headers headers, limit $rx_limit"
else
  echo "FAIL  receive latency $rx_worst cycles, limit $rx_limit"
  failed=$((failed + 1))
fi
if [ "$tx_worst" -ge 0 ] && [ "$tx_worst" -le "$tx_limit" ]; then
  echo "PASS  transmit latency $tx_worst cycles, limit $tx_limit"
else
  echo "FAIL  transmit latency $tx_worst cycles, limit $tx_limit"
  failed=$((failed + 1))
fi

[ $failed -eq 0 ]
