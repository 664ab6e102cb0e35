#!/usr/bin/env bash
# ===========================================================================
# run.sh : scan flush of a placed engine netlist in Icarus
# ===========================================================================
# Usage: run.sh OUT_DIR NETLIST
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
script_dir=$repo/scripts/scan_flush
out_dir=$1
netlist=$2
mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)

fail() {
  echo "scan-flush: FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -s "$netlist" ] || fail "no netlist at $netlist"

# ------------------------------------------------------------ cell models
"$script_dir/cell_models.sh" "$out_dir/cells.v" || fail "no cell models"
models=("$out_dir/cells.v" "$script_dir/icg_cells.v" "$repo/rtl/models/fakeram_256x128.sv"
        "$repo/rtl/models/fakeram7_128x64.sv")

# ------------------------------------------------------------ chains
python3 "$script_dir/trace_chains.py" "$netlist" "$out_dir/plusargs.txt" "$out_dir/order.txt" \
  "${models[@]}" || fail "the chains could not be traced"

# ------------------------------------------------------------ compile
if ! iverilog -g2012 -o "$out_dir/tb_scan.vvp" -s tb_scan "$repo/rtl/ldpc_pkg.sv" \
       "$script_dir/tb_scan.sv" "$netlist" "${models[@]}" > "$out_dir/compile.log" 2>&1; then
  grep -v "sorry:" "$out_dir/compile.log" | tail -n 20
  fail "Icarus could not compile the netlist, see $out_dir/compile.log"
fi

# ------------------------------------------------------------ run
start=$(date +%s)
status=0
timeout 900 vvp -n "$out_dir/tb_scan.vvp" $(cat "$out_dir/plusargs.txt") > "$out_dir/run.log" 2>&1 || status=$?
echo "scan-flush: simulation took $(( $(date +%s) - start )) s"

grep -v "\$finish called" "$out_dir/run.log" | tail -n 30
[ "$status" -eq 124 ] && fail "the simulation timed out"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"
grep -q "SCAN-FLUSH FAIL" "$out_dir/run.log" && fail "a chain did not shift the pattern, see $out_dir/run.log"
grep -q "^SCAN-FLUSH PASS$" "$out_dir/run.log" || fail "the simulation ended without a verdict"
echo "scan-flush: PASS"
