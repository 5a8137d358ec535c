# -----------------------------------------------------------------------------
# picture.py : small PNG of the chip's placement from its DEF
# -----------------------------------------------------------------------------
#
# python3 picture.py CHIP.def OUTPUT.png LEF...

import re
import sys

import klayout.db as db
import klayout.lay as lay

placed, output, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (235/0)"
options.lefdef_config.macro_resolution_mode = 1
source = db.Layout()
source.read(placed, options)
top = source.top_cell()

# =============================================================================
# Outlines by kind
# =============================================================================

picture = db.Layout()
picture.dbu = source.dbu
sheet = picture.create_cell("vmc_chip")
kinds = ["die", "pad", "bond", "blockage", "macro", "cell", "sequential"]
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}

def kind_of(master):
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if master.startswith("bondpad"):
        return "bond"
    if master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Corner") or master.startswith("sg13g2_Filler"):
        return "pad"
    if re.match(r"sg13g2_(s?df|dl)", master):
        return "sequential"
    return "cell"

# Vias of the supply wiring come in as cells too and are left out, and so
# are the filler cells of a finished chip.
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA") or instance.cell.name.startswith("sg13g2_fill"):
        continue
    kind = kind_of(instance.cell.name)
    sheet.shapes(layers[kind]).insert(instance.bbox())

text = open(placed).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = 1.0 / (units * source.dbu)
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
sheet.shapes(layers["die"]).insert(db.Box(*[round(value * scale) for value in die]))
blockages = text[text.find("BLOCKAGES"):text.find("END BLOCKAGES")]
for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages):
    sheet.shapes(layers["blockage"]).insert(db.Box(*[round(int(value) * scale) for value in box]))

# =============================================================================
# Drawing
# =============================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
outlines = output.rsplit(".", 1)[0] + ".gds"
picture.write(outlines)
index = view.load_layout(outlines, True)
view.clear_layers()
styles = {"die": (0x000000, 0xffffff, 1), "pad": (0xb06000, 0xf0a040, 0),
          "bond": (0x806000, 0xd8c080, 0), "blockage": (0xa0a0a0, 0xe0e0e0, 0),
          "macro": (0x204060, 0x6080a0, 0), "cell": (0x2060c0, 0x2060c0, 0),
          "sequential": (0xc02020, 0xc02020, 0)}
for kind in kinds:
    frame, fill, hollow = styles[kind]
    node = lay.LayerPropertiesNode()
    node.source = f"{kinds.index(kind) + 1}/0@{index + 1}"
    node.frame_color, node.fill_color = frame, fill
    node.dither_pattern = 1 if hollow else 0
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.select_cell(sheet.cell_index(), index)
view.max_hier()
view.zoom_fit()
view.save_image(output, 800, 800)
