#!/usr/bin/env bash
# Four-state clamp and power-return check of the top level
# Usage: scripts/clamp_xcheck.sh [--netlist FILE] [--swap FILE]... [--traffic CASE] [--work DIR]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
bench=$root/tests/xcheck/clamp_x_tb.sv
work=$root/build/clamp_xcheck
netlist=""
traffic=slices
swaps=()

fail() {
  echo "clamp_xcheck: $*"
  echo "CLAMP XCHECK FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) [ $# -ge 2 ] || fail "--netlist needs a file"; netlist=$2; shift 2 ;;
    --swap) [ $# -ge 2 ] || fail "--swap needs a file"; swaps+=("$2"); shift 2 ;;
    --traffic) [ $# -ge 2 ] || fail "--traffic needs a case"; traffic=$2; shift 2 ;;
    --work) [ $# -ge 2 ] || fail "--work needs a folder"; work=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

# Check the tools and inputs
for tool in iverilog vvp timeout python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$bench" ] || fail "missing $bench"
for name in power_a power_b "$traffic"; do
  [ -d "$root/tests/cases/$name" ] || fail "missing case tests/cases/$name"
done

shopt -s nullglob
macro_files=("$root"/rtl/macros/*.sv)
cell_files=("$cell_dir"/asap7sc7p5t_*.v)
shopt -u nullglob
[ ${#macro_files[@]} -eq 2 ] || fail "expected two memory models in rtl/macros"
[ ${#cell_files[@]} -gt 0 ] || fail "no kit cell models in $cell_dir"

mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work"/clamp_x_domain.svh "$work"/clamp_x_init.svh "$work"/clamp_x_gates.svh "$work"/clamp_x_tb.vvp "$work"/run.log
defines=()

if [ -z "$netlist" ]; then
  # Collect the RTL, with any --swap file in place of its namesake
  for swap in "${swaps[@]}"; do
    [ -f "$swap" ] || fail "missing $swap"
    [ -f "$root/rtl/$(basename "$swap")" ] || fail "$swap replaces no file in rtl/"
    echo "clamp_xcheck: $(basename "$swap") taken from $swap"
  done
  design=()
  for file in "$root"/rtl/*.sv; do
    for swap in "${swaps[@]}"; do
      [ "$(basename "$swap")" = "$(basename "$file")" ] && file=$swap
    done
    design+=("$file")
  done
  echo "clamp_xcheck: RTL, ${#design[@]} files"
else
  [ ${#swaps[@]} -eq 0 ] || fail "--swap applies to the RTL only"
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  echo "clamp_xcheck: netlist $netlist"

  # Map the LVT and SLVT cells to the RVT models, the only ones in the kit
  sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" >"$work/netlist.v" || fail "cannot read $netlist"
  design=("$work/netlist.v" "$cell_dir/empty.v")

  # Write the start values of the flip-flops and memories and, for a flat
  # netlist, the domain boundary
  SCRIPTS_DIR="$root/scripts" python3 - "$work" "${cell_files[@]}" >"$work/prepare.log" 2>&1 <<'EOF'
import os
import random
import re
import sys

sys.path.insert(0, os.environ["SCRIPTS_DIR"])
from cell_outputs import model_outputs

work, model_paths = sys.argv[1], sys.argv[2:]
outputs = model_outputs(model_paths)

# Modules, and in each its instances with their connections. A name keeps
# its escape, so that it can be written back as a reference.
text = open(f"{work}/netlist.v").read()
modules = {}
for found in re.finditer(r"^\s*module\s+(\\\S+|\w+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.S | re.M):
    body = found.group(2)
    cells = []
    for cell in re.finditer(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name = cell.group(1).lstrip("\\"), cell.group(2)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)", cell.group(3), re.S):
            pins[pin.group(1)] = pin.group(2)
        cells.append((master, name, pins))
    assigns = dict(re.findall(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", body, re.M))
    ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", body, re.M))
    modules[found.group(1).lstrip("\\")] = (cells, assigns, ports)
if "bobbio_ec" not in modules:
    sys.exit("no module bobbio_ec in the netlist")

def reference(name):
    return name + " " if name.startswith("\\") else name

def plain(name):
    return name.lstrip("\\")

def is_output(master, pin):
    return pin in outputs.get(master, ())

flop = re.compile(r"(DFFH|DFFL|SDF)\w*_ASAP7")
chain = re.compile(r"(BUF|INV|HB)\w*_ASAP7")
shape = {"fakeram7_256x256": (256, 256, "rd_out"), "fakeregfile_128x64": (128, 64, "rdata_out")}

# Flip-flops and memories of every module, each marked when it is on
# VDD_AV1. Flip-flops that enable a clock gate are left out, so that the
# gates stay open while the others take their start values.
flops = []
memories = []
gates = []

def collect(module, path):
    cells, assigns, _ = modules[module]
    driver = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if is_output(master, pin):
                driver[net] = index
    enables = set()
    for master, name, pins in cells:
        if not master.startswith("ICG") or "ENA" not in pins:
            continue
        net = pins["ENA"]
        for _ in range(8):
            net = assigns.get(net, net)
            if net not in driver:
                break
            source = cells[driver[net]]
            if flop.match(source[0]):
                enables.add(driver[net])
                break
            if not chain.match(source[0]):
                break
            net = source[2].get("A", "")
    for index, (master, name, pins) in enumerate(cells):
        where = f"{path}.{reference(name)}"
        domain = where.startswith("dut.u_av1.") or plain(name).startswith("u_av1/")
        if master in modules:
            collect(master, where)
        elif master.startswith("ICG"):
            gates.append(where)
        elif master in shape:
            memories.append((where, master, domain))
        elif flop.match(master) and "D" in pins and index not in enables:
            flops.append((where, domain))

collect("bobbio_ec", "dut")
if not flops or len(memories) != 9:
    sys.exit(f"{len(flops)} flip-flops and {len(memories)} memories found, expected 9 memories for three lanes")

random.seed(1)

def start_values(header, task, chosen):
    header.write(f"  task {task}_known();\n")
    for where in chosen:
        header.write(f"    force {where}.D = 1'b{random.randint(0, 1)};\n")
    header.write(f"  endtask\n\n  task {task}_free();\n")
    for where in chosen:
        header.write(f"    release {where}.D;\n")
    header.write("  endtask\n\n")

with open(f"{work}/clamp_x_init.svh", "w") as header:
    header.write("// generated by scripts/clamp_xcheck.sh\n\n")
    start_values(header, "flops", [where for where, domain in flops])
    start_values(header, "domain_flops", [where for where, domain in flops if domain])
    # The read register keeps a forced value once released, as any variable
    header.write("  task memories_known();\n")
    for where, master, domain in memories:
        words, width, read = shape[master]
        header.write(f"    for (int k = 0; k < {words}; k++) {where}.mem[k] = {{{width // 32}{{$urandom}}}};\n")
        header.write(f"    force {where}.{read} = {width}'h{random.getrandbits(width):x};\n")
        header.write(f"    release {where}.{read};\n")
    header.write("  endtask\n\n  task cdf_lost();\n")
    for where, master, domain in memories:
        if domain:
            header.write(f"    for (int k = 0; k < {shape[master][0]}; k++) {where}.mem[k] = 'x;\n")
    header.write("  endtask\n")

# Root clock gates by lane and kind, clones included
kinds = {}
with open(f"{work}/clamp_x_gates.svh", "w") as header:
    header.write("// generated by scripts/clamp_xcheck.sh\n\n")
    header.write(f"  localparam int GATES = {len(gates)};\n\n  wire [GATES-1:0] gate_out;\n\n")
    names = []
    for index, where in enumerate(gates):
        name = where.replace("\\", "").replace(" ", "")[len("dut."):]
        found = re.search(r"u_clock[./]g_lane\[(\d+)\][./]u_(dp|bac|av1)_gate", name)
        if not found:
            sys.exit(f"clock gate {name} belongs to no lane gate")
        kinds.setdefault((int(found.group(1)), found.group(2)), []).append(index)
        names.append((name, found.group(2) == "av1"))
        header.write(f"  assign gate_out[{index}] = {where}.GCLK;\n")
    header.write("\n  function automatic string gate_name(input int k);\n    case (k)\n")
    for index, (name, av1) in enumerate(names):
        header.write(f"      {index}: return \"{name}\";\n")
    header.write("      default: return \"\";\n    endcase\n  endfunction\n\n")
    header.write("  function automatic logic gate_av1(input int k);\n    case (k)\n")
    for index, (name, av1) in enumerate(names):
        header.write(f"      {index}: return 1'b{int(av1)};\n")
    header.write("      default: return 1'b0;\n    endcase\n  endfunction\n")
print(f"{len(gates)} root clock gates, {len(gates) - len(kinds)} of them clones")
if len(kinds) != 9:
    sys.exit(f"{len(kinds)} of the 9 lane gates found")

inside_flops = sum(1 for where, domain in flops if domain)
inside_memories = sum(1 for where, master, domain in memories if domain)
print(f"{len(flops)} flip-flops get start values, {inside_flops} of them on VDD_AV1; "
      f"{len(memories)} memories, {inside_memories} on VDD_AV1")
if inside_flops == 0 or inside_memories != 6:
    sys.exit("the switched domain is not where it was expected")

# A netlist that keeps u_av1 and u_iso is forced on the ports of u_av1
cells, assigns, ports = modules["bobbio_ec"]
kept = {plain(name) for master, name, pins in cells if master in modules}
if {"u_av1", "u_iso"} <= kept:
    print("mode kept")
    sys.exit(0)
if "u_av1" in kept or "u_iso" in kept:
    sys.exit("only one of u_av1 and u_iso is kept")

# In a flat netlist the domain is the u_av1/ cells and the buffers and
# inverters that they drive, which the flow adds to the fence
driver = {}
loads = {}
for index, (master, name, pins) in enumerate(cells):
    for pin, net in pins.items():
        if is_output(master, pin):
            driver[net] = index
        else:
            loads.setdefault(net, []).append(index)
for net in assigns.values():
    loads.setdefault(net, []).append(-1)

inside = {index for index, cell in enumerate(cells) if plain(cell[1]).startswith("u_av1/")}
changed = True
while changed:
    changed = False
    for index, (master, name, pins) in enumerate(cells):
        if index in inside or not chain.match(master):
            continue
        if any(driver.get(net) in inside for pin, net in pins.items() if not is_output(master, pin)):
            inside.add(index)
            changed = True

# Nets that leave the domain, and the clamp outputs in bit order
crossing = sorted(net for net, index in driver.items()
                  if index in inside and (any(load not in inside for load in loads.get(net, ()))
                                          or plain(net).split("[")[0] in {plain(port) for port in ports}))
clamps = []
for master, name, pins in cells:
    found = re.match(r"u_iso/g_clamp\\?\[(\d+)\\?\]", plain(name))
    if found and master.startswith("AND") and "Y" in pins:
        clamps.append((int(found.group(1)), pins["Y"]))
clamps.sort()
if not crossing or not clamps or [bit for bit, net in clamps] != list(range(len(clamps))):
    sys.exit(f"{len(crossing)} domain outputs and {len(clamps)} clamp cells found")

with open(f"{work}/clamp_x_domain.svh", "w") as header:
    header.write("// generated by scripts/clamp_xcheck.sh\n\n")
    header.write(f"  wire [{len(clamps) - 1}:0] clamp_cells;\n\n  assign clamp_cells = {{\n")
    header.write(",\n".join(f"    dut.{reference(net)}" for bit, net in reversed(clamps)))
    header.write("\n  };\n  assign clamp_out = clamp_cells;\n\n  task rail_off();\n")
    for net in crossing:
        header.write(f"    force dut.{reference(net)} = 1'bx;\n")
    header.write("  endtask\n\n  task rail_on();\n")
    for net in crossing:
        header.write(f"    release dut.{reference(net)};\n")
    header.write("  endtask\n")
print(f"{len(inside)} cells in the domain, {len(crossing)} nets leave it, {len(clamps)} clamp cells")
print("mode flat")
EOF
  status=$?
  sed 's/^/clamp_xcheck: /' "$work/prepare.log"
  [ $status -eq 0 ] || fail "cannot prepare the netlist"
  defines+=(-DNETLIST -I "$work")
  if grep -q "^mode flat" "$work/prepare.log"; then
    defines+=(-DFLAT_DOMAIN)
  else
    defines+=(-DKEPT_DOMAIN)
  fi
fi

# Compile the bench with the kit cell models and the memory models
echo "clamp_xcheck: compiling"
if ! timeout 900 iverilog -g2012 -gsupported-assertions "${defines[@]}" -o "$work/clamp_x_tb.vvp" -s clamp_x_tb \
    "${cell_files[@]}" "${macro_files[@]}" "${design[@]}" "$bench" >"$work/compile.log" 2>&1; then
  grep -v "sorry\|warning" "$work/compile.log" | tail -20
  fail "compile failed, see $work/compile.log"
fi

# Run from the root, where the bench finds the cases
echo "clamp_xcheck: running, with $traffic as traffic while VDD_AV1 is off"
cd "$root" || fail "cannot enter $root"
timeout 1800 vvp -n "$work/clamp_x_tb.vvp" +cases="$root/tests/cases" +traffic="$traffic" 2>&1 \
  | grep --line-buffered -v "^VCD\|warning: ce_in" | tee "$work/run.log"
if ! grep -q "^CLAMP XCHECK PASS" "$work/run.log"; then
  grep -q "^CLAMP XCHECK FAIL" "$work/run.log" || echo "clamp_xcheck: simulation ended without a result"
  fail "see $work/run.log"
fi
echo "CLAMP XCHECK PASS"
