# ECO 1 cell insertion

import json
import math
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

SOURCE = os.environ["ECO1_SOURCE_ODB"]
NETLIST = os.environ["ECO1_NETLIST"]
OUTPUT = os.environ["ECO1_OUTPUT_ODB"]
REPORT = os.environ["ECO1_REPORT"]
LANES = 3
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"

# Added clock pins allowed on one leaf net, by clock
LEAF_CAP = {"clk": 8, "ring_clk": 4, "dp": 3}
LEAF_REACH = 45.0

report_lines = []


def say(message):
    print("eco1: " + message, flush=True)
    report_lines.append(message)


def fail(message):
    print("eco1: ERROR " + message, flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    # Brackets that belong to a name, not to a bus index, carry a backslash in the database
    return re.sub(r"\[(\d+)\](?=[.$])", r"\\[\1\\]", name)


tech = Tech()
design = Design(tech)
design.readDb(SOURCE)
block = design.getBlock()
db_tech = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()
design.evalTclString("source $::env(FLOW_DIR)/fence.tcl")

instances = {plain(inst.getName()): inst for inst in block.getInsts()}
say(f"read {SOURCE}: {len(instances)} instances")


def flop(prefix):
    matches = [inst for name, inst in instances.items() if name.startswith(prefix) and inst.getMaster().isSequential()]
    if len(matches) != 1:
        fail(f"expected one flop named {prefix}*, found {len(matches)}")
    return matches[0]


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{plain(inst.getName())}/{pin} has no net")
    return iterm.getNet()


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f"port {name} has no net")
    net = bterm.getNet()
    # Take the input buffer's output, so that the port keeps its one load
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        output = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()]
        return output[0].getNet()
    return net


# Bind the logic's ports to the frozen netlist
def binding(port, bit):
    lane_fields = {"grp_valid_n": ("grp_valid", 1), "grp_kind_n": ("grp_kind", 2),
                   "grp_reg_n": ("grp_reg", 1), "grp_nbyp_n": ("grp_nbyp", 3)}
    if port in ("test_mode", "rst_n", "ring_rst_n", "ring_in_valid", "ring_out_ready"):
        return ("net", port_net(port))
    if port == "synced_n":
        net = block.findNet(f"u_reset.synced_n[{bit}]") or block.findNet(f"u_reset.synced_n\\[{bit}\\]")
        if net is None:
            fail(f"net u_reset.synced_n[{bit}] not found")
        return ("net", net)
    if port in ("clk", "ring_clk"):
        return ("clock", (port, None))
    if port == "clk_dp":
        return ("clock", ("dp", bit))
    if port in lane_fields:
        field, width = lane_fields[port]
        lane, index = divmod(bit, width)
        suffix = f"[{index}]" if width > 1 else ""
        return ("net", pin_net(flop(f"g_lane[{lane}].u_lane.u_binarizer.{field}{suffix}$"), "QN"))
    registers = {"packet_addr_n": "packet_addr[{}]", "byte_index_n": "byte_index[{}]", "packet_ours_n": "packet_ours",
                 "packet_write_n": "packet_write", "write_low1_n": "write_low[1]", "ring_in_ready_n": "ring_in_ready",
                 "ring_out_valid_n": "ring_out_valid", "skid_valid_n": "skid_valid", "load_request_n": "load_request",
                 "request_n": "request", "ack_sync_n": "u_ack_sync.q", "read_high6_n": "read_high[6]"}
    if port in registers:
        return ("net", pin_net(flop("u_ring." + registers[port].format(bit) + "$"), "QN"))
    old_d = {"ring_out_d_old": "ring_out[{}]", "skid_byte_d_old": "skid_byte[{}]", "read_high6_d_old": "read_high[6]"}
    if port in old_d:
        return ("net", pin_net(flop("u_ring." + old_d[port].format(bit) + "$"), "D"))
    new_d = {"ring_out_d": "ring_out[{}]", "skid_byte_d": "skid_byte[{}]", "read_high6_d": "read_high[6]"}
    if port in new_d:
        return ("d_pin", flop("u_ring." + new_d[port].format(bit) + "$"))
    fail(f"no binding for port {port}[{bit}]")


with open(NETLIST) as handle:
    module = json.load(handle)["modules"]["eco1_logic"]

