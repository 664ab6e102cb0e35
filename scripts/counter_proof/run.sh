#!/usr/bin/env bash
# ===========================================================================
# run.sh : FAILED_FRAMES counter proof in SBY
# ===========================================================================
# Usage: run.sh OUT_DIR [RTL_ROOT]
# RTL_ROOT holds the rtl/ folder to prove (default: the repository).
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
out_dir=$1
rtl_root=$(cd "${2:-$repo}" && pwd)

fail() {
  echo "counter-proof: FAIL: $*"
  exit 1
}

for tool in sby yosys yosys-smtbmc z3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# ------------------------------------------------------------ copy
# The job file names its sources relative to its own folder, so the proof
# runs in a copy laid out as the repository.
rm -rf "$out_dir"
mkdir -p "$out_dir/tree/tb" "$out_dir/tree/scripts/scan_flush"
out_dir=$(cd "$out_dir" && pwd)
cp -r "$rtl_root/rtl" "$out_dir/tree/"
cp -r "$repo/tb/formal" "$out_dir/tree/tb/"
cp "$repo/scripts/scan_flush/icg_cells.v" "$out_dir/tree/scripts/scan_flush/"

# ------------------------------------------------------------ proof
cd "$out_dir/tree/tb/formal"
timeout 900 sby -f failed_frames.sby > "$out_dir/sby.log" 2>&1 || true

result=0
for task in prove cover; do
  status_file=failed_frames_$task/status
  [ -f "$status_file" ] || fail "task $task left no status, see $out_dir/sby.log"
  status=$(awk 'NR == 1 {print $1}' "$status_file")
  case "$status" in
    PASS) echo "counter-proof: $task PASS" ;;
    FAIL) echo "counter-proof: $task FAIL"
          grep "failed assertion\|unreached cover" "$out_dir/sby.log" | sed 's/^.*summary: */  /' | head -n 5
          result=1 ;;
    *)    fail "task $task ended with status '$status', see $out_dir/sby.log" ;;
  esac
done

[ "$result" -eq 0 ] || fail "a property does not hold"
echo "COUNTER-PROOF PASS"
