#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : eqcheck of a layout netlist against the RTL
# ============================================================================
# Arguments: WORK CASE GOLDEN THREADS BUDGET_S [difference]
# GOLDEN is rtl, for WORK/ref/ (gatesyn ref) with WORK/synth/stages as hints,
# or netlist, for WORK/CASE/golden.v register by register. The candidate is
# WORK/CASE/net.v. Both sides are without their scan outputs. With
# "difference" the run passes only if eqcheck finds them not equivalent.
set -euo pipefail

work=$(realpath "$1")
case_name=$2
golden=$3
threads=$4
budget=$5
expect=${6:-equal}

libraries=$(realpath "$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
  libraries="$libraries, $(realpath "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")"
done

# Several clocks: control_rule off, so glitches and crossings go unchecked
common="verilog_design1_top: 'l2p_top'
verilog_design2_top: 'l2p_top'
liberty_files: [$libraries]
clock: ['core_clk', 'fill_clk', 'wb_ref_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
report_json: '$case_name/report.json'
threads: $threads
budget_wall_s: $budget"

if [ "$golden" = rtl ]; then
  # An x in the reference (a read past the end of an array) may take any
  # value in the netlist, as gatesyn ref asks for such findings.
  golden_x=free
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/ref/findings.txt"; then
    golden_x=dont_care
  fi
  cat > "$work/$case_name/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['$case_name/net.v', 'ref/ref.v.boxes']
$common
mode: replace
golden_x: $golden_x
coarse_cells: true
hints: ['synth/stages']
JOB
else
  cat > "$work/$case_name/job.yaml" <<JOB
input_paths:
  - ['$case_name/golden.v']
  - ['$case_name/net.v']
$common
mode: strict
JOB
fi

# eqcheck refuses links and inputs in its own folder: run in the real folder
cd "$work"
status=0
eqcheck --config "$case_name/job.yaml" || status=$?

# Only exit 0 is a proof: 2 is no answer, and 3 to 5 are refusals
if [ "$expect" = difference ]; then
  if [ "$status" -eq 1 ]; then
    echo "EQUIVALENCE SELFTEST PASS: the changed netlist is not equivalent"
    exit 0
  fi
  echo "EQUIVALENCE SELFTEST FAIL: eqcheck exited $status on the changed netlist"
  exit 1
fi
if [ "$status" -eq 0 ]; then
  echo "EQUIVALENCE PASS"
else
  echo "EQUIVALENCE FAIL: eqcheck exited $status"
fi
exit "$status"
