#!/bin/bash
# ============================================================================
# run_variants.sh : protocol model variants that must fail
# ============================================================================
set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
out_dir=${1:?build folder}
only=${2:-}
threads=${MODEL_THREADS:-4}
mkdir -p "$out_dir"

# ---------------------------------------------------------------- variants
# name | model | sed expression that removes one rule (the liveness variant runs at three requests,
# and the acknowledgment variant at three BI entries, the least at which two held reads meet)
variants=(
  "no_stage7_bypass|sf_pipeline|/stage7.data\[previous.way\] := previous.entry;/d"
  "no_park_behind_parked|sf_pipeline|s/ | (source = FROM_HOST \& FrameParked())//"
  "commit_ignores_eviction|sf_pipeline|s/  \& (forall i : BIIndex do !(biEntries\[i\].busy \& InFrame(biEntries\[i\].line)) endforall)//"
  "read_passes_release|sf_messages|/    \& !ReleasePending(h, readQueue\[h\].entry\[0\].line)/d"
  "birsp_before_writeback|sf_messages|/    \& responses\[h\]\[0\].behind = 0/d"
  "commit_ignores_count|sf_messages|/  \& split.ahead = 0$/d"
  "count_at_allocation|sf_messages|s/^    split.ahead := 0;$/    split.ahead := resultCount - transferred;/;/^  split.ahead := resultCount - transferred;$/d;s/  if split.ready \& split.ahead > 0 then/  if split.ahead > 0 then/"
  "commit_ignores_bi_entry|sf_messages|/  \& (forall i : BIIndex do !biEntries\[i\].busy endforall)$/d"
  "releases_parked|sf_messages|s/    releaseQueue\[h\].count > 0 \& resultCount < RESULT_DEPTH/    releaseQueue[h].count > 0 \& resultCount < RESULT_DEPTH \& !split.active/;s/HOST_REQUESTS : 4;/HOST_REQUESTS : 3;/"
  "replay_at_offer|sf_messages|s/  parkCount > 0 \& !split.active/  parkCount > 0 \& (!split.active | split.offered)/"
  "walk_misses_poisoned|sf_pipeline|s/^  poisoned := Poisoned(lookup.data);/  poisoned := false;/"
  "result_not_held|sf_messages|s/  if exists i : BIIndex do wait\[i\] endexists then/  if false then/"
  "ack_not_deferred|sf_messages|s/        if biEntries\[i\].result.host = h \& biEntries\[i\].result.line = line then/        if false then/"
  "read_owed_own_host|sf_messages|s/ *\& !OwedBy(h, readQueue\[h\].entry\[0\].line))/)/"
  "ack_behind_older_snoop|sf_messages|s/  BI_ENTRIES    : 2;/  BI_ENTRIES    : 3;/;s/          if biEntries\[i\].older > 0 then/          if false then/"
)

status=0
for variant in "${variants[@]}"; do
  IFS='|' read -r name model expression <<< "$variant"
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    continue
  fi
  sed "$expression" "$source_dir/$model.m" > "$out_dir/$name.m"

  # a variant the edit did not change proves nothing
  if cmp -s "$source_dir/$model.m" "$out_dir/$name.m"; then
    echo "$name: FAIL (edit matched nothing)"
    status=1
    continue
  fi

  rumur --deadlock-detection off --threads "$threads" "$out_dir/$name.m" --output "$out_dir/$name.c" > /dev/null
  gcc -O2 -mcx16 -o "$out_dir/$name" "$out_dir/$name.c" -lpthread
  timeout 300 "$out_dir/$name" > "$out_dir/$name.log" 2>&1
  code=$?
  found=$(grep -m1 -A2 "error trace for the error" "$out_dir/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ -z "$found" ]; then
    found=$(grep -m1 "property .* violated" "$out_dir/$name.log" | sed 's/^[[:space:]]*//')
  fi
  if [ "$code" -ne 0 ] && [ "$code" -ne 124 ] && [ -n "$found" ]; then
    echo "$name: counterexample ($found)"
  else
    echo "$name: FAIL (no counterexample, exit $code)"
    status=1
  fi
done
exit $status
