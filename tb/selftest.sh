#!/usr/bin/env bash
# usage: tb/selftest.sh BINARY WORK_DIR CASE_DIR [CASE_DIR ...]
set -uo pipefail

binary=$1
work=$2
case_dir=$3
shift 2
passed=0
failed=0

rm -rf "$work/runs"
mkdir -p "$work/runs"

# RUN ONE VARIANT
# expect is pass or fail, and the log must show the pattern too, so a run fails for the intended reason.
variant() {
    local name=$1 expect=$2 pattern=$3 dir=$4 played=$5
    shift 5
    local log="$work/runs/$name.log"
    "$binary" +case="$dir" +loopback_case="$played" "$@" > "$log" 2>&1
    local status=$?
    local verdict=ok
    if [ "$expect" = pass ]; then
        [ $status -eq 0 ] && grep -q '^loopback: PASS$' "$log" && grep -Eq '^[0-9]+ passed, 0 failed$' "$log" \
            && grep -Eq "$pattern" "$log" || verdict=wrong
    else
        [ $status -ne 0 ] && grep -Eq "$pattern" "$log" || verdict=wrong
    fi
    if [ $verdict = ok ]; then
        passed=$((passed + 1))
        echo "selftest $name: $expect as expected"
    else
        failed=$((failed + 1))
        echo "selftest $name: expected $expect, exit status $status, see $log"
    fi
}

# Copy of the case with one file changed by a Python expression on its lines
mutant() {
    local name=$1 file=$2 program=$3
    mkdir -p "$work/runs/$name"
    cp "$case_dir"/*.txt "$work/runs/$name/"
    python3 - "$work/runs/$name/$file" "$program" <<'EOF'
import sys
path, program = sys.argv[1], sys.argv[2]
lines = open(path).read().splitlines()
exec(program)
open(path, "w").write("\n".join(lines) + "\n")
EOF
    [ $? -eq 0 ] || { echo "selftest $name: cannot build the variant"; exit 1; }
}

# VARIANTS
for dir in "$@"; do
    variant "$(basename "$dir")" pass '' "$dir" "$dir"
done
variant early_450ps pass '' "$case_dir" "$case_dir" +loopback_shift_ps=-450
variant late_550ps fail 'first-bit time checks +[0-9]+, errors [1-9]' "$case_dir" "$case_dir" +loopback_shift_ps=550

# Clock stops after the bring-up, which the loopback answers through
mutant clock_stops bus.txt '
i = next(i for i, l in enumerate(lines) if int(l.split()[0]) > 2000)
k = (int(lines[i - 1].split()[0]) + int(lines[i].split()[0])) // 2
lines[i:i] = ["%d CLOCK_STOP 1000" % k, "%d WAITCORE" % (k + 40), "%d SOURCE_CLOCK_STOP 2 500" % (k + 60)]'
variant clock_stops pass 'crossing-clock edges missing 40,' "$work/runs/clock_stops" "$work/runs/clock_stops"

mutant corrupt expected.txt '
i = next(i for i, l in enumerate(lines) if l.split()[1] == "1")
k, flag, word, fired, passed = lines[i].split()
lines[i] = " ".join([k, flag, "%04x" % (int(word, 16) ^ 0x0100), fired, passed])'
variant corrupt fail '^  mismatches +1$' "$work/runs/corrupt" "$case_dir"

mutant setup_key setup.txt 'lines.insert(2, "bus_slot 12")'
variant setup_key fail "setup.txt: cannot parse record starting with 'bus_slot'" "$work/runs/setup_key" "$case_dir"

mutant bus_hex bus.txt '
i = next(i for i, l in enumerate(lines) if not ("%x" % int(l.split()[0])).isdigit())
k, rest = lines[i].split(" ", 1)
lines[i] = "%x %s" % (int(k), rest)'
variant bus_hex fail 'bus.txt: cannot parse|bus.txt: bad record' "$work/runs/bus_hex" "$case_dir"

mutant expected_old expected.txt 'k, flag, word, fired, passed = lines[5].split(); lines[5] = " ".join([k, word, flag])'
variant expected_old fail 'expected.txt: bad record' "$work/runs/expected_old" "$case_dir"

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
