#!/bin/sh
# summary of the white-box runs: "runs DIR LABEL..." passes when every run
# passed; "mutant NAME DIR LABEL..." when at least one run caught the mutant
# by a check's own failure and none broke
set -u
mode=$1
shift
if [ "$mode" = mutant ]; then
  name=$1
  shift
fi
dir=$1
shift
total=0
passed=0
caught=""
broken=""
for label in "$@"; do
  total=$((total + 1))
  verdict=$(cat "$dir/$label.verdict" 2>/dev/null || echo broken)
  case $verdict in
    pass) passed=$((passed + 1)) ;;
    caught) caught="$caught $label" ;;
    broken) broken="$broken $label" ;;
  esac
done
if [ "$mode" = runs ]; then
  echo "whitebox: $passed of $total runs pass"
  [ "$passed" -eq "$total" ]
else
  if [ -n "$caught" ] && [ -z "$broken" ]; then
    echo "mutant $name: caught by$caught"
  else
    echo "mutant $name: NOT caught (caught by:${caught:- none}; broken:${broken:- none})"
    exit 1
  fi
fi
