#!/usr/bin/env bash
# Four-state reset check of the top level
# Usage: scripts/reset_xcheck.sh [RTL_DIR | --netlist FILE] [--work DIR]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
work=$root/build/reset_xcheck
bench=$root/tests/xcheck/reset_x_tb.sv
rtl_dir=""
netlist=""

fail() {
  echo "reset_xcheck: $*"
  echo "RESET XCHECK FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) [ $# -ge 2 ] || fail "--netlist needs a file"; netlist=$2; shift 2 ;;
    --work) [ $# -ge 2 ] || fail "--work needs a folder"; work=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) [ -z "$rtl_dir" ] || fail "more than one RTL directory given"; rtl_dir=$1; shift ;;
  esac
done
[ -z "$netlist" ] || [ -z "$rtl_dir" ] || fail "give either an RTL directory or --netlist"
rtl_dir=${rtl_dir:-$root/rtl}
started=$(date +%s)

# Check the tools and inputs
tools=(iverilog vvp timeout)
[ -z "$netlist" ] || tools+=(python3)
for tool in "${tools[@]}"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$bench" ] || fail "missing $bench"

shopt -s nullglob
cell_files=("$cell_dir"/asap7sc7p5t_*.v)
if [ -z "$netlist" ]; then
  [ -d "$rtl_dir" ] || fail "missing RTL directory $rtl_dir"
  rtl_files=("$rtl_dir"/*.sv)
  macro_files=("$rtl_dir"/macros/*.sv)
else
  macro_files=("$root"/rtl/macros/*.sv)
fi
shopt -u nullglob
[ -n "$netlist" ] || [ ${#rtl_files[@]} -gt 0 ] || fail "no RTL in $rtl_dir"
[ ${#macro_files[@]} -eq 2 ] || fail "expected two memory models, found ${#macro_files[@]}"
[ ${#cell_files[@]} -gt 0 ] || fail "no kit cell models in $cell_dir"

mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
rm -f "$work"/reset_x_tb.vvp "$work"/compile.log "$work"/run_iso*.log "$work"/netlist.v "$work"/physical_cells.v \
  "$work"/reset_x_start.svh "$work"/prepare.log

if [ -z "$netlist" ]; then
  echo "reset_xcheck: RTL from $rtl_dir (${#rtl_files[@]} files), cells from $cell_dir"
  design=("${rtl_files[@]}")
  defines=()
  compile_limit=600
  run_limit=600
else
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  [ -f "$cell_dir/empty.v" ] || fail "missing $cell_dir/empty.v"
  echo "reset_xcheck: netlist $netlist, cells from $cell_dir"

  # Refuse models that would start a flop or a memory word known. The kit's
  # flops are UDPs, which start unknown unless the table has an initial
  # statement, and the memory models hold four-state arrays.
  for model in "${cell_files[@]}" "$cell_dir/empty.v" "${macro_files[@]}"; do
    found=$(grep -nE '^\s*initial\b|\b(bit|byte|shortint|int|longint|integer)\b|^\s*(reg|logic)\b[^;]*=' "$model")
    [ -z "$found" ] || fail "$model may start state known: $(echo "$found" | head -3)"
  done
  echo "reset_xcheck: no initial statement, initializer or two-state type in the cell and memory models"

  # Map the LVT and SLVT cells to the RVT models, the only ones in the kit
  sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" >"$work/netlist.v" || fail "cannot read $netlist"

  # List the flip-flops and memories for the start check, and give the
  # physical-only cells that empty.v lacks an empty module
  echo "reset_xcheck: listing flip-flops and memories"
  python3 - "$work" "$cell_dir/empty.v" "${cell_files[@]}" >"$work/prepare.log" 2>&1 <<'EOF'
import re
import sys

work, empty, model_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

# Output pins of the cell models and the memories
outputs = {"fakeram7_256x256": {"rd_out"}, "fakeregfile_128x64": {"rdata_out"}}
for path in model_paths + [empty]:
    module = None
    for line in open(path):
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
            outputs[module] = set()
        found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(.*);", line)
        if found and module:
            outputs[module].update(pin.strip() for pin in found.group(1).split(","))

# Modules and their instances. A name keeps its escape, so that it can be
# written back as a reference.
text = open(f"{work}/netlist.v").read()
modules = {}
for found in re.finditer(r"^\s*module\s+(\\\S+|\w+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.S | re.M):
    cells = []
    for cell in re.finditer(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", found.group(2), re.M):
        master = cell.group(1).lstrip("\\")
        if master not in ("module", "assign", "input", "output", "inout", "wire", "reg"):
            cells.append((master, cell.group(2)))
    modules[found.group(1).lstrip("\\")] = cells
if "bobbio_ec" not in modules:
    sys.exit("no module bobbio_ec in the netlist")

# Masters without a model
physical = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_R$")
missing = {master for cells in modules.values() for master, name in cells
           if master not in modules and master not in outputs}
stubs = sorted(master for master in missing if physical.match(master))
unknown = sorted(missing - set(stubs))
if unknown:
    sys.exit(f"no model for {len(unknown)} cells: {' '.join(unknown[:10])}")
with open(f"{work}/physical_cells.v", "w") as stub_file:
    stub_file.write("// generated by scripts/reset_xcheck.sh\n\n")
    for master in stubs:
        stub_file.write(f"module {master};\nendmodule\n")
if stubs:
    print(f"empty modules for {' '.join(stubs)}")

def reference(name):
    return name + " " if name.startswith("\\") else name

def label(where):
    return where.replace("\\", "").replace(" ", "")

flop = re.compile(r"(DFFH|DFFL|SDFH|SDFL)\w*_ASAP7")
shape = {"fakeram7_256x256": (256, 256, "rd_out"), "fakeregfile_128x64": (128, 64, "rdata_out")}
flops = []
memories = []
counts = {"async": 0, "latch": 0, "gate": 0, "physical": 0}

def collect(module, path):
    for master, name in modules[module]:
        where = f"{path}.{reference(name)}"
        if master in modules:
            collect(master, where)
        elif flop.match(master):
            flops.append((where, next(iter(outputs[master]))))
        elif master in shape:
            memories.append((where, master))
        elif master.startswith("DFFASR"):
            counts["async"] += 1
        elif master.startswith(("DHL", "DLL")):
            counts["latch"] += 1
        elif master.startswith("ICG"):
            counts["gate"] += 1
        elif master in stubs or physical.match(master):
            counts["physical"] += 1

collect("bobbio_ec", "dut")
if not flops or len(memories) != 9:
    sys.exit(f"{len(flops)} flip-flops and {len(memories)} memories found, expected 9 memories for three lanes")

words = sum(shape[master][0] for where, master in memories)
with open(f"{work}/reset_x_start.svh", "w") as header:
    header.write("// generated by scripts/reset_xcheck.sh\n\n")
    header.write(f"  localparam int START_FLOPS = {len(flops)};\n")
    header.write(f"  localparam int START_WORDS = {words + len(memories)};\n\n")
    header.write("  task automatic check_start();\n")
    for where, pin in flops:
        header.write(f"    if ({where}.{pin} !== 1'bx) start_known(\"{label(where)}\");\n")
    for where, master in memories:
        size, width, read = shape[master]
        name = label(where)
        header.write(f"    for (int k = 0; k < {size}; k++) begin\n")
        header.write(f"      if ({where}.mem[k] !== {{{width}{{1'bx}}}}) start_known($sformatf(\"{name}.mem[%0d]\", k));\n")
        header.write("    end\n")
        header.write(f"    if ({where}.{read} !== {{{width}{{1'bx}}}}) start_known(\"{name}.{read}\");\n")
    header.write("  endtask\n")

print(f"{len(flops)} flip-flops and {len(memories)} memories ({words} words) for the start check")
print(f"left out: {counts['async']} flip-flops with asynchronous set or reset, {counts['gate']} clock gates, "
      f"{counts['latch']} latches, {counts['physical']} physical-only cells")
EOF
  status=$?
  sed 's/^/reset_xcheck: /' "$work/prepare.log"
  [ $status -eq 0 ] || fail "cannot prepare the netlist"
  design=("$cell_dir/empty.v" "$work/physical_cells.v" "$work/netlist.v")
  defines=(-DNETLIST -I "$work")
  compile_limit=900
  run_limit=1800
fi

# Compile the bench with the kit cell models
echo "reset_xcheck: compiling"
timeout $compile_limit iverilog -g2012 -gsupported-assertions "${defines[@]}" -o "$work/reset_x_tb.vvp" -s reset_x_tb \
  "${cell_files[@]}" "${macro_files[@]}" "${design[@]}" "$bench" >"$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "sorry\|warning" "$work/compile.log" | tail -20
  [ $status -ne 124 ] || fail "compile timed out after $compile_limit s"
  fail "compile failed, see $work/compile.log"
fi

# Run once with the AV1 domain isolated and once without
status=0
for iso in 0 1; do
  echo "reset_xcheck: run with pwr_av1_iso=$iso"
  log=$work/run_iso$iso.log
  timeout $run_limit vvp -n "$work/reset_x_tb.vvp" +iso=$iso 2>&1 | tee "$log" | grep --line-buffered -v "^VCD\|warning: ce_in"
  [ "${PIPESTATUS[0]}" -ne 124 ] || echo "reset_xcheck: run with pwr_av1_iso=$iso timed out after $run_limit s"
  if ! grep -q "^RESET XCHECK PASS" "$log"; then
    echo "reset_xcheck: run with pwr_av1_iso=$iso failed"
    status=1
  fi
done
echo "reset_xcheck: $(( $(date +%s) - started )) s"

if [ $status -ne 0 ]; then
  echo "RESET XCHECK FAIL"
  exit 1
fi
echo "RESET XCHECK PASS"
