#!/usr/bin/env bash
# ============================================================================
# run_stage.sh  Runs a flow stage when its inputs' content changed
# ============================================================================
#
# run_stage.sh BUILD STAGE PREVIOUS "OUTPUTS" "FILES" "VARIABLES" -- COMMAND...
#
# The stage key is a hash of the previous stage's key, the content of FILES
# and the values of the named environment VARIABLES. The stage is skipped
# when BUILD/STAGE.key holds the same key and every output exists.

set -euo pipefail

build=$1
stage=$2
previous=$3
outputs=$4
files=$5
variables=$6
shift 6
if [ "${1:-}" != "--" ]; then
  echo "run_stage.sh: expected -- before the command" >&2
  exit 2
fi
shift

mkdir -p "$build/logs"
key_file=$build/$stage.key
log_file=$build/logs/$stage.log

# Stage key
key=$(
  {
    if [ -n "$previous" ]; then
      if [ ! -s "$build/$previous.key" ]; then
        echo "run_stage.sh: stage $previous has not run" >&2
        exit 2
      fi
      echo "previous $(cat "$build/$previous.key")"
    fi
    for file in $files; do
      if [ ! -f "$file" ]; then
        echo "run_stage.sh: input $file is missing" >&2
        exit 2
      fi
      echo "file $file $(sha256sum < "$file" | cut -d' ' -f1)"
    done
    for name in $variables; do
      echo "variable $name=${!name-}"
    done
  } | sha256sum | cut -d' ' -f1
)

# Up to date
missing=0
for output in $outputs; do
  [ -e "$output" ] || missing=1
done
if [ $missing -eq 0 ] && [ -s "$key_file" ] && [ "$(cat "$key_file")" = "$key" ]; then
  echo "$stage: up to date ($key_file)"
  exit 0
fi

# Run
rm -f "$key_file"
echo "$stage: running, log $log_file"
start=$(date +%s)
status=0
nice -n 10 "$@" > "$log_file" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
echo "$elapsed" > "$build/logs/$stage.seconds"

if [ $status -ne 0 ]; then
  tail -n 30 "$log_file"
  echo "$stage: FAILED after ${elapsed} s (exit $status), log $log_file" >&2
  exit 1
fi
for output in $outputs; do
  if [ ! -e "$output" ]; then
    echo "$stage: FAILED, $output was not written" >&2
    exit 1
  fi
done
echo "$key" > "$key_file"
echo "$stage: done in ${elapsed} s"
