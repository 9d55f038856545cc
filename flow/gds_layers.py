import sys

import klayout.db as db

# Layers whose shapes differ between two GDS files of one top cell, by XOR of each layer
top_name, before_path, after_path, report_path = sys.argv[1:5]
threads = int(sys.argv[5]) if len(sys.argv) > 5 else 4

layouts = []
for path in (before_path, after_path):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
before, after = layouts

# Names of the kit's routing layers, as in its KLayout technology
names = {18: "V0", 19: "M1", 20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
         50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}

# Hierarchical regions keep the cells' own shapes out of the comparison unless they differ
store = db.DeepShapeStore()
store.threads = threads
layers = sorted({(info.layer, info.datatype) for layout in layouts for info in
                 (layout.get_info(index) for index in layout.layer_indexes())})
lines = []
differing = []
for layer, datatype in layers:
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    xor = regions[0] ^ regions[1]
    count = xor.count()
    area = xor.area() * before.dbu * before.dbu
    label = f"{names.get(layer, 'layer')} {layer}/{datatype}"
    lines.append(f"{label}: {count} shapes differ, {area:.4f} um2")
    if count:
        differing.append(label.replace(" ", "="))

with open(report_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
    stream.write("layers that differ: " + " ".join(differing) + "\n")
print("layers that differ: " + " ".join(differing))