bit_net = {}
clock_bits = {}
d_pins = []
for port, info in module["ports"].items():
    for index, bit in enumerate(info["bits"]):
        kind, target = binding(port, index)
        if kind == "net":
            bit_net[bit] = target
        elif kind == "clock":
            clock_bits[bit] = target
        else:
            d_pins.append((bit, target))
say(f"bound {len(bit_net)} input bits, {len(clock_bits)} clock bits and {len(d_pins)} register inputs")

# Name each new net after the logic's public wire where there is one
wire_names = {}
for name, info in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
    for index, bit in enumerate(info["bits"]):
        if isinstance(bit, int) and bit not in wire_names:
            wire_names[bit] = name if len(info["bits"]) == 1 else f"{name}[{index}]"


def rename(cell_name):
    name = cell_name.lstrip("\\")
    name = re.sub(r"^g_lane\[(\d+)\]\.u_bin_count\.", r"g_lane[\1].u_lane.u_bin_count.", name)
    return name


def new_net(bit):
    if bit in bit_net:
        return bit_net[bit]
    name = "eco1." + rename(wire_names.get(bit, f"n{bit}"))
    if block.findNet(name) is not None:
        name = f"eco1.n{bit}"
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"cannot create net {name}")
    bit_net[bit] = net
    return net


# Create the cells
new_cells = []
flops = []
count = 0
for cell_name, cell in module["cells"].items():
    master_name = cell["type"]
    is_flop = master_name.startswith("DFFHQN")
    if is_flop:
        master_name = SCAN_FLOP
        name = escaped(rename(cell_name))
    else:
        count += 1
        name = f"eco1_{count}"
    master = block.getDataBase().findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"cannot create instance {name}")
    for pin, bits in cell["connections"].items():
        if len(bits) != 1 or not isinstance(bits[0], int):
            fail(f"{cell_name}/{pin} is tied to a constant")
        if bits[0] in clock_bits:
            continue
        inst.findITerm(pin).connect(new_net(bits[0]))
    new_cells.append(inst)
    if is_flop:
        clock_bit = cell["connections"]["CLK"][0]
        if clock_bit not in clock_bits:
            fail(f"{cell_name} is not clocked by a clock port")
        flops.append((inst, clock_bits[clock_bit]))
say(f"created {len(new_cells)} cells, {len(flops)} of them scan flops")

# Move the changed registers' D pins to the new logic
extra_touched = set()
for bit, inst in d_pins:
    iterm = inst.findITerm("D")
    extra_touched.add(iterm.getNet().getName())
    iterm.disconnect()
    iterm.connect(new_net(bit))
say(f"moved {len(d_pins)} D pins to the new logic")

# Place each new cell at the weighted centre of its nets, with the old cells fixed
new_set = set(inst.getName() for inst in new_cells)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


position = {}
for inst in new_cells:
    anchors = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            if other.getInst().getName() not in new_set:
                anchors.append(centre(other.getInst()))
    position[inst.getName()] = anchors
fallback = [point for points in position.values() for point in points]
fallback = (sum(x for x, _ in fallback) / len(fallback), sum(y for _, y in fallback) / len(fallback))
location = {}
for name, anchors in position.items():
    location[name] = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors)) if anchors else fallback


# Seed the flops: each lane's count and snapshot beside the lane's group register, the
# ring_clk flops beside the ring's packet registers and the capture flops beside its
# configuration acknowledge
def register_centre(pattern):
    points = [centre(inst) for name, inst in instances.items() if re.match(pattern, name) and inst.getMaster().isSequential()]
    if not points:
        fail(f"no register matches {pattern}")
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


seeds = {}
for inst, (clock, lane) in flops:
    name = plain(inst.getName())
    lane_match = re.match(r"g_lane\[(\d+)\]", name)
    snapshot_match = re.match(r"u_ring\.snapshot\[(\d+)\]", name)
    if lane_match:
        seeds[inst.getName()] = register_centre(rf"g_lane\[{lane_match.group(1)}\]\.u_lane\.u_binarizer\.grp_")
    elif snapshot_match:
        x, y = register_centre(rf"g_lane\[{int(snapshot_match.group(1)) // 32}\]\.u_lane\.u_binarizer\.grp_")
        seeds[inst.getName()] = (x + 8 * dbu, y)
    elif clock == "ring_clk":
        seeds[inst.getName()] = register_centre(r"u_ring\.packet_addr")
    else:
        seeds[inst.getName()] = register_centre(r"u_ring\.ack\$")
