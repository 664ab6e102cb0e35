#!/usr/bin/env bash
# ===========================================================================
# run.sh : four-state reset simulation of the tile in Icarus
# ===========================================================================
# Usage: run.sh OUT_DIR [RTL_ROOT]
# RTL_ROOT holds the rtl/ folder to simulate (default: the repository).
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
out_dir=$1
rtl_root=$(cd "${2:-$repo}" && pwd)
mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)

fail() {
  echo "reset-sim: FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# ------------------------------------------------------------ source list
# Design files from designs/tile.json, macro models from signoff/tile.toml
python3 - "$repo" "$rtl_root" > "$out_dir/files.f" <<'EOF' || fail "cannot read the design or sign-off files"
import json
import sys
import tomllib

repo, root = sys.argv[1], sys.argv[2]
design = json.load(open(f"{repo}/designs/tile.json"))
config = tomllib.load(open(f"{repo}/signoff/tile.toml", "rb"))

models = [m for macro in config["macro"] for m in macro.get("model", [])]
if not models:
    sys.exit("no macro model in signoff/tile.toml")
for path in design["files"] + models:
    print(f"{root}/{path}")
EOF

while read -r path; do
  [ -f "$path" ] || fail "missing source $path"
done < "$out_dir/files.f"

# Kit cell model of the clock gate, read in place
cell_models=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v 2> /dev/null | head -n 1)
[ -n "$cell_models" ] || fail "no ASAP7 sequential cell models under $FLOW_HOME"
grep -q "module ICGx1_ASAP7_75t_R" "$cell_models" || fail "ICGx1_ASAP7_75t_R missing from $cell_models"

# ------------------------------------------------------------ compile
# Icarus has no concurrent assertions, so only the immediate ones are kept.
if ! iverilog -g2012 -gsupported-assertions -o "$out_dir/tb_reset.vvp" -s tb_reset \
       -f "$out_dir/files.f" "$cell_models" "$repo/scripts/reset_sim/tb_reset.sv" \
       > "$out_dir/compile.log" 2>&1; then
  grep -v "sorry:" "$out_dir/compile.log" | tail -n 20
  fail "Icarus could not compile the tile, see $out_dir/compile.log"
fi

# ------------------------------------------------------------ run
start=$(date +%s)
status=0
timeout 600 vvp -n "$out_dir/tb_reset.vvp" > "$out_dir/run.log" 2>&1 || status=$?
echo "reset-sim: simulation took $(( $(date +%s) - start )) s"

grep -v "^VCD\|\$finish called" "$out_dir/run.log" | tail -n 30
[ "$status" -eq 124 ] && fail "the simulation timed out"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"
grep -q "RESET-SIM FAIL" "$out_dir/run.log" && fail "an output was unknown or wrong, see $out_dir/run.log"
grep -q "^RESET-SIM PASS$" "$out_dir/run.log" || fail "the simulation ended without a verdict"
echo "reset-sim: PASS"
