#!/bin/bash
# Full-size runs: the committed seed and three others side by side
set -euo pipefail
speed=$1
out=$2
committed=$(cat flow/seed.txt)
seeds="$committed $((committed + 1)) $((committed + 2)) $((committed + 3))"
pids=()
for seed in $seeds; do
  scripts/run_pnr.sh "$speed" "$seed" "$out/seed$seed" > "$out.seed$seed.out" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for seed in $seeds; do
  echo "## seed $seed"
  cat "$out/seed$seed/summary.md" 2>/dev/null || echo "no summary: run failed"
done
exit $status
