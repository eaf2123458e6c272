# small picture of the routed block for the README, from its GDS
import sys
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")

# cells and routing up to M5 (GDS layers below 60); the upper grid and the labels hide the rest
shown = 0
it = view.begin_layers()
while not it.at_end():
    props = it.current()
    layer = props.source_layer
    props.visible = 0 < layer < 60
    props.dither_pattern = 0 if props.visible else props.dither_pattern
    view.set_layer_properties(it, props)
    shown += props.visible
    it.next()
if shown == 0:
    sys.exit("no layer left to draw")
view.zoom_fit()
view.save_image(png, 560, 960)
