# klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd png=PNG -rd lefs="LEF ..."
# klayout -zz -r scripts/layout_picture.py -rd gds_file=GDS -rd lyp=LYP -rd png=PNG
# draws the committed layout pictures in runs/ from a DEF or the GDS
import pya

view = pya.LayoutView()
if "gds_file" in globals():
    view.load_layout(gds_file, True)
    view.load_layer_props(lyp)
else:
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False
    view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 360)
