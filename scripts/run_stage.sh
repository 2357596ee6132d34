#!/usr/bin/env bash
# ============================================================================
# run_stage.sh : run a flow stage when its inputs' content changed
# ============================================================================
# Usage: run_stage.sh STAMP OUTPUT INPUT... -- COMMAND...
# The stamp holds the SHA-256 of every input's content, so a build folder
# that outlives a checkout is judged by content, never by file dates. Each
# input is named relative to the project's root (the folder that make runs
# in), so a checkout laid at another path keeps the same stamps.
set -euo pipefail

stamp=$1
output=$2
shift 2

inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
shift

for input in "${inputs[@]}"; do
  if [[ ! -f $input ]]; then
    echo "run_stage: input $input is missing" >&2
    exit 1
  fi
done

hash=$(for input in "${inputs[@]}"; do
         printf '%s  %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "${input#"$PWD"/}"
       done | sha256sum | cut -d' ' -f1)

if [[ -f $output && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "$(basename "$stamp" .hash): up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
if [[ ! -f $output ]]; then
  echo "run_stage: $output was not written" >&2
  exit 1
fi
echo "$hash" > "$stamp"
