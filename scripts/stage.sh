#!/bin/sh
# stage.sh NAME OUTPUT STAMP_DIR INPUTS... -- COMMAND...
# Runs COMMAND unless OUTPUT exists and the inputs' content equals the last run's, so that a
# fresh checkout with new file dates reuses a build folder whose inputs are unchanged.
set -e
name=$1
output=$2
stamp_dir=$3
shift 3
inputs=
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
if [ "$1" != "--" ] || [ $# -lt 2 ]; then
  echo "stage.sh: no command for $name" >&2
  exit 2
fi
shift
# 'make -n' runs a stage line too, since it names $(MAKE), and its commands then only print:
# such a run must not stamp an old output as made from the new inputs
case "${MAKEFLAGS%% *}" in
  -*) ;;
  *n*) echo "stage.sh: dry run, $name neither run nor stamped"; exit 0 ;;
esac
for input in $inputs; do
  test -f "$input" || { echo "stage.sh: missing input $input" >&2; exit 2; }
done
digest=$(cat $inputs | sha256sum | cut -d' ' -f1)
stamp="$stamp_dir/$name.inputs"
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: inputs unchanged since $output was made, stage kept"
  exit 0
fi
rm -f "$stamp"
"$@"
test -f "$output" || { echo "stage.sh: $name made no $output" >&2; exit 1; }
mkdir -p "$stamp_dir"
echo "$digest" > "$stamp"
