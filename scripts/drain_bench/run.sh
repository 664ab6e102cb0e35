#!/usr/bin/env bash
# ===========================================================================
# run.sh : drain timing bench of the tile in Verilator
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
  echo "drain-bench: FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# ------------------------------------------------------------ bench entry
# Design files from designs/tile.json; macro models, bench files and runs
# from the extra bench in signoff/tile.toml
python3 - "$repo" "$rtl_root" "$out_dir" <<'PYTHON' || fail "cannot read the design or sign-off files"
import json
import sys
import tomllib

repo, root, out_dir = sys.argv[1:4]
design = json.load(open(f"{repo}/designs/tile.json"))
config = tomllib.load(open(f"{repo}/signoff/tile.toml", "rb"))

benches = [b for b in config.get("extra_bench", []) if b["top"] == "ldpc_drain_tb"]
if len(benches) != 1:
    sys.exit("signoff/tile.toml has no single extra bench ldpc_drain_tb")
bench = benches[0]
models = [m for macro in config["macro"] for m in macro.get("model", [])]
if not models or not bench["plusargs"]:
    sys.exit("no macro model or no bench run in signoff/tile.toml")

with open(f"{out_dir}/files.f", "w") as files:
    for path in design["files"] + models:
        print(f"{root}/{path}", file=files)
    print(f"{repo}/scripts/scan_flush/icg_cells.v", file=files)
    for path in bench["files"]:
        print(f"{repo}/{path}", file=files)
with open(f"{out_dir}/runs.txt", "w") as runs:
    for plusargs in bench["plusargs"]:
        print(plusargs, file=runs)
PYTHON

while read -r path; do
  [ -f "$path" ] || fail "missing source $path"
done < "$out_dir/files.f"

# ------------------------------------------------------------ build
rm -rf "$out_dir/obj"
if ! timeout 900 verilator --binary --timing -Wno-fatal -j 4 --top-module ldpc_drain_tb \
       -Mdir "$out_dir/obj" -f "$out_dir/files.f" > "$out_dir/build.log" 2>&1; then
  tail -n 20 "$out_dir/build.log"
  fail "Verilator could not build the bench, see $out_dir/build.log"
fi

# ------------------------------------------------------------ runs
# Each run starts in the repository root, where the vectors are, with the
# decoder clock's period last as in the sign-off's runs
period_ns=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" \
            "$repo/designs/tile.json") || fail "no clock period in designs/tile.json"
cd "$repo"
runs=0
passed=0
while read -r plusargs; do
  runs=$((runs + 1))
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
  status=0
  timeout 300 "$out_dir/obj/Vldpc_drain_tb" $plusargs "+period_ns=$period_ns" \
      > "$out_dir/$name.log" 2>&1 || status=$?
  verdict=$(grep "^BENCH " "$out_dir/$name.log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] &&
     ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$out_dir/$name.log"; then
    passed=$((passed + 1))
    echo "drain-bench: $plusargs: BENCH PASS"
  else
    echo "drain-bench: $plusargs: failed (exit $status), see $out_dir/$name.log"
    grep "BENCH FAIL\|%Error\|Assertion failed" "$out_dir/$name.log" | head -n 5 || true
  fi
done < "$out_dir/runs.txt"

[ "$runs" -gt 0 ] || fail "no run was made"
[ "$passed" -eq "$runs" ] || fail "$passed of $runs runs pass"
echo "drain-bench: PASS, $passed of $runs runs"
