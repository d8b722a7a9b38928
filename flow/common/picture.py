import pya

# the whole routed block as the kit's layer table shows it, without labels
view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(gds, 0)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image_with_options(image, int(width), int(height), 0, 0, 0, pya.DBox(), False)
