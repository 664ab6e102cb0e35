#!/usr/bin/env bash
# ===========================================================================
# cell_models.sh : functional ASAP7 cell models from Liberty
# ===========================================================================
# Usage: cell_models.sh OUT_FILE
# The clock gate is left out by read_liberty, so icg_cells.v supplies it.
set -euo pipefail

out_file=$1
[ -n "${FLOW_HOME:-}" ] || { echo "cell_models: FAIL: FLOW_HOME is not set"; exit 1; }
command -v yosys > /dev/null || { echo "cell_models: FAIL: yosys not found"; exit 1; }

liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
read_commands=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for flavour in LVT RVT SLVT; do
    file=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2> /dev/null | head -n 1)
    if [ -z "$file" ]; then
      echo "cell_models: FAIL: no $group $flavour Liberty file in $liberty_dir"
      exit 1
    fi
    read_commands+="read_liberty -ignore_miss_func -ignore_miss_dir $file; "
  done
done

if ! TMPDIR=/tmp yosys -q -p "$read_commands write_verilog -noattr $out_file" > "$out_file.log" 2>&1; then
  echo "cell_models: FAIL: Yosys could not write the models, see $out_file.log"
  exit 1
fi
grep -q "^module SDFHx1_ASAP7_75t_L" "$out_file" || { echo "cell_models: FAIL: no scan flop model in $out_file"; exit 1; }
