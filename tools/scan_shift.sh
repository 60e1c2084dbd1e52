#!/usr/bin/env bash
# Scan shift simulation of the scanned netlist
set -u -o pipefail

# Read the options
cases=()
while [ $# -gt 0 ] && [ "$1" = "--case" ]; do
    cases+=("$2")
    shift 2
done
if [ $# -ne 2 ]; then
    echo "usage: bash tools/scan_shift.sh [--case CASE.tcl ...] RESULTS_FOLDER WORK_FOLDER"
    echo "scan shift: FAIL, bad arguments"
    exit 2
fi
root=$(pwd)
results=$1
mkdir -p "$2"
work=$(realpath "$2")
sim_tool=${SIM_TOOL:-poppy}
layout_tool=${LAYOUT_TOOL:-laypnr}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
bench=$root/tests/scan_shift_tb.sv

fail() {
    echo "scan shift: FAIL, $*"
    exit 1
}

# Check the tools and inputs
for tool in "$sim_tool" "$layout_tool"; do
    command -v "$tool" > /dev/null || fail "no $tool"
done
for file in "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$bench"; do
    [ -f "$file" ] || fail "no $file"
done
table=$results/scan_chains.tsv
[ -f "$table" ] || fail "no chain table $table (make place)"

# Take the newest database
database=""
for stage in 6_final 5_route 3_place; do
    candidate=$results/$stage.odb
    if [ -f "$candidate" ] && { [ -z "$database" ] || [ "$candidate" -nt "$database" ]; }; then
        database=$candidate
    fi
done
[ -n "$database" ] || fail "no 6_final, 5_route or 3_place database in $results (make place)"
database=$(realpath "$database")
echo "== database $database ($(date -r "$database" '+%F %T'))"

# Read the chain lengths, with positions in order from 0
lengths=$(awk -F'\t' '
    NR == 1 { if ($1 != "chain" || $2 != "position") { print "bad header"; exit 1 } next }
    {
        if ($2 != count[$1] + 0) { print "chain " $1 " position " $2 " out of order"; exit 1 }
        count[$1]++
    }
    END {
        for (chain = 0; chain < 8; chain++) {
            if (count[chain] == 0) { print "chain " chain " missing"; exit 1 }
            printf "+length%d=%d ", chain, count[chain]
        }
    }' "$table") || fail "chain table: $lengths"
echo "== chain table $table: ${lengths//+length/}"

# Write a netlist, with an optional edit, and simulate it
simulate() {
    local name=$1
    local edit=$2
    local netlist=$work/$name.v
    local log=$work/$name.log
    local start=$SECONDS
    echo "== $name: netlist"
    rm -f "$netlist" "$log"
    if ! IMA_DB=$database IMA_NETLIST=$netlist IMA_EDIT=$edit \
        "$layout_tool" -exit "$root/tools/scan_netlist.tcl" > "$work/$name.netlist.log" 2>&1; then
        tail -5 "$work/$name.netlist.log"
        return 2
    fi
    grep "^case:" "$work/$name.netlist.log"
    [ -s "$netlist" ] || return 2
    cat > "$work/$name.f" <<EOF
-DFUNCTIONAL
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$netlist
$bench
EOF
    echo "== $name: simulation of $(grep -c '^ sg13g2_\|^ RM_IHP' "$netlist") cells"
    local status=0
    # shellcheck disable=SC2086
    "$sim_tool" sim -f "$work/$name.f" -nospecify --top scan_shift_tb --seed 1 \
        --threads 4 --build-threads 4 $lengths > "$log" 2>&1 || status=$?
    grep "^scan shift:" "$log" | grep -v " cycles at " | sed "s/^/   /"
    echo "== $name: exit $status in $((SECONDS - start)) s"
    if [ $status -eq 0 ] && grep -q "^scan shift: PASS" "$log"; then
        return 0
    fi
    if grep -q "^scan shift: FAIL" "$log"; then
        return 1
    fi
    tail -20 "$log"
    return 2
}

# The design must pass
outcome=0
simulate design "" || outcome=$?
case $outcome in
    0) echo "design: shift passed" ;;
    1) fail "design: the shift check failed" ;;
    *) fail "design: the simulation did not run to its verdict" ;;
esac

# Every broken case must fail in the testbench
for edit in "${cases[@]}"; do
    [ -f "$edit" ] || fail "no case $edit"
    name=case_$(basename "$edit" .tcl)
    outcome=0
    simulate "$name" "$(realpath "$edit")" || outcome=$?
    case $outcome in
        1) echo "$name: rejected as it must be" ;;
        0) fail "$name: a broken chain passed" ;;
        *) fail "$name: the simulation did not run to its verdict" ;;
    esac
done

echo "scan shift: PASS, design passed and ${#cases[@]} broken cases failed ($SECONDS s)"
