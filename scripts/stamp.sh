#!/bin/sh
# Rewrites the stamp only when the content of the named files, or STAMP_TEXT, changed,
# so that make reruns a stage on a change of content and not of dates.
set -eu
stamp=$1
shift
{
  printf '%s\n' "${STAMP_TEXT:-}"
  for file in "$@"; do
    sha256sum "$file"
  done
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
