# Picture of a merged GDS

import sys

import klayout.lay as lay

gds_file, image_file, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# Load the layout on a black ground
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, 0)

# Show M2 to M7 only, by their GDS layer numbers, one solid colour each
view.clear_layers()
colours = {20: 0x4060FF, 30: 0x40C040, 40: 0xE0A020, 50: 0xC040C0, 60: 0x40C0C0, 70: 0xFF6060}
for layer, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Draw every level of the hierarchy and write the image
view.max_hier()
view.zoom_fit()
view.save_image(image_file, width, height)
print(f"gds_picture: wrote {image_file} ({width} x {height}) from {gds_file}")
