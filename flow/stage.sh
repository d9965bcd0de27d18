#!/usr/bin/env bash
# ===========================================================================
# stage.sh : run a flow stage when its inputs' content changed
# ===========================================================================
# flow/stage.sh STAMP OUTPUT -- INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
output=$2
shift 2
[ "$1" = "--" ] || { echo "stage.sh: expected -- before the inputs" >&2; exit 2; }
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ $# -gt 0 ] || { echo "stage.sh: expected -- before the command" >&2; exit 2; }
shift

# Hash of every input's content and of the command line
# Paths in the checkout count from its top, so that a clone in another
# folder finds its stages up to date.
command_line="$*"
command_line=${command_line//"$PWD/"/}
digest=$(
  for input in "${inputs[@]}"; do
    [ -f "$input" ] || { echo "stage.sh: missing input $input" >&2; exit 3; }
    printf '%s ' "$input"
    sha1sum < "$input"
  done
  printf '%s\n' "$command_line"
)
digest=$(printf '%s' "$digest" | sha1sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage.sh: $output is up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
[ -f "$output" ] || { echo "stage.sh: $output was not written" >&2; exit 4; }
echo "$digest" > "$stamp"
echo "stage.sh: $output done in $(( $(date +%s) - start )) s"
