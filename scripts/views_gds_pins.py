# Pin shapes and labels at the top of the block's GDS, for the views read-back
# (klayout -b -r views_gds_pins.py -rd gds=... -rd layers=... -rd out=...)
import re
import xml.etree.ElementTree as tree

import pya

# pin and label layers by the kit's layer properties
pin_layers = {}
label_layers = {}
for entry in tree.parse(layers).getroot().iter("properties"):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(pin|label)\s*", entry.findtext("name") or "")
    if not match:
        continue
    layer, datatype, name, purpose = match.groups()
    target = pin_layers if purpose == "pin" else label_layers
    target[(int(layer), int(datatype))] = name
if not pin_layers or not label_layers:
    raise RuntimeError(f"views_gds_pins: no pin or label layers in {layers}")

layout = pya.Layout()
layout.read(gds)
if len(layout.top_cells()) != 1:
    raise RuntimeError(f"views_gds_pins: {gds} has {len(layout.top_cells())} top cells")
top = layout.top_cell()

lines = [f"cell {top.name}", f"dbu {layout.dbu}"]
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    for shape in top.shapes(index).each():
        if key in pin_layers and not shape.is_text():
            box = shape.bbox()
            lines.append(f"pin {pin_layers[key]} {box.left} {box.bottom} {box.right} {box.top}")
        elif key in label_layers and shape.is_text():
            text = shape.text
            if re.search(r"\s", text.string):
                raise RuntimeError(f"views_gds_pins: label '{text.string}' has white space")
            place = text.trans.disp
            lines.append(f"label {text.string} {label_layers[key]} {place.x} {place.y}")

with open(out, "w") as result:
    result.write("\n".join(lines) + "\n")
print(f"views_gds_pins: {sum(line.startswith('pin ') for line in lines)} pin shapes and "
      f"{sum(line.startswith('label ') for line in lines)} labels at the top of {top.name}")
