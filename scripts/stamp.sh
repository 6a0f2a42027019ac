#!/usr/bin/env bash
# ============================================================================
# stamp.sh  Content stamp of a stage's inputs
# ============================================================================
#
# stamp.sh STAMP FILE.. [-- WORD..]
#
# Writes the sum of the files' contents and of the words into STAMP, but
# only when it differs from the sum already there, so that make redoes a
# stage when its inputs change in content and not when they are touched.

set -euo pipefail

stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift

sum=$(
  {
    for file in "${files[@]}"; do
      if [ ! -f "$file" ]; then
        echo "stamp.sh: $file is missing" >&2
        exit 1
      fi
      printf '%s ' "$file"
      sha256sum < "$file"
    done
    printf '%s\n' "$@"
  } | sha256sum | cut -d' ' -f1
)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
fi
