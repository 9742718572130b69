#!/usr/bin/env bash
# Sign-off steps with resume

set -uo pipefail

# Each step runs through make, with its log, time and peak memory in
# build/signoff_steps. A step that passed on the same inputs is not run
# again, so the sequence resumes after a stop from the first step that has
# not passed. A step's inputs are the committed files that it or an earlier
# step reads: every file but the documents, except those in the table below,
# which are read only from the step named on their line on. So a run that
# spans sessions can have its records committed between steps, and a change
# to, say, the slice's ECO script runs the ECO and the steps after it again,
# not the slice's placement. This script is no input. The working tree's
# inputs must match the commit, because the record names it.
first_reader='
^(doc/|runs/|README\.md$|scripts/signoff_steps\.sh$)                            never
^flow/svd_slice/(pre_cts|post_cts|clock_split)\.tcl$                             slice-final-cts
^flow/svd_slice/grt_layers\.tcl$                                                 slice-final-grt
^flow/common/(global_route_(clock|signal)|clock_(route|nets|report|ndr)|guides|grt_repair|eco_repair)\.tcl$ slice-final-grt
^flow/common/detail_route\.tcl$                                                  slice-final-route
^flow/svd_slice/eco(_step_(repair|route|detail))?\.tcl$                          slice-final-eco
^flow/svd_slice/views\.tcl$                                                      slice-final-views
^(flow/limpkin_svd/|constraints/limpkin_svd\.sdc$)                               top-final-place
^design\.json$                                                                   top-final-place
^(signoff/|tb/|tests/|model/|\.ci/|flow/cordic_alone/)                           signoff-slice
^(mk/|scripts/(handoff_|pin_order))                                              handoff
^doc/(interface|specification|integration)\.rst$                                 handoff
^scripts/(check_floorplan|check_common|clock_tree|flat_timing|reset_x|scan_shift|utilization|insertion_delay|picture_|congestion_report|clock_pin_conflicts|cell_count|slice_cells) check-floorplan
'
work=${SIGNOFF_STEPS_DIR:-build/signoff_steps}
mkdir -p "$work"
steps=" $* "

# Read the committed inputs: the commit, each file's first reading step by
# the table (the last line that matches decides, "never" drops the file, and
# a file that no line names, or whose step is not in this run, is read from
# the first step on).
# They are read again at each step, so that a commit made while the run goes
# on, which changes only a later step's inputs, leaves the earlier steps'
# keys as they were and gives the later step its own.
read_inputs() {
  commit=$(git rev-parse HEAD)
  local listing
  listing=$(git ls-tree -r HEAD)
  if [ -z "$listing" ]; then
    echo "signoff steps: no committed files found"
    exit 1
  fi
  files=$(printf '%s\n' "$listing" | FIRST_READER=$first_reader awk -F '\t' -v steps="$steps" '
    BEGIN {
      n = split(ENVIRON["FIRST_READER"], lines, "\n")
      for (i = 1; i <= n; i++) if (split(lines[i], f, " ") == 2) { rx[++k] = f[1]; st[k] = f[2] }
    }
    {
      first = ""
      for (i = 1; i <= k; i++) if ($2 ~ rx[i]) first = st[i]
      if (first == "never") next
      if (first != "" && index(steps, " " first " ") == 0) first = ""
      print (first == "" ? "-" : first) "\t" $0
    }')
}

# The files that step i reads: those whose first reading step is i or
# earlier. Its key is their hash, marked "-dirty" when the working tree
# differs from the commit in any of them.
step_files() {
  local target=$1 seen=" -" s
  for s in $steps; do
    seen="$seen $s"
    [ "$s" = "$target" ] && break
  done
  printf '%s\n' "$files" | awk -F '\t' -v seen="$seen " 'index(seen, " " $1 " ") > 0 {print}'
}
step_key() {
  local list
  list=$(step_files "$1")
  dirty=""
  if ! printf '%s\n' "$list" | cut -f3 | xargs -d '\n' git diff --quiet HEAD --; then
    dirty="-dirty"
  fi
  echo "$(printf '%s\n' "$list" | sha1sum | cut -c1-16)$dirty"
}

read_inputs
key=$(step_key "${@: -1}")
if [[ $key == *-dirty ]] && [ "${SIGNOFF_ALLOW_DIRTY:-0}" != 1 ]; then
  echo "signoff steps: the working tree's inputs differ from $commit; commit first (SIGNOFF_ALLOW_DIRTY=1 to run anyway)"
  exit 1
fi

summary=$work/summary.txt
echo "commit $commit, inputs $key, started $(date -u +%FT%TZ)" >> "$summary"
failed=""
# A failed build step (a level's place, tree, route, ECO or views) leaves no
# database for the steps after it, which are then skipped; the first start
# of slice run 17 ran the top's steps for 10 minutes after the slice's tree
# step had failed. A failed check (sign-off, hand-off, the project's
# scripts) does not stop the others.
broken=""
for step in "$@"; do
  marker=$work/$step.done
  if [ -n "$broken" ]; then
    echo "== $step skipped: $broken failed"
    echo "$step skipped" >> "$summary"
    failed="$failed $step"
    continue
  fi
  read_inputs
  key=$(step_key "$step")
  if [[ $key == *-dirty ]]; then
    echo "== $step: the working tree's inputs differ from $commit; the step runs, and runs again next time"
  fi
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
    case $step in
      slice-final-*|top-final-*|top-eco) broken=$step ;;
    esac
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
