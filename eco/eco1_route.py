# ECO 1 detailed routing of the changed nets

# The detailed router takes every net that has a global route as work, even on a routed
# database (run 19), so it would route the whole design again. Here every net that the ECO
# did not change is held: its wires are copied as special wires and the net is made special,
# which the router keeps as fixed metal. Only the changed nets are then routed. The copies are
# removed afterwards and the held nets are regular again, with their wires as the release left
# them. The session starts from the DEF, as a session from the database stopped in the router.

import os
import sys
import time

import odb
from openroad import Design, Tech

work = os.environ["ECO1_RESULTS"]
threads = int(os.environ["NUM_CORES"])

tech = Tech()
design = Design(tech)


def say(message):
    print("eco1_route: " + message, flush=True)


error_file = os.path.join(work, "eco1_route_error.txt")
if os.path.exists(error_file):
    os.remove(error_file)


# Run a command in the Tcl interpreter and stop on its error, which the interpreter only prints
def tcl(command):
    say(command if len(command) < 200 else command[:200] + " ...")
    design.evalTclString(f"if {{[catch {{{command}}} message]}} {{set channel [open {error_file} w]; "
                         f"puts $channel $message; close $channel}}")
    if os.path.exists(error_file):
        with open(error_file) as handle:
            say("ERROR " + handle.read().strip())
        sys.exit(1)


for lef in [os.environ["TECH_LEF"], *os.environ["SC_LEF"].split(), *os.environ.get("ADDITIONAL_LEFS", "").split()]:
    tcl(f"read_lef {lef}")
tcl(f"read_def {os.path.join(work, 'eco1_placed.def')}")
block = design.getBlock()

with open(os.path.join(work, "eco1_route_nets.txt")) as handle:
    changed = set(line.strip() for line in handle if line.strip())

# Read the global routes of the changed nets alone, since the router stops on a guide of a net
# that it does not route (DRT-0218)
changed_guides = os.path.join(work, "eco1_changed.guide")
kept = 0
with open(os.path.join(work, "eco1_placed.guide")) as source, open(changed_guides, "w") as target:
    lines = iter(source)
    for name in lines:
        block_lines = []
        for line in lines:
            block_lines.append(line)
            if line.strip() == ")":
                break
        if name.strip() in changed:
            target.write(name)
            target.writelines(block_lines)
            kept += 1
say(f"{kept} global routes of changed nets kept")
tcl(f"read_guides {changed_guides}")
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    say(f"ERROR {len(missing)} changed nets not in the DEF, first {missing[0]}")
    sys.exit(1)

# Give each changed net that the global router left without a route, because all its pins lie
# in one routing cell, a guide over its pins on the lowest layers
layers = [block.getDataBase().getTech().findLayer(name) for name in ("M1", "M2", "M3")]
margin = block.getDbUnitsPerMicron()
local = 0
for name in changed:
    net = block.findNet(name)
    if len(net.getGuides()) > 0 or len(net.getITerms()) + len(net.getBTerms()) < 2:
        continue
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    x0 = min(box.xMin() for box in boxes) - margin
    y0 = min(box.yMin() for box in boxes) - margin
    x1 = max(box.xMax() for box in boxes) + margin
    y1 = max(box.yMax() for box in boxes) + margin
    for layer in layers:
        odb.dbGuide_create(net, layer, layer, odb.Rect(x0, y0, x1, y1), False)
    local += 1
say(f"{local} changed nets given local guides")

# Hold every unchanged net
start = time.time()
held = []
shapes = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is not None:
        special = odb.dbSWire_create(net, "ROUTED")
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                    x, y = shape.getViaXY()
                    odb.dbSBox_create(special, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                      shape.yMax(), "NONE")
                shapes += 1
    net.setSpecial()
    held.append(net)
say(f"{len(held)} nets held with {shapes} shapes, {len(changed)} nets to route ({time.time() - start:.0f} s)")

# Route the changed nets. A violation that the router cannot mend can involve a held wire, which
# it must keep; such held nets are added to eco1_release.txt, and the next pass of the ECO's
# placement and routing releases them.
def violation_nets(report):
    count = 0
    nets = set()
    with open(report) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                count += 1
            elif line.strip().startswith("srcs:"):
                nets.update(word[4:] for word in line.split()[1:] if word.startswith("net:"))
    return count, nets


design.evalTclString(f"set_thread_count {threads}")
tcl(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']} "
    f"-clock {os.environ['MIN_CLK_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
route_args = os.environ.get("ECO1_ROUTE_ARGS", "")
held_names = set(net.getName() for net in held)
report = os.path.join(work, "eco1_route_drc.rpt")
tcl(f"detailed_route -output_drc {report} {route_args}")
count, nets = violation_nets(report)
say(f"{count} violations left")
if count:
    blockers = sorted(name for name in nets if name in held_names)
    with open(os.path.join(work, "eco1_release.txt"), "a") as handle:
        handle.write("".join(name + "\n" for name in blockers))
    say(f"ERROR {count} violations left, {len(blockers)} held nets named for the next pass: {' '.join(blockers[:8])}")
    sys.exit(1)

# Splice the changed nets' wiring into the placed DEF. The router leaves the held nets without
# their regular wires, so the routed design is the placed DEF, whose held nets keep the
# release's wires, with the entries of the changed nets taken from this session.
def def_entries(path, section):
    entries = {}
    order = []
    with open(path) as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith(section + " "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END " + section))
    index = start + 1
    while index < end:
        name = lines[index].split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        entries[name] = "".join(lines[first:index])
        order.append(name)
    return lines, start, end, entries, order


routed_def = os.path.join(work, "eco1_scratch.def")
tcl(f"write_def {routed_def}")
_, _, _, routed_nets, _ = def_entries(routed_def, "NETS")
unrouted = [name for name in changed if "ROUTED" not in routed_nets.get(name, "") and
            len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    say(f"ERROR {len(unrouted)} changed nets without wires: {' '.join(sorted(unrouted)[:8])}")
    sys.exit(1)
_, _, _, routed_vias, _ = def_entries(routed_def, "VIAS")
placed_def = os.path.join(work, "eco1_placed.def")
lines, net_start, net_end, placed_nets, net_order = def_entries(placed_def, "NETS")
missing = [name for name in changed if name not in routed_nets or name not in placed_nets]
if len(missing) > 0:
    say(f"ERROR {len(missing)} changed nets missing from a DEF, first {missing[0]}")
    sys.exit(1)
_, via_start, via_end, placed_vias, via_order = def_entries(placed_def, "VIAS")
new_vias = [name for name in routed_vias if name not in placed_vias]
vias = [placed_vias[name] for name in via_order] + [routed_vias[name] for name in new_vias]
nets = [routed_nets[name] if name in changed else placed_nets[name] for name in net_order]
spliced = (lines[:via_start] + [f"VIAS {len(vias)} ;\n"] + vias + lines[via_end:net_start] +
           [f"NETS {len(nets)} ;\n"] + nets + lines[net_end:])
with open(os.path.join(work, "eco1_routed.def"), "w") as handle:
    handle.writelines(spliced)
say(f"wrote eco1_routed.def: {len(changed)} nets from this session, {len(nets) - len(changed)} as placed, "
    f"{len(new_vias)} new vias")
