#!/bin/sh
# Usage: equivalence.sh COMMIT MODULE FILE [FILE ...]
# Proves that MODULE as committed at COMMIT and as in the working tree give the same value at
# every output in every cycle from the declared initial state, for any input sequence. FILE
# lists the module's own source first, then the sources of the modules it instantiates.
set -eu

[ $# -ge 3 ] || { echo "usage: equivalence.sh COMMIT MODULE FILE [FILE ...]"; exit 2; }
commit=$1 module=$2 source=$3
shift 3
cd "$(dirname "$0")/.."
command -v yosys > /dev/null || { echo "equivalence: yosys not found"; exit 1; }

work=${TMPDIR:-/tmp}/equivalence.$$
mkdir -p "$work"
trap 'rm -rf "$work"' EXIT

# OLD AND NEW COPIES
git show "$commit:$source" | sed "s/^module $module\b/module old_$module/" > "$work/old.v"
sed "s/^module $module\b/module new_$module/" "$source" > "$work/new.v"
grep -q "^module old_$module\b" "$work/old.v" || { echo "equivalence: no module $module at $commit"; exit 1; }
grep -q "^module new_$module\b" "$work/new.v" || { echo "equivalence: no module $module in $source"; exit 1; }

# MITER
# Registers kept in both copies are compared as well, which makes the induction step close.
# Every register of these modules starts at 0.
status=0
yosys -q -l "$work/yosys.log" -p "
    read_verilog -sv $* $work/old.v $work/new.v
    hierarchy -check
    proc
    flatten old_$module new_$module
    opt_clean
    expose -dff -shared old_$module new_$module
    miter -equiv -flatten -make_assert old_$module new_$module miter
    hierarchy -top miter
    opt_clean
    sat -verify -tempinduct -prove-asserts -set-init-zero -maxsteps 40 miter
" > /dev/null 2>&1 || status=$?

if [ $status -eq 0 ] && grep -q "Induction step proven" "$work/yosys.log"; then
    echo "equivalence: $module at $commit and in $source are equivalent"
    exit 0
fi
grep -E "failed|Reached maximum|ERROR" "$work/yosys.log" | head -5
echo "equivalence: $module at $commit and in $source are not shown equivalent"
exit 1
