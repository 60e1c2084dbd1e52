#!/bin/sh
# Equivalence of the placed netlist with the RTL
#
# Usage: sh tools/equiv.sh PLACED.odb WORK_FOLDER RTL_FILES...
# eqcheck refuses paths through links and inputs in its working folder, so
# the job runs in the real folder with every input one folder below.
set -eu

placed=$(realpath "$1")
mkdir -p "$2"
work=$(realpath "$2")
shift 2
root=$(pwd)
pages=${PAGES:-128}
synth_tool=${SYNTH_TOOL:-gatesyn}
layout_tool=${LAYOUT_TOOL:-laypnr}
equiv_tool=${EQUIV_TOOL:-eqcheck}
stages=$(realpath "${SYNTH_STAGES:-build/flow/synth/stages}")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
rm -rf "$work/in"
mkdir -p "$work/in"

echo "== reference from the RTL at PAGES=$pages, without scan_out"
sources=""
for file in "$@"; do
    sources="$sources $(realpath "$file")"
done
"$synth_tool" ref --top ima -G PAGES="$pages" --lib "$cells" --lib "$sram" \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources
grep -v "^wire\|^module\|^file" "$work/in/ref.findings" || true

# An x in the reference may take any value that serves, as the tool asks
golden_x=free
if grep -q "^\(x\|undriven\|full_case\|parallel_case\) " "$work/in/ref.findings"; then
    golden_x=dont_care
fi

echo "== placed netlist, without scan_out"
IMA_DB=$placed IMA_NETLIST=$work/in/net.v "$layout_tool" -exit "$root/tools/equiv_netlist.tcl"
cp "$cells" "$work/in/cells.lib"
cp "$sram" "$work/in/sram.lib"
cp -r "$stages" "$work/in/stages"

echo "== job"
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ima'
verilog_design2_top: 'ima'
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
cat "$work/job.yaml"

echo "== eqcheck"
cd "$work"
status=0
"$equiv_tool" --config job.yaml || status=$?
echo "eqcheck exit $status (0 equivalent, 1 not equivalent, 2 no answer)"
exit $status
