# Writes a small picture of a placed or routed DEF with its LEFs:
# make picture, or klayout -zz -r scripts/layout_picture.py -rd def_file=FILE -rd lefs=A.lef,B.lef -rd png=OUT.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 500, 700)
