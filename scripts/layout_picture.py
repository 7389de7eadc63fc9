# Writes a small picture of a placed or routed DEF with its LEFs:
# make picture, or klayout -zz -r scripts/layout_picture.py -rd def_file=FILE -rd lefs=A.lef,B.lef -rd png=OUT.png
# With -rd marks=FILE, each line "x1 y1 x2 y2 kind" (microns; kind pool or used) is drawn as a frame on top, in red
# for pool and in blue for used, so that the spare clusters show on a routed layout.
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
view.max_hier()

try:
    marks
except NameError:
    marks = ""
if marks:
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    colours = {"pool": 0xE00000, "used": 0x0040FF}
    layers = {kind: layout.layer(pya.LayerInfo(10000 + number, 0, kind)) for number, kind in enumerate(colours)}
    count = 0
    with open(marks) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or words[4] not in colours:
                raise ValueError(f"unread line in {marks}: {line.strip()}")
            x1, y1, x2, y2 = (float(value) for value in words[:4])
            box = pya.DBox(x1, y1, x2, y2)
            # a frame 0.6 um wide, so that it shows at the picture's scale
            frame = pya.Region(box.to_itype(layout.dbu)) - pya.Region(box.enlarged(-0.6, -0.6).to_itype(layout.dbu))
            top.shapes(layers[words[4]]).insert(frame)
            count += 1
    if count == 0:
        raise ValueError(f"no marks in {marks}")
    for kind, colour in colours.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{10000 + list(colours).index(kind)}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 500, 700)
