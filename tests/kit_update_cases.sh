#!/usr/bin/env bash
# Updated-kit view check cases
set -u
cd "$(dirname "$0")/.."
cases=build/kit_update_cases
passed=0
failed=0

# Build the good views
rm -rf "$cases"
mkdir -p "$cases"
echo "== building the views into $cases/good"
if ! python3 flow/kit_update.py "$cases/good" > "$cases/good.build.log" 2>&1; then
    tail -n 20 "$cases/good.build.log"
    echo "0 passed, 1 failed"
    exit 1
fi
tail -n 1 "$cases/good.build.log"

# Print the line number of a line OFFSET lines after the line HEADER
line_of() {
    awk -v header="$2" -v offset="$3" '$0 == header {print NR + offset; exit}' "$1"
}

# Multiply the INDEX-th number (from 1) of line LINE by FACTOR, spacing kept
scale_number() {
    python3 - "$@" <<'EOF'
import os, re, sys
path, line_number, index, factor = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), float(sys.argv[4])
if os.path.islink(path) or not os.path.isfile(path):
    sys.exit(f"{path} is no plain file")
lines = open(path).read().split("\n")
tokens = list(re.finditer(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", lines[line_number - 1]))
token = tokens[index - 1]
line = lines[line_number - 1]
lines[line_number - 1] = line[:token.start()] + f"{float(token.group()) * factor:.9g}" + line[token.end():]
print(f"{path}:{line_number}: {line.strip()} -> {lines[line_number - 1].strip()}")
open(path, "w").write("\n".join(lines))
EOF
}

# Change one number of a rules table row: table header, row (from 1), number, factor
scale_rule() {
    local line
    line=$(line_of platform/IHP_rcx_patterns.rules "$1" $(($2 + 1)))
    [ -n "$line" ] && scale_number platform/IHP_rcx_patterns.rules "$line" "$3" "$4"
}

# Change the number on the line PATTERN of LAYER in the technology LEF
scale_lef() {
    local line
    line=$(awk -v layer="$1" -v pattern="$2" '$1 == "LAYER" && $2 == layer {inside = 1}
        inside && $0 ~ pattern {print NR; exit}' platform/lef/sg13g2_tech.lef)
    [ -n "$line" ] && scale_number platform/lef/sg13g2_tech.lef "$line" 1 "$3"
}

delete_line() {
    local file=$1 line=$2
    [ -n "$line" ] && sed -i "${line}d" "$file"
}

replace_link() {
    local link=$1
    cp --remove-destination "$(readlink -f "$link")" "$link" && echo "# changed" >> "$link"
}

# Run one case: name, the outcome expected of the check (pass or fail), mutation
run_case() {
    local name=$1 expected=$2
    shift 2
    local folder=$cases/$name
    cp -a "$cases/good" "$folder"
    if [ $# -gt 0 ] && ! (cd "$folder" && "$@") > "$folder.mutation" 2>&1; then
        echo "FAIL $name: mutation did not apply"
        cat "$folder.mutation"
        failed=$((failed + 1))
        return
    fi
    python3 flow/check_kit_update.py "$folder" > "$folder.log" 2>&1
    judge "$name" "$expected" $? "$folder.log"
}

judge() {
    local name=$1 expected=$2 status=$3 log=$4
    if [ "$expected" = pass ] && [ "$status" -eq 0 ] && grep -q "^PASS" "$log"; then
        echo "PASS $name: check passed, $(grep "^PASS" "$log" | cut -c1-100)"
        passed=$((passed + 1))
    elif [ "$expected" = fail ] && [ "$status" -eq 1 ] && grep -q "^FAIL" "$log"; then
        echo "PASS $name: check failed as it must, $(grep -m1 -E "^  - |^FAIL" "$log" | sed -E 's/^(  - |FAIL: )//' | cut -c1-110)"
        passed=$((passed + 1))
    else
        echo "FAIL $name: expected the check to $expected, exit $status"
        tail -n 12 "$log"
        failed=$((failed + 1))
    fi
}

echo "== cases"
run_case untouched pass
run_case tolerance_inside pass scale_lef Metal1 CPERSQDIST 1.0000005
run_case tolerance_outside fail scale_lef Metal1 CPERSQDIST 1.000002

# Break the extraction rules
run_case rules_ground_110 fail scale_rule "Metal 3 OVER 1" 1 3 "$(python3 -c 'print(1.10 / 1.15)')"
run_case rules_coupling_unscaled fail scale_rule "Metal 2 OVER 0" 1 2 "$(python3 -c 'print(1 / 1.15)')"
run_case rules_overunder_unscaled fail scale_rule "Metal 4 OVER 2 UNDER 6" 5 3 "$(python3 -c 'print(1 / 1.15)')"
run_case rules_topmetal1 fail scale_rule "Metal 6 OVER 5" 1 3 1.15
run_case rules_resistance fail scale_rule "Metal 2 OVER 1" 1 4 1.01
run_case rules_distance fail scale_rule "Metal 4 UNDER 5" 2 1 1.15
run_case rules_resover fail scale_rule "Metal 2 RESOVER 0" 2 2 1.15
run_case rules_dropped_row fail delete_line platform/IHP_rcx_patterns.rules \
    "$(line_of "$cases/good/platform/IHP_rcx_patterns.rules" "Metal 5 UNDER 6" 2)"
run_case rules_unparsed fail sed -i 's/^Metal 3 UNDER$/Metal 3 SIDEWALL/' platform/IHP_rcx_patterns.rules
run_case rules_stale_link fail ln -sfn "$FLOW_HOME/platforms/ihp-sg13g2/IHP_rcx_patterns.rules" platform/rcx_patterns.rules
run_case rules_missing fail rm platform/IHP_rcx_patterns.rules

# Break the corners' rules
run_case corner_max_unscaled fail scale_number rc_corners/max.rules \
    "$(line_of "$cases/good/rc_corners/max.rules" "Metal 6 OVER 5" 2)" 3 "$(python3 -c 'print(1 / 1.12)')"
run_case corner_min_missing fail rm rc_corners/min.rules

# Break the technology LEF
run_case lef_edgecap_unscaled fail scale_lef Metal4 EDGECAPACITANCE "$(python3 -c 'print(1 / 1.15)')"
run_case lef_topmetal1 fail scale_lef TopMetal1 CPERSQDIST 1.15
run_case lef_resistance fail scale_lef Metal1 RPERSQ 1.01
run_case lef_missing fail rm platform/lef/sg13g2_tech.lef

# Break other platform files and the banned list
run_case platform_missing fail rm platform/setRC.tcl
run_case platform_changed fail replace_link platform/pdn.tcl
run_case banned_no_delay fail sed -i '/^sg13g2_dlygate4sd2_1$/d' banned.txt
run_case banned_no_buf1 fail sed -i '/^sg13g2_buf_1$/d' banned.txt
run_case banned_extra fail sed -i '$a sg13g2_buf_2' banned.txt
run_case banned_missing fail rm banned.txt

# Run the check without the installed kit
env -u FLOW_HOME python3 flow/check_kit_update.py "$cases/good" > "$cases/no_flow_home.log" 2>&1
judge no_flow_home fail $? "$cases/no_flow_home.log"

# Feed the generator rules that differ from the sign-off copy
mkdir -p "$cases/other_flow/platforms"
ln -s "$(realpath "$cases/good/platform")" "$cases/other_flow/platforms/ihp-sg13g2"
if FLOW_HOME=$(realpath "$cases/other_flow") python3 flow/kit_update.py "$cases/other_views" \
    > "$cases/other_views.log" 2>&1; then
    echo "FAIL generator_rules_differ: the generator accepted rules unlike the sign-off copy"
    failed=$((failed + 1))
elif grep -q "differs from" "$cases/other_views.log"; then
    echo "PASS generator_rules_differ: $(grep -m1 "differs from" "$cases/other_views.log" | cut -c1-110)"
    passed=$((passed + 1))
else
    echo "FAIL generator_rules_differ: failed for another reason"
    tail -n 5 "$cases/other_views.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
