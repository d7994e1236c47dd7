# -----------------------------------------------------------------------------
# supply_shapes.py: supply wires, vias and pins of a layout
# -----------------------------------------------------------------------------
# Runs inside openroad -python. Writes one line for every shape that can
# carry supply current, in database units:
#   units  DBU_PER_UM
#   net    NET
#   wire   NET LAYER XL YL XH YH ORIGIN
#   via    NET BOTTOM CUT TOP CUTS XL YL XH YH NAME
#   cut    NET CUT XL YL XH YH
#   port   NET LAYER XL YL XH YH PORT
#   end
# A via line gives the via's whole box, its cuts follow it. Its metal
# enclosures are written as wires too, since a via stack is often the only
# metal of its middle layers.

import os
import sys

import odb

layout = os.environ["SUPPLY_LAYOUT"]
output = os.environ["SUPPLY_OUT"]
names = os.environ.get("SUPPLY_NETS", "").split()

database = odb.dbDatabase.create()
odb.read_db(database, layout)
block = database.getChip().getBlock()


def rect(box):
    return f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"


with open(output, "w") as out:
    out.write(f"# {layout}, written by scripts/supply_shapes.py\n")
    out.write(f"units {block.getDbUnitsPerMicron()}\n")
    for name in names:
        net = block.findNet(name)
        if net is None or net.getSigType() not in ("POWER", "GROUND"):
            print(f"supply_shapes: no supply net {name} in {layout}")
            sys.exit(1)
        out.write(f"net {name}\n")

        # Grid wires and vias
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    out.write(f"wire {name} {box.getTechLayer().getName()} {rect(box)} grid\n")
                    continue
                via = box.getTechVia() or box.getBlockVia()
                shapes = box.getViaBoxes([])
                cuts = [shape for shape in shapes if shape.getTechLayer().getType() == "CUT"]
                metals = [shape for shape in shapes if shape.getTechLayer().getType() == "ROUTING"]
                if not cuts:
                    print(f"supply_shapes: via {via.getName()} on {name} at {rect(box)} has no cuts")
                    sys.exit(1)
                cut_layer = cuts[0].getTechLayer()
                out.write(f"via {name} {cut_layer.getLowerLayer().getName()} {cut_layer.getName()} "
                          f"{cut_layer.getUpperLayer().getName()} {len(cuts)} {rect(box)} {via.getName()}\n")
                for shape in cuts:
                    out.write(f"cut {name} {cut_layer.getName()} {rect(shape)}\n")
                for shape in metals:
                    out.write(f"wire {name} {shape.getTechLayer().getName()} {rect(shape)} via\n")

        # Block pins, which the IR step turns into wires
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        print(f"supply_shapes: pin {port.getName()} has a shape that is not a wire")
                        sys.exit(1)
                    out.write(f"port {name} {layer.getName()} {rect(box)} {port.getName()}\n")
                    out.write(f"wire {name} {layer.getName()} {rect(box)} port\n")

        # Pins of cells and macros, placed
        for iterm in net.getITerms():
            origin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            for layer, box in iterm.getGeometries():
                if layer.getType() == "ROUTING":
                    out.write(f"wire {name} {layer.getName()} {rect(box)} {origin}\n")
    out.write("end\n")
