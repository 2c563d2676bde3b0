#!/bin/sh
# Content stamp of a stage: files, then "--" and setting values.
# The stamp is rewritten only when the hash changes, so make reruns a stage
# only when the content of its inputs changed.
set -eu
out=$1
shift
hash=$(
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
      echo "stamp.sh: missing input $1" >&2
      exit 1
    fi
    printf '%s ' "$1"
    sha256sum < "$1"
    shift
  done
  [ $# -gt 0 ] && shift
  for value in "$@"; do
    printf '%s\n' "$value"
  done
)
hash=$(printf '%s\n' "$hash" | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$out")"
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$hash" ]; then
  printf '%s\n' "$hash" > "$out"
fi
