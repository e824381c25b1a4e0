# Layout picture from a DEF and its LEFs
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd lefs=A,B,... -rd png=FILE
import pya

print("picture: reading " + globals()["def"])

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split(",")
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# save the picture
view.save_image(png, 900, 600)
print("picture: wrote %s" % png)
