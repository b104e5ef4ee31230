# MACRO LAYOUTS FROM LEF
# The kit ships the fakeram macros as LEF only. Each macro becomes a cell with its outline, its pins drawn on
# their metal with a label on the pin datatype, as in the kit's cells, and its obstructions drawn as metal on
# the layers that hold no pins, so that spacing to them is checked. An obstruction on a pin layer covers the
# pins and would join them.
#
# The fakeram LEFs start their M4 supply straps 24 nm from signal pins on the same track, closer than the 40 nm
# that M4.S.2 allows. The drawing ends such a strap 40 nm from the pin. The cut-back lies inside the macro, where
# no supply via lands, and the LEF that routing used is unchanged.
# Usage: klayout -zz -r backend_macro_gds.py -rd out=FILE.gds -rd lefs="A.lef B.lef"
import re
import klayout.db as db

layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
          "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
layout = db.Layout()
layout.dbu = 0.00025
end_spacing = 0.040


def box(values):
    x1, y1, x2, y2 = (float(v) for v in values)
    return db.DBox(x1, y1, x2, y2)


def clear_strap_ends(strap, signals):
    for pin in signals:
        if pin.top <= strap.bottom or pin.bottom >= strap.top:
            continue
        if 0 < strap.left - pin.right < end_spacing:
            strap = db.DBox(pin.right + end_spacing, strap.bottom, strap.right, strap.top)
        elif 0 < pin.left - strap.right < end_spacing:
            strap = db.DBox(strap.left, strap.bottom, pin.left - end_spacing, strap.top)
    return strap


for lef in lefs.split():
    cell = None
    section = None
    pin = None
    layer = None
    pin_layers = set()
    obstructions = []
    pin_shapes = []
    supply = False
    for line in open(lef):
        words = line.replace(";", " ").split()
        if not words or words[0] == "PROPERTYDEFINITIONS":
            cell = None if words else cell
            continue
        if words[0] == "MACRO" and len(words) == 2:
            cell = layout.create_cell(words[1])
        elif cell is None:
            continue
        elif words[0] == "SIZE":
            cell.shapes(layout.layer(100, 0)).insert(db.DBox(0, 0, float(words[1]), float(words[3])))
        elif words[0] == "PIN":
            section, pin, supply = "pin", words[1], False
        elif words[0] == "USE" and section == "pin":
            supply = words[1] in ("POWER", "GROUND")
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = layers.get(words[1])
        elif words[0] == "RECT" and layer is not None:
            shape = box(words[1:5])
            if section == "pin":
                pin_layers.add(layer)
                pin_shapes.append((pin, supply, layer, shape))
            else:
                obstructions.append((layer, shape))
        elif words[0] == "END" and len(words) > 1 and words[1] == cell.name:
            for pin, supply, layer, shape in pin_shapes:
                if supply:
                    signals = [other for _, other_supply, other_layer, other in pin_shapes
                               if not other_supply and other_layer == layer]
                    shape = clear_strap_ends(shape, signals)
                cell.shapes(layout.layer(layer, 0)).insert(shape)
                cell.shapes(layout.layer(layer, 251)).insert(db.DText(pin, db.DTrans(shape.center().x, shape.center().y)))
            for layer, shape in obstructions:
                if layer not in pin_layers:
                    cell.shapes(layout.layer(layer, 0)).insert(shape)
            pin_layers = set()
            obstructions = []
            pin_shapes = []
            cell = None

layout.write(out)
