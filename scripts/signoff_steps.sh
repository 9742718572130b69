#!/usr/bin/env bash
# Sign-off steps with resume

set -uo pipefail

# List the step that first reads each file
# A step that passed on the same inputs is not run again, so the sequence
# resumes after a stop from the first step that has not passed. A step's
# inputs are the committed files that it or an earlier step reads. That is
# every file but the documents, except the files below, which are read only
# from the named step on. Records can therefore be committed between the
# steps of a run, and a change to the slice's ECO script runs the ECO and the
# later steps again, not the slice placement. The working tree's inputs must
# match the commit, because the record names it.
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
# Keep each step's log, time and peak memory in the work folder
work=${SIGNOFF_STEPS_DIR:-build/signoff_steps}
mkdir -p "$work"
steps=" $* "

# Read the committed inputs
# Each file's first reading step comes from the table. The last matching line
# decides, "never" drops the file, and a file that no line names, or whose
# step is not in this run, is read from the first step on. The inputs are
# read again at each step, so that a commit made during the run that changes
# only a later step's inputs leaves the earlier steps' keys as they were.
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

# List the files that a step reads
# They are the files whose first reading step is this step or an earlier one.
step_files() {
  local target=$1 seen=" -" s
  for s in $steps; do
    seen="$seen $s"
    [ "$s" = "$target" ] && break
  done
  printf '%s\n' "$files" | awk -F '\t' -v seen="$seen " 'index(seen, " " $1 " ") > 0 {print}'
}

# Hash a step's files
# Scripts, make files, constraints and configurations are hashed without
# their comment lines, so that a change to comments alone runs nothing
# again; every other file by its content. The key is marked "-dirty" when
# the working tree differs from the commit in any of the files.
declare -A code_hash
commented='(\.(tcl|mk|sdc|py|sh|toml)|(^|/)Makefile)$'
file_hash() {
  local blob=$1 path=$2
  if [[ ! $path =~ $commented ]]; then
    echo "$blob"
    return
  fi
  if [ -z "${code_hash[$blob]:-}" ]; then
    code_hash[$blob]=$(git cat-file blob "$blob" | grep -v '^[[:space:]]*#' | sha1sum | cut -c1-40)
  fi
  echo "${code_hash[$blob]}"
}
step_key() {
  local list first meta path hashes=""
  list=$(step_files "$1")
  dirty=""
  if ! printf '%s\n' "$list" | cut -f3 | xargs -d '\n' git diff --quiet HEAD --; then
    dirty="-dirty"
  fi
  while IFS=$'\t' read -r first meta path; do
    hashes+="$first ${meta%% *} $(file_hash "${meta##* }" "$path") $path"$'\n'
  done <<< "$list"
  echo "$(printf '%s' "$hashes" | sha1sum | cut -c1-16)$dirty"
}

read_inputs
key=$(step_key "${@: -1}")
if [[ $key == *-dirty ]] && [ "${SIGNOFF_ALLOW_DIRTY:-0}" != 1 ]; then
  echo "signoff steps: the working tree's inputs differ from $commit; commit first (SIGNOFF_ALLOW_DIRTY=1 to run anyway)"
  exit 1
fi

summary=$work/summary.txt
if [ "${SIGNOFF_STEPS_DRY:-0}" != 1 ]; then
  echo "commit $commit, inputs $key, started $(date -u +%FT%TZ)" >> "$summary"
fi
failed=""
# Skip the steps after a failed build step
# A failed build step (a level's place, tree, route, ECO or views) leaves no
# database for the steps after it. A failed check (sign-off, hand-off, the
# project's scripts) does not stop the others.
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
  if [ "${SIGNOFF_STEPS_DRY:-0}" = 1 ]; then
    echo "== $step would run (inputs $key)"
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
