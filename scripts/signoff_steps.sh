#!/usr/bin/env bash
# Sign-off steps with resume

set -uo pipefail

# Each step runs through make, with its log, time and peak memory in
# build/signoff_steps. A step that passed on this commit is not run again, so
# the sequence resumes after a stop from the first step that has not passed.
# The working tree must be clean, because the record names the commit.
work=${SIGNOFF_STEPS_DIR:-build/signoff_steps}
mkdir -p "$work"
commit=$(git rev-parse HEAD)
if ! git diff --quiet HEAD -- . ':!build'; then
  if [ "${SIGNOFF_ALLOW_DIRTY:-0}" != 1 ]; then
    echo "signoff steps: the working tree differs from $commit; commit first (SIGNOFF_ALLOW_DIRTY=1 to run anyway)"
    exit 1
  fi
  commit="$commit-dirty"
fi

summary=$work/summary.txt
echo "commit $commit, started $(date -u +%FT%TZ)" >> "$summary"
failed=""
for step in "$@"; do
  marker=$work/$step.done
  if [ -f "$marker" ] && [ "$(cut -d' ' -f1 "$marker")" = "$commit" ]; then
    echo "== $step passed earlier on this commit: $(cut -d' ' -f2- "$marker")"
    continue
  fi

  # Run the step under GNU time for its peak memory
  echo "== $step started $(date -u +%T)"
  start=$(date +%s)
  /usr/bin/time -f "%M" -o "$work/$step.rss" make --no-print-directory "$step" > "$work/$step.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  peak_gb=$(awk '/^[0-9]+$/ {kb = $1} END {printf "%.1f", kb / 1048576}' "$work/$step.rss" 2>/dev/null)
  if [ $status -eq 0 ]; then
    echo "$commit ${seconds} s, peak ${peak_gb} GB" > "$marker"
    result=passed
  else
    rm -f "$marker"
    result=FAILED
    failed="$failed $step"
    tail -n 20 "$work/$step.log"
  fi
  echo "$step $result $seconds s peak $peak_gb GB" >> "$summary"
  echo "== $step $result in $seconds s, peak $peak_gb GB (log $work/$step.log)"
done

echo "signoff steps on $commit:"
for step in "$@"; do
  if [ -f "$work/$step.done" ]; then
    echo "  $step passed, $(cut -d' ' -f2- "$work/$step.done")"
  else
    echo "  $step not passed"
  fi
done
if [ -n "$failed" ]; then
  echo "failed steps:$failed"
  exit 1
fi
