#!/bin/sh
# The spare-cell check must pass a level's layout against its insertion layout and fail on each
# damaged copy below. Arguments: layout, insertion layout, plan, level, then the LEF options.
set -u
layout=${1:?layout}
placed=${2:?insertion layout}
plan=${3:?spare plan}
level=${4:?level}
shift 4
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# want, name, text the log must hold, plan, layout, LEF options
expect() {
  want=$1
  name=$2
  text=$3
  case_plan=$4
  case_layout=$5
  shift 5
  python3 scripts/check_spares.py --plan "$case_plan" --def "$case_layout" --placed "$placed" --level "$level" "$@" > "$work/$name.log" 2>&1
  got=$?
  [ "$got" -ne 0 ] && got=1
  if [ "$got" -eq "$want" ] && grep -q -- "$text" "$work/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $got, expected $want with '$text'"
    grep -v ' cluster spare_' "$work/$name.log" | tail -8
  fi
}

# a copy of a layout with components and nets dropped, a component moved, or a pin added to a logic net
edit() {
  python3 - "$@" <<'EOF'
import re
import sys

source, target, mode = sys.argv[1:4]
text = open(source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
changed = []


def rewrite(section, change):
    global text
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (section, section), text, re.S | re.M)
    statements = [statement for statement in match.group(2).split(";") if statement.strip()]
    kept = [edited for edited in (change(statement) for statement in statements) if edited is not None]
    body = "".join(statement + ";" for statement in kept) + "\n"
    text = text[:match.start()] + f"{section} {len(kept)} ;\n" + body + f"END {section}\n" + text[match.end():]


def name_of(statement):
    return statement.split()[1]


if mode == "drop":
    pattern = re.compile(sys.argv[4] + "$")

    def drop_component(statement):
        if pattern.match(name_of(statement)):
            changed.append(name_of(statement))
            return None
        return statement

    def drop_pins(statement):
        if pattern.match(name_of(statement)):
            return None
        return re.sub(r"\( (\S+) \S+ \)", lambda pin: "" if pattern.match(pin.group(1)) else pin.group(0), statement)

    rewrite("COMPONENTS", drop_component)
    rewrite("NETS", drop_pins)
elif mode == "move":
    name, distance = sys.argv[4], round(float(sys.argv[5]) * units)

    def move(statement):
        if name_of(statement) != name:
            return statement
        changed.append(name)
        return re.sub(r"\+ FIXED \( (-?\d+) ", lambda x: f"+ FIXED ( {int(x.group(1)) + distance} ", statement)

    rewrite("COMPONENTS", move)
elif mode == "join":
    pin = f"( {sys.argv[4]} {sys.argv[5]} )"

    def join(statement):
        net = name_of(statement)
        if not changed and not net.startswith("spare_") and "+ USE SIGNAL" in statement and re.search(r"\( (?!PIN )\S+ \S+ \)", statement):
            changed.append(net)
            return re.sub(r"^(\s*- \S+ )", lambda head: head.group(1) + pin + " ", statement, count=1)
        return statement

    rewrite("NETS", join)
elif mode == "reclock":
    # the pin leaves its net for a clock net of its own, as if on another clock's tree
    pin = f"( {sys.argv[4]} {sys.argv[5]} )"

    def unhook(statement):
        if pin in statement:
            changed.append(name_of(statement))
            return statement.replace(pin, "")
        return statement

    rewrite("NETS", unhook)
    if changed:
        rewrite("NETS", lambda statement: statement)
        count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
        text = re.sub(r"^NETS \d+ ;\n", f"NETS {count + 1} ;\n- spare_test_other_clock {pin} + USE CLOCK ;\n", text, count=1, flags=re.M)
if not changed:
    sys.exit(f"{mode}: nothing matched in {source}")
open(target, "w").write(text)
print(f"{mode}: {len(changed)} changed, such as {changed[0]}")
EOF
}

# good layout
expect 0 good "spare check $level: PASS" "$plan" "$layout" "$@"
grep "PASS" "$work/good.log"
farthest=$(sed -n 's/.*: PASS, .* farthest \([0-9.]*\) um .*/\1/p' "$work/good.log")
cluster=$(grep -m1 -o '^ *- spare_x[0-9]\{4\}y[0-9]\{4\}_' "$layout" | sed 's/^ *- //; s/_$//')
if [ -z "$cluster" ] || [ -z "$farthest" ]; then
  echo "FAIL no cluster or no farthest distance in the good run"
  failed=$((failed + 1))
fi

# bad layouts, each from a copy of the good one
case_def() {
  name=$1
  shift
  if edit "$layout" "$work/$name.def" "$@" > "$work/$name.edit" 2>&1; then
    return 0
  fi
  failed=$((failed + 1))
  echo "FAIL $name: the layout could not be made"
  cat "$work/$name.edit"
  return 1
}

case_def cluster drop "${cluster}_.*" &&
  expect 1 cluster "${cluster}_[a-z0-9_]* of the insertion is absent" "$plan" "$work/cluster.def" "$@"

case_def moved move "${cluster}_nand2_1_0" 30 &&
  expect 1 moved "${cluster}_nand2_1_0 is moved by (+30.00, +0.00) um" "$plan" "$work/moved.def" "$@"

case_def joined join "${cluster}_buf_4_0" X &&
  expect 1 joined "${cluster}_buf_4_0/X drives" "$plan" "$work/joined.def" "$@"

case_def reclock reclock "${cluster}_sdfrbpq_1_0" CLK &&
  expect 1 reclock "${cluster}_sdfrbpq_1_0/CLK is on spare_test_other_clock, not a clock net" "$plan" "$work/reclock.def" "$@"

case_def kind drop 'spare_x[0-9]*y[0-9]*_xor2_1_[0-9]*' &&
  expect 1 kind "no sg13g2_xor2_1 in the layout" "$plan" "$work/kind.def" "$@"

# a layout cut short in its nets
sed '/^END NETS/,$d' "$layout" > "$work/short.def"
expect 1 short "has no NETS section" "$plan" "$work/short.def" "$@"

# a bound 1 um below the farthest cell
bound=$(echo "$farthest" | awk '{ printf "%d", $1 - 1 }')
sed "s/^set spare_bound .*/set spare_bound $bound/" "$plan" > "$work/plan.tcl"
if grep -q "^set spare_bound $bound\$" "$work/plan.tcl"; then
  expect 1 bound "over $bound um" "$work/plan.tcl" "$layout" "$@"
else
  failed=$((failed + 1))
  echo "FAIL bound: no spare_bound line to lower in $plan"
fi

echo "spare check test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
