#!/bin/sh
# Writes the RTL of one commit into a folder, so that a run names the exact sources it used.
set -eu
commit=$(git rev-parse --short "${1:-HEAD}")
folder=${2:-build/snapshot}/$commit
if [ ! -d "$folder/rtl" ]; then
  mkdir -p "$folder"
  git archive "$commit" rtl | tar -x -C "$folder"
fi
echo "$folder/rtl"
