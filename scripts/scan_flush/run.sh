#!/usr/bin/env bash
# ===========================================================================
# run.sh : scan flush of a placed netlist in Icarus
# ===========================================================================
# Usage: run.sh [-c CHAIN_CLOCKS] [-a INPUT_CLOCKS] [-1 HIGH_INPUTS] OUT_DIR NETLIST [MODULE_NETLIST...]
# The first netlist is the top. Netlists after it give the hardened modules
# that it instantiates, which are simulated and traced in place.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
script_dir=$repo/scripts/scan_flush

fail() {
  echo "scan-flush: FAIL: $*"
  exit 1
}

chain_clocks=""
input_clocks=""
high_inputs=""
while getopts "c:a:1:" option; do
  case $option in
    c) chain_clocks=$OPTARG ;;
    a) input_clocks=$OPTARG ;;
    1) high_inputs=$OPTARG ;;
    *) fail "unknown option" ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || fail "usage: run.sh [-c CLOCKS] [-a INPUT_CLOCKS] [-1 HIGH_INPUTS] OUT_DIR NETLIST..."

out_dir=$1
shift
netlists=("$@")
mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no netlist at $netlist"
done

# ------------------------------------------------------------ cell models
"$script_dir/cell_models.sh" "$out_dir/cells.v" || fail "no cell models"
models=("$out_dir/cells.v" "$script_dir/icg_cells.v" "$repo/rtl/models/fakeram_256x128.sv"
        "$repo/rtl/models/fakeram7_128x64.sv")

# ------------------------------------------------------------ chains
# Split without globbing, since an input pattern holds a '*'
read -ra chain_clock_list <<< "$chain_clocks"
read -ra input_clock_list <<< "$input_clocks"
read -ra high_input_list <<< "$high_inputs"
python3 "$script_dir/trace_chains.py" --netlists "${netlists[@]}" --models "${models[@]}" \
  --plusargs "$out_dir/plusargs.txt" --order "$out_dir/order.txt" --harness "$out_dir/harness.svh" \
  --chain-clocks "${chain_clock_list[@]}" --input-clocks "${input_clock_list[@]}" \
  --high "${high_input_list[@]}" || fail "the chains could not be traced"

# ------------------------------------------------------------ compile
start=$(date +%s)
if ! iverilog -g2012 -o "$out_dir/tb_scan.vvp" -s tb_scan -I "$out_dir" \
       "$script_dir/tb_scan.sv" "${netlists[@]}" "${models[@]}" > "$out_dir/compile.log" 2>&1; then
  grep -v "sorry:" "$out_dir/compile.log" | tail -n 20
  fail "Icarus could not compile the netlist, see $out_dir/compile.log"
fi
echo "scan-flush: compilation took $(( $(date +%s) - start )) s"

# ------------------------------------------------------------ run
start=$(date +%s)
status=0
timeout 3600 vvp -n "$out_dir/tb_scan.vvp" $(cat "$out_dir/plusargs.txt") > "$out_dir/run.log" 2>&1 || status=$?
echo "scan-flush: simulation took $(( $(date +%s) - start )) s"

grep -v "\$finish called" "$out_dir/run.log" | tail -n 30
[ "$status" -eq 124 ] && fail "the simulation timed out"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"
grep -q "SCAN-FLUSH FAIL" "$out_dir/run.log" && fail "a chain did not shift the pattern, see $out_dir/run.log"
grep -q "^SCAN-FLUSH PASS$" "$out_dir/run.log" || fail "the simulation ended without a verdict"
echo "scan-flush: PASS"
