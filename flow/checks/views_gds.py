"""Outline, pin shapes and pin labels of the hand-off GDS, as JSON for flow/checks/views.py."""
import json
import os
import re
import sys

import klayout.db as db

gds, output = sys.argv[1:3]
technology = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")

# GDS numbers of each metal's pin and label layers, from the kit's layer map
with open(technology) as file:
    pairs = re.findall(r"'(M\d)\.(PIN|LABEL) : (\d+)/(\d+)'", file.read())
if not pairs:
    sys.exit(f"views_gds: no pin layers in {technology}")
purposes = {(int(number), int(datatype)): (metal, purpose) for metal, purpose, number, datatype in pairs}

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"views_gds: {gds} has {len(tops)} top cells")
top = tops[0]
box = top.dbbox()

shapes = {}
labels = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = purposes.get((info.layer, info.datatype))
    if not key:
        continue
    metal, purpose = key
    for shape in top.shapes(index).each():
        if purpose == "PIN" and shape.is_box():
            found = shape.dbox
            shapes.setdefault(metal, []).append([found.left, found.bottom, found.right, found.top])
        elif purpose == "LABEL" and shape.is_text():
            text = shape.dtext
            labels.append({"text": text.string, "layer": metal, "x": text.x, "y": text.y})

with open(output, "w") as file:
    json.dump({"gds": gds, "top": top.name, "box": [box.left, box.bottom, box.right, box.top],
               "pin_shapes": shapes, "labels": labels}, file, indent=1)
print(f"views_gds: {top.name} {box.width():.3f} x {box.height():.3f} um, "
      f"{sum(len(found) for found in shapes.values())} pin shapes, {len(labels)} labels")
