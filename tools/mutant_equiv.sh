#!/bin/sh
# Equivalence of a mutated RTL with the RTL
#
# Usage: sh tools/mutant_equiv.sh MUTANT.patch WORK_FOLDER RTL_FILES...
# Exit 0 proves that the mutant changes no port, with scan_en held at 0.
# RESET=1 starts both designs from rst_n and apb_rst_n low, so a state
# that no reset reaches cannot tell them apart.
# TOP and PARAMS check one module as instantiated instead of ima, for example
# TOP=ima_ptab PARAMS="PAGES=128". HARNESS names unpatched sources that only
# the check reads, such as a wrapper of two instances. CLOCKS, RESETS,
# CONSTANTS and REMOVE name the module's own ports.
set -eu

patch_file=$(realpath "$1")
mkdir -p "$2"
work=$(realpath "$2")
shift 2
root=$(pwd)
pages=${PAGES:-128}
threads=${THREADS:-4}
top=${TOP:-ima}
params=${PARAMS:-PAGES=$pages}
clocks=${CLOCKS:-clk apb_clk}
resets=${RESETS:-rst_n apb_rst_n}
constants=${CONSTANTS-scan_en=0}
remove=${REMOVE-scan_out}
harness=""
for file in ${HARNESS:-}; do
    harness="$harness $(realpath "$file")"
done
ref_params=""
synth_params=""
for param in $params; do
    ref_params="$ref_params -G $param"
    synth_params="$synth_params -parameter $param"
done
remove_flags=""
for port in $remove; do
    remove_flags="$remove_flags --remove-port $port"
done
budget=${BUDGET_S:-1200}
synth_tool=${SYNTH_TOOL:-gatesyn}
equiv_tool=${EQUIV_TOOL:-eqcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
rm -rf "$work/in" "$work/mutant" "$work/synth"
mkdir -p "$work/in" "$work/mutant" "$work/synth"
start=$(date +%s)

echo "== mutant from $patch_file"
sources=""
mutant_sources=""
for file in "$@"; do
    sources="$sources $(realpath "$file")"
    mkdir -p "$work/mutant/$(dirname "$file")"
    cp "$file" "$work/mutant/$file"
    mutant_sources="$mutant_sources $work/mutant/$file"
done
patch -p1 --no-backup-if-mismatch -d "$work/mutant" < "$patch_file"

echo "== reference of $top from the RTL at $params, without ${remove:-no port}"
# shellcheck disable=SC2086
"$synth_tool" ref --top "$top" $ref_params --lib "$cells" --lib "$sram" \
    $remove_flags --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources $harness
grep -v "^wire\|^module\|^file" "$work/in/ref.findings" || true
golden_x=free
if grep -q "^\(x\|undriven\|full_case\|parallel_case\) " "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# Run the project's synthesis script with the thread count pinned and the
# scan outputs removed before mapping, as the placed check removes them.
echo "== synthesis of the mutant, without ${remove:-no port}"
sed -e "s/^set_thread_count .*/set_thread_count $threads/" \
    -e "s/^read_rtl -top ima -parameter PAGES=\$pages /read_rtl -top $top$synth_params /" \
    -e "s/^synthesize /remove_ports {$remove}\n&/" \
    "$root/tools/synth.tcl" > "$work/synth.tcl"
grep -q "^read_rtl -top $top " "$work/synth.tcl"
grep -q "^remove_ports" "$work/synth.tcl"
# shellcheck disable=SC2086
"$synth_tool" "$work/synth.tcl" "$work/synth" "$pages" "$root/constraints/ima_func.sdc" $mutant_sources $harness \
    > "$work/synth/synth.log" 2>&1 || { tail -20 "$work/synth/synth.log"; exit 5; }
tail -3 "$work/synth/synth.log"
echo "synthesis took $(($(date +%s) - start)) s"
cp "$work/synth/ima.v" "$work/in/net.v"
cp "$cells" "$work/in/cells.lib"
cp "$sram" "$work/in/sram.lib"
cp -r "$work/synth/stages" "$work/in/stages"

echo "== job"
clock_list=$(printf "'%s', " $clocks)
constant_map=$(printf "%s, " $constants | sed "s/=/: /g")
reset_map=$(printf "%s: 0, " $resets)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {${constant_map%, }}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
if [ "${RESET:-0}" = 1 ]; then
    printf "reset: {%s}\nreset_cycles: 4\n" "${reset_map%, }" >> "$work/job.yaml"
fi
cat "$work/job.yaml"

# Stop a run that overshoots its own budget, and count that as no answer
echo "== eqcheck"
cd "$work"
check_start=$(date +%s)
status=0
timeout $((budget + 120)) "$equiv_tool" --config job.yaml || status=$?
echo "eqcheck took $(($(date +%s) - check_start)) s, $(($(date +%s) - start)) s in all"
echo "eqcheck exit $status (0 equivalent, 1 not equivalent, 2 no answer, 124 stopped)"
exit $status
