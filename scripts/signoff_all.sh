#!/usr/bin/env bash
# Sign-off of every level from a clean checkout
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-run
signoff_args=${SIGNOFF_ARGS:-}
rm -rf "$out"
mkdir -p "$out"
git rev-parse HEAD > "$out/commit.txt"
git status --porcelain > "$out/changes.txt"
find build/synth build/pnr -type f 2>/dev/null | wc -l > "$out/built_before.txt"
date -u '+%F %T' > "$out/start.txt"

# Run one step into its own log and note its exit status and time
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "signoff-run: $name started $(date -u +%T)"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  printf '%s\t%s\t%s\n' "$name" "$status" "$(( $(date +%s) - start ))" >> "$out/status.tsv"
  echo "signoff-run: $name exit $status after $(( $(date +%s) - start )) s"
  return $status
}

# Build both levels to GDS, ECOs included
step layout_age_channel make age_channel_gds age_channel_check age_channel_targets age_top_abstract
step layout_age_top make age_top_gds age_top_flat age_top_routed_picture

# Run the partition's sign-off while the own checks that need only the layouts run beside it
final_top=SCAN_TOP_DEF=build/pnr/age_top/final.def
final_block=SCAN_TOP_BLOCK=build/pnr/age_channel/final.v
step signoff_age_channel signoff run signoff/age_channel.toml -j 6 $signoff_args --out build/signoff/age_channel &
channel_run=$!
step scan_check make scan-check "$final_top" "$final_block"
step reset_check make reset-check "$final_top" "$final_block"
step top_targets make age_top_targets age_top_taps age_top_channels
wait $channel_run

# The top's sign-off reads the partition's report
step signoff_age_top signoff run signoff/age_top.toml -j 8 $signoff_args --out build/signoff/age_top

# Time both levels flat on the sign-off extractions, with the partition port budgets
step flat_timing make -j4 flat-timing FLAT_TIMING_TOP_FROM=signoff FLAT_TIMING_CHANNEL_FROM=signoff

date -u '+%F %T' > "$out/end.txt"
python3 scripts/signoff_summary.py "$out" | tee "$out/summary.txt"