location.update(seeds)

for _ in range(40):
    moved = {}
    for inst in new_cells:
        if inst.getName() in seeds:
            moved[inst.getName()] = seeds[inst.getName()]
            continue
        total_x = total_y = total_weight = 0.0
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            others = [other.getInst() for other in net.getITerms() if other.getInst() != inst]
            if not others:
                continue
            weight = 1.0 / len(others)
            for other in others:
                x, y = location[other.getName()] if other.getName() in new_set else centre(other)
                total_x += weight * x
                total_y += weight * y
                total_weight += weight
        moved[inst.getName()] = (total_x / total_weight, total_y / total_weight) if total_weight else location[inst.getName()]
    location = moved

# Keep every new cell out of the AV1 fence, on the west strip's side
region_box = None
for region in block.getRegions():
    for box in region.getBoundaries():
        region_box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
if region_box is None:
    fail("no AV1 region in the database")
margin = 2 * dbu
for inst in new_cells:
    x, y = location[inst.getName()]
    if region_box[0] - margin <= x <= region_box[2] + margin and y >= region_box[1] - margin:
        x = region_box[0] - margin
    width = inst.getMaster().getWidth()
    inst.setLocation(int(x - width / 2), int(y))
    inst.setPlacementStatus("PLACED")


# Clock leaves by root: the ungated clk, ring_clk and each lane's datapath gate
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_class(net):
    for _ in range(40):
        source = driver(net)
        if source is None:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return ports[0] if ports else None
        name = plain(source.getName())
        if source.getMaster().getName().startswith("ICG"):
            found = re.match(r"u_clock\.g_lane\[(\d+)\]\.u_(\w+)_gate", name)
            return f"{found.group(2)}{found.group(1)}" if found else name
        inputs = [iterm for iterm in source.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


# Leaves that clock the group register, which launches into the BAC, take new sinks only when
# no other leaf is near
avoid = re.compile(r"u_binarizer\.grp_|u_bac\.")
AVOID_PENALTY = 15.0
leaves = defaultdict(list)
for inst in block.getInsts():
    if inst.getName() in new_set or not inst.getMaster().isSequential():
        continue
    iterm = inst.findITerm("CLK")
    if iterm is None or iterm.getNet() is None:
        continue
    leaves[iterm.getNet().getName()].append(inst)
leaf_info = defaultdict(list)
for net_name, sinks in leaves.items():
    net = block.findNet(net_name)
    source = driver(net)
    if source is None or not source.getMaster().getName().startswith("BUF"):
        continue
    penalty = AVOID_PENALTY * dbu if any(avoid.search(plain(sink.getName())) for sink in sinks) else 0.0
    points = [centre(sink) for sink in sinks]
    middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    leaf_info[clock_class(net)].append((net, middle, penalty))

added = defaultdict(int)
for inst, (clock, lane) in flops:
    key = clock if lane is None else f"dp{lane}"
    cap = LEAF_CAP["dp" if lane is not None else clock]
    x, y = centre(inst)
    options = sorted((math.hypot(x - point[0], y - point[1]) + penalty, net.getName(), net)
                     for net, point, penalty in leaf_info[key] if added.get(net.getName(), 0) < cap)
    if not options:
        fail(f"no leaf net of {key} left for {plain(inst.getName())}")
    distance, name, net = options[0]
    if distance > LEAF_REACH * dbu:
        fail(f"nearest free leaf net of {key} for {plain(inst.getName())} is {distance / dbu:.1f} um away")
    inst.findITerm("CLK").connect(net)
    added[name] += 1
by_class = defaultdict(list)
for net_name, number in added.items():
    by_class[clock_class(block.findNet(net_name))].append(number)
for key, numbers in sorted(by_class.items()):
    say(f"clock {key}: {sum(numbers)} new sinks on {len(numbers)} leaf nets (at most {max(numbers)} on one)")


# Scan chains as they stand: follow QN to the next SI through buffers
def scan_successor(inst):
    start = inst.findITerm("QN").getNet()
    queue = [start]
    seen = set()
    found = []
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            other = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(other)
            elif other.getMaster().getName().startswith(("BUF", "HB")) and len(seen) < 8:
                queue.extend(out.getNet() for out in other.getITerms() if out.isOutputSignal())
    return found


chains = {}
for bterm in block.getBTerms():
    match = re.match(r"scan_in\[(\d+)\]", bterm.getName())
    if not match:
        continue
    queue = [bterm.getNet()]
    first = None
    seen = set()
    while queue and first is None:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SI":
                first = iterm.getInst()
            elif iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
                queue.extend(out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal())
    chain = []
    current = first
    while current is not None and len(chain) < 20000:
        chain.append(current)
        successors = [inst for inst in scan_successor(current) if inst.getName() not in new_set]
        current = successors[0] if len(successors) == 1 else None
    chains[int(match.group(1))] = chain
say("chains before: " + ", ".join(f"{index}: {len(chain)}" for index, chain in sorted(chains.items())))


def scan_group(inst, clock):
    name = plain(inst.getName())
    found = re.match(r"g_lane\[(\d+)\]", name)
    if found:
        return (int(found.group(1)), "count")
    if clock == "ring_clk":
        return (2 * LANES, "ring")
    found = re.match(r"u_ring\.snapshot\[(\d+)\]", name)
    if found:
        return (0, f"snapshot{int(found.group(1)) // 32}")
    return (0, "capture")


groups = defaultdict(list)
for inst, (clock, lane) in flops:
    groups[scan_group(inst, clock)].append(inst)
for (index, label), members in sorted(groups.items()):
    chain = chains[index]
    cx = sum(centre(inst)[0] for inst in members) / len(members)
    cy = sum(centre(inst)[1] for inst in members) / len(members)
    position_in_chain = min(range(len(chain) - 1), key=lambda k: math.hypot(centre(chain[k])[0] - cx, centre(chain[k])[1] - cy))
    previous, following = chain[position_in_chain], chain[position_in_chain + 1]
    # Order the group as a short path from the previous flop
    order = []
    remaining = list(members)
    point = centre(previous)
    while remaining:
        nearest = min(remaining, key=lambda inst: math.hypot(centre(inst)[0] - point[0], centre(inst)[1] - point[1]))
        remaining.remove(nearest)
        order.append(nearest)
        point = centre(nearest)
    scan_enable = pin_net(previous, "SE")
    into = following.findITerm("SI")
    incoming = into.getNet()
    extra_touched.add(incoming.getName())
    into.disconnect()
    # Enter the group through a buffer of its own, so that the group's first scan input is on a
    # new net, which hold repair may buffer
    entry = odb.dbInst_create(block, block.getDataBase().findMaster("BUFx2_ASAP7_75t_R"), f"eco1_scan_{index}_{label}")
    entry.findITerm("A").connect(incoming)
    entry_net = odb.dbNet_create(block, f"eco1.scan_{index}_{label}")
    entry.findITerm("Y").connect(entry_net)
    x, y = centre(order[0])
    entry.setLocation(int(x), int(y))
    entry.setPlacementStatus("PLACED")
    new_cells.append(entry)
    new_set.add(entry.getName())
    order[0].findITerm("SI").connect(entry_net)
    for before, after in zip(order, order[1:]):
        after.findITerm("SI").connect(pin_net(before, "QN"))
    into.connect(pin_net(order[-1], "QN"))
    for inst in order:
        inst.findITerm("SE").connect(scan_enable)
    chain[position_in_chain + 1:position_in_chain + 1] = order
    say(f"chain {index}: {len(order)} flops of the {label} group after {plain(previous.getName())} "
        f"(group centre {cx / dbu:.1f}, {cy / dbu:.1f} um)")
say("chains after: " + ", ".join(f"{index}: {len(chain)}" for index, chain in sorted(chains.items())))

# List the new cells and every net whose pins changed, for the placement and routing steps
touched = set()
for inst in new_cells:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            touched.add(net.getName())
touched.update(extra_touched)
with open(os.environ["ECO1_CHANGES"], "w") as handle:
    handle.write("# New cells and changed nets, written by eco/eco1_insert.py\n")
    handle.write("set eco1_cells {\n" + "".join(f"  {{{inst.getName()}}}\n" for inst in new_cells) + "}\n")
    handle.write("set eco1_nets {\n" + "".join(f"  {{{name}}}\n" for name in sorted(touched)) + "}\n")
say(f"{len(new_cells)} new cells and {len(touched)} changed nets listed")

design.evalTclString("connect_rails")
odb.write_db(block.getDataBase(), OUTPUT)
with open(REPORT, "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
say(f"wrote {OUTPUT}")
