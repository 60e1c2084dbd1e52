#!/usr/bin/env bash
# Four-state reset check of the RTL
set -u -o pipefail

# Read the options
cases=()
while [ $# -gt 0 ] && [ "$1" = "--case" ]; do
    cases+=("$2")
    shift 2
done
if [ $# -lt 2 ]; then
    echo "usage: bash tools/reset_xcheck.sh [--case CASE.sed ...] WORK_FOLDER RTL_FILES..."
    echo "reset xcheck: FAIL, bad arguments"
    exit 2
fi
root=$(pwd)
mkdir -p "$1"
work=$(realpath "$1")
shift
sources=("$@")
sim_tool=${SIM_TOOL:-poppy}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
bench=$root/tests/reset_xcheck_tb.sv

fail() {
    echo "reset xcheck: FAIL, $*"
    exit 1
}

# Check the tool and inputs
command -v "$sim_tool" > /dev/null || fail "no $sim_tool"
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${models[@]}" "$bench" "${sources[@]}"; do
    [ -f "$file" ] || fail "no $file"
done

# Simulate one set of sources
simulate() {
    local name=$1
    shift
    local log=$work/$name.log
    local start=$SECONDS
    rm -f "$log"
    {
        echo "-DFUNCTIONAL"
        printf '%s\n' "${models[@]}"
        for file in "$@"; do
            realpath "$file"
        done
        echo "$bench"
    } > "$work/$name.f"
    echo "== $name: simulation of $# RTL files"
    local status=0
    "$sim_tool" sim -f "$work/$name.f" -nospecify --top reset_xcheck_tb --seed 1 \
        --threads 4 --build-threads 4 > "$log" 2>&1 || status=$?
    grep "^reset xcheck:" "$log" | sed "s/^/   /"
    echo "== $name: exit $status in $((SECONDS - start)) s"
    if [ $status -eq 0 ] && grep -q "^reset xcheck: PASS" "$log"; then
        return 0
    fi
    if grep -q "^reset xcheck: FAIL" "$log"; then
        return 1
    fi
    tail -20 "$log"
    return 2
}

# The RTL must pass
outcome=0
simulate design "${sources[@]}" || outcome=$?
case $outcome in
    0) echo "design: reset check passed" ;;
    1) fail "design: the reset check failed" ;;
    *) fail "design: the simulation did not run to its verdict" ;;
esac

# Every patched copy must fail in the testbench
for patch in "${cases[@]}"; do
    [ -f "$patch" ] || fail "no case $patch"
    name=case_$(basename "$patch" .sed)
    folder=$work/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    patched=()
    changed=0
    for file in "${sources[@]}"; do
        copy=$folder/$(basename "$file")
        sed -f "$patch" "$file" > "$copy" || fail "$name: sed failed on $file"
        if cmp -s "$file" "$copy"; then
            patched+=("$file")
        else
            patched+=("$copy")
            changed=$((changed + 1))
            echo "== $name: patched copy of $file"
            diff "$file" "$copy" | sed "s/^/   /"
        fi
    done
    [ $changed -eq 1 ] || fail "$name: the patch changed $changed files, not one"
    outcome=0
    simulate "$name" "${patched[@]}" || outcome=$?
    case $outcome in
        1) echo "$name: rejected as it must be" ;;
        0) fail "$name: a patched design passed" ;;
        *) fail "$name: the simulation did not run to its verdict" ;;
    esac
done

echo "reset xcheck: PASS, design passed and ${#cases[@]} patched cases failed ($SECONDS s)"
