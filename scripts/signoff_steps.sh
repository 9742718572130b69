#!/usr/bin/env bash
# Sign-off steps with resume

set -uo pipefail

# Each step runs through make, with its log, time and peak memory in
# build/signoff_steps. A step that passed on the same inputs is not run
# again, so the sequence resumes after a stop from the first step that has
# not passed. The inputs are every committed file but the documentation
# (doc/, runs/ and the README), so that a run which spans sessions can have
# its records committed between its steps without starting again; a change
# to any other file runs every step again. The working tree's inputs must
# match the commit, because the record names it.
work=${SIGNOFF_STEPS_DIR:-build/signoff_steps}
mkdir -p "$work"
commit=$(git rev-parse HEAD)
inputs=(. ':!build' ':!doc' ':!runs' ':!README.md')
listing=$(git ls-tree -r HEAD | awk -F '\t' '$2 !~ /^(doc|runs)\// && $2 != "README.md"')
if [ -z "$listing" ]; then
  echo "signoff steps: no committed inputs found"
  exit 1
fi
key=$(printf '%s\n' "$listing" | sha1sum | cut -c1-16)
if ! git diff --quiet HEAD -- "${inputs[@]}"; then
  if [ "${SIGNOFF_ALLOW_DIRTY:-0}" != 1 ]; then
    echo "signoff steps: the working tree's inputs differ from $commit; commit first (SIGNOFF_ALLOW_DIRTY=1 to run anyway)"
    exit 1
  fi
  key="$key-dirty"
fi

summary=$work/summary.txt
echo "commit $commit, inputs $key, started $(date -u +%FT%TZ)" >> "$summary"
failed=""
for step in "$@"; do
  marker=$work/$step.done
  if [ -f "$marker" ] && [ "$(cut -d' ' -f1 "$marker")" = "$key" ]; then
    echo "== $step passed earlier on the same inputs: $(cut -d' ' -f2- "$marker")"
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
    echo "$key ${seconds} s, peak ${peak_gb} GB, commit $commit" > "$marker"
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

echo "signoff steps on $commit (inputs $key):"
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
