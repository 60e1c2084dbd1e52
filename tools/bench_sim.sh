#!/usr/bin/env bash
# Testbench runs in Poppy
#
# Usage: SIM_TOOL=poppy bash tools/bench_sim.sh OUT_DIR
# Runs every entry of design.json's bench.plusargs, and the extra bench runs
# of signoff/ima.toml, in the four-state simulator, with the kit's SRAM and
# cell models, and fails unless each run ends with BENCH PASS.
set -u
out=${1:-build/bench_sim}
sim=${SIM_TOOL:-poppy}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

if ! command -v "$sim" >/dev/null 2>&1; then
    echo "BENCH SIM FAIL: simulator $sim not found"
    exit 1
fi

# Collect the sources in design.json's order, the bench last
python3 - "$out/files.f" <<'PY' || { echo "BENCH SIM FAIL: design.json unreadable"; exit 1; }
import json, os, sys
design = json.load(open("design.json"))
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
models = [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v",
          f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v"]
with open(sys.argv[1], "w") as f:
    f.write("\n".join(models + design["files"] + design["bench"]["files"]) + "\n")
PY
mapfile -t runs < <(python3 - <<'PY'
import json, tomllib
runs = json.load(open("design.json"))["bench"]["plusargs"]
for bench in tomllib.load(open("signoff/ima.toml", "rb")).get("extra_bench", []):
    if bench["top"] != "ima_tb":
        raise SystemExit("extra bench with another top")
    runs += bench["plusargs"]
print("\n".join(runs))
PY
)
if [ "${#runs[@]}" -eq 0 ]; then
    echo "BENCH SIM FAIL: no runs listed"
    exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
    log=$out/$name.log
    echo "== $run"
    # shellcheck disable=SC2086
    "$sim" sim +define+FUNCTIONAL --timescale 1ns/1ps --threads 4 --build-threads 4 \
        -f "$out/files.f" --top ima_tb --seed 1 $run +period_ns=11.764 >"$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(grep -E '^BENCH' "$log" | tail -1)" = "BENCH PASS" ]; then
        echo "PASS $run"
        passed=$((passed + 1))
    else
        echo "FAIL $run (exit $status)"
        grep -E "^BENCH|ERROR" "$log" | head -5
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
