# Route of the changed nets alone, in a scratch session from the edited DEF
#
# The router moves neighbouring wires and clock trunks on an incremental
# route, and a FIXED wire type does not stop it. Every other net therefore
# becomes a special net here, its wires turned into special wires that the
# router only avoids, and only the changed nets are left to route. The
# wiring of the changed nets is spliced back into the edited DEF after.
import os
import re

import odb
from openroad import Design, Tech

env = os.environ
eco_dir = env["ECO_DIR"]

tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + [env["TILE_LEF"]]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{eco_dir}/7_1_edit.def")
block = design.getBlock()

with open(env["ECO_ROUTE_NETS"]) as stream:
    changed = {line.strip() for line in stream if line.strip()}

# Held nets beside a changed wire that broke a rule in an earlier round are
# routed again too, so they lose their wires like the changed nets
for name in sorted(changed):
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"eco route: no net {name}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# Held nets as special nets
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                x, y = item.getViaXY()
                via = item.getTechVia()
                if via is not None:
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, item.getVia(), x, y, "NONE")
            else:
                odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax(),
                                  "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"eco route: {held} nets held as special nets with {shapes} shapes, {len(changed)} nets to route")

# Route
layers = f"-signal {env['TOP_SIGNAL_LAYERS']} -clock {env['TOP_CLOCK_LAYERS']}"
design.evalTclString(f"set_routing_layers {layers}")
design.evalTclString(f"set_global_routing_layer_adjustment {env['TOP_SIGNAL_LAYERS']} {env['TOP_GRT_ADJUSTMENT']}")
design.evalTclString(f"global_route -congestion_report_file {eco_dir}/reports/7_2_congestion.rpt -verbose")
design.evalTclString("utl::teeStringBegin")
design.evalTclString(f"detailed_route -output_drc {eco_dir}/reports/7_2_route_drc.rpt -verbose 1")
log = design.evalTclString("utl::teeStringEnd")
counts = re.findall(r"Number of violations = (\d+)", log)
violations = int(counts[-1]) if counts else -1
print(f"eco route: drc_violations {violations}")
if violations != 0:
    raise SystemExit(f"eco route: {violations} violations left, see {eco_dir}/reports/7_2_route_drc.rpt")

design.evalTclString(f"write_def {eco_dir}/7_2_route.def")
