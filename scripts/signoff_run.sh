#!/bin/bash
# signoff_run.sh LOG_DIR MAKE...
# The whole sign-off run once the base is routed, as 'make signoff' calls it. One sign-off
# session runs at a time (two side by side ran out of memory), and the rest fills the time
# beside them:
#   beside the base's session:  synthesis of both patched RTLs, then the flag's respin
#   beside the flag's session:  the base's own checks, then the clamp's respin
#   beside the both session:    the flag's own checks (layer XOR, scan shift, four-state run)
#   last:                       the own checks of respin_both
# Every part runs whatever another part gave; each writes LOG_DIR/PART.log, and its last
# line is printed when it ends. The exit status is 1 when any part failed, else 0.
set -u
if [ $# -lt 2 ]; then
  echo "usage: signoff_run.sh LOG_DIR MAKE..." >&2
  exit 2
fi
log_dir=$1
shift
make=("$@" --no-print-directory)
mkdir -p "$log_dir"
failed="$log_dir/failed"
: > "$failed"

# the verdict lines of a part's log (sign-off and own checks), else its last line
verdicts() {
  local lines
  lines=$(grep -a -E '^(SIGNOFF |PASSED: |FAILED: |OPEN: )' "$1" | cut -c1-200 | paste -sd';' -)
  [ -n "$lines" ] || lines=$(tail -1 "$1")
  echo "$lines"
}

# part NAME TARGET... : one make call, logged; a miss is written to the list of failed parts
part() {
  local name=$1
  shift
  echo "start $name $(date -u +%H:%M:%S)"
  if "${make[@]}" "$@" > "$log_dir/$name.log" 2>&1; then
    echo "end   $name $(date -u +%H:%M:%S) passed: $(verdicts "$log_dir/$name.log")"
  else
    echo "end   $name $(date -u +%H:%M:%S) FAILED: $(verdicts "$log_dir/$name.log")"
    echo "$name" >> "$failed"
  fi
}

# respin of the flag beside the base's session; the patched syntheses go first, since the
# respin sessions read them
(
  part respin-synth-flag respin-synth RESPIN=flag
  part respin-synth-both respin-synth RESPIN=both
  part respin-flag respin-flag
) &
flag_build=$!
part signoff-base signoff-session-base
wait $flag_build

# the clamp on the flag's wiring, and the base's own checks, beside the flag's session
part respin-both respin-both &
both_build=$!
part checks-base signoff-checks-base &
base_checks=$!
part signoff-flag signoff-session-respin-flag
wait $both_build

part checks-flag signoff-checks-respin-flag &
flag_checks=$!
part signoff-both signoff-session-respin-both
part checks-both signoff-checks-respin-both
wait $base_checks $flag_checks

if [ -s "$failed" ]; then
  echo "signoff_run.sh: failed parts: $(tr '\n' ' ' < "$failed")"
  exit 1
fi
echo "signoff_run.sh: every part passed"
