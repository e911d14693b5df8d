#!/usr/bin/env bash
# Single-group decode check of the input stage
# Usage: tests/single_group/single_group.sh [RTL_DIR]

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${1:-$root/rtl}
here=$root/tests/single_group
work=$root/build/single_group
python=${PYTHON:-python3}

fail() {
  echo "single_group: $*"
  echo "SINGLE GROUP FAIL"
  exit 1
}

# Check the tools and inputs
for tool in "$python" iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$rtl_dir/ec_input.sv" "$rtl_dir/ec_bin_table.sv" "$here/single_group_tb.sv" "$here/single_group_vectors.py"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# Write the model's verdict on every word of the checked range
echo "single_group: writing vectors from the model"
timeout 300 "$python" "$here/single_group_vectors.py" --out "$work/vectors.txt" || fail "vector generation failed"

# Compile the input stage with its table
echo "single_group: compiling $rtl_dir/ec_input.sv"
if ! timeout 300 iverilog -g2012 -gsupported-assertions -o "$work/single_group_tb.vvp" -s single_group_tb \
    "$rtl_dir/ec_input.sv" "$rtl_dir/ec_bin_table.sv" "$here/single_group_tb.sv" >"$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  fail "compile failed, see $work/compile.log"
fi

# Run every vector
echo "single_group: running"
timeout 600 vvp -n "$work/single_group_tb.vvp" +vectors="$work/vectors.txt" 2>&1 | tee "$work/run.log"
if ! grep -qx "SINGLE GROUP PASS" "$work/run.log" || grep -q "ERROR" "$work/run.log"; then
  fail "see $work/run.log"
fi
echo "single_group: PASS"
