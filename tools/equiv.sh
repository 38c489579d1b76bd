#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
# Usage: tools/equiv.sh WORK NETLIST STAGES SCAN LAGS THREADS RTL_FILE...
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
scan=$4
lags=$5
threads=$6
shift 6
rtl=("$@")
libs=("${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for kind in 64x64 256x16 256x48; do
    libs+=("${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${kind}_c2_bm_bist_slow_1p08V_125C.lib")
done

# Fresh folder, inputs one level below: eqcheck refuses links and inputs beside its job
echo "equiv: preparing $work"
rm -rf "$work"
mkdir -p "$work/in"
[ -f "$netlist" ] || { echo "equiv: no netlist $netlist" >&2; exit 1; }

# Reference from the RTL
# Stitched chains drive scan_out, which the RTL ties low, so both designs lose that port and
# scan_en is held at 0 in the job.
options=()
for lib in "${libs[@]}"; do
    options+=(--lib "$lib")
done
[ "$scan" = 1 ] && options+=(--remove-port scan_out)
echo "equiv: writing the reference, LAGS=$lags"
gatesyn ref --top hoist_sync -G "LAGS=$lags" "${options[@]}" \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${rtl[@]}" 2> "$work/ref.log" \
    || { cat "$work/ref.log" >&2; exit 1; }

# Candidate, without the scan outputs where chains are stitched
if [ "$scan" = 1 ]; then
    python3 scripts/strip_outputs.py "$netlist" "$work/in/netlist.v" --top hoist_sync --port scan_out
else
    cp "$netlist" "$work/in/netlist.v"
fi

# Hints from synthesis
hints="[]"
if [ -n "$stages" ] && [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="['in/stages']"
fi

# Unknowns of the RTL may take any value where the reference holds them
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.findings"; then
    golden_x=dont_care
fi

# Job
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: 'hoist_sync'"
    echo "verilog_design2_top: 'hoist_sync'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'ring_clk']"
    echo "control_rule: off"
    [ "$scan" = 1 ] && echo "constants: {scan_en: 0}"
    echo "hints: $hints"
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

# Run; only exit 0 is a pass
echo "equiv: checking $netlist against the RTL"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/equiv.out" 2>&1 || status=$?
grep -E "Verdict|difference" "$work/equiv.out" | tail -3
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL (exit $status), see $work/equiv.out" >&2
    exit 1
fi
echo "equiv: PASS"
