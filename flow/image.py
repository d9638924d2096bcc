# ==============================================================================
# image.py  Picture of a placed design from its instance boxes
# ==============================================================================

# Usage: klayout -zz -r flow/image.py -rd boxes=BOXES -rd image=PNG

import pya

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("fluting")

# Units in the order of the stream, then the rest
colors = {
    "die": 0x000000, "macro": 0x9a9a9a, "pin": 0xd02020,
    "u_ingress": 0x1f77b4, "u_fit_engine": 0xff7f0e, "u_impulse_detector": 0x2ca02c,
    "u_erasure_unit": 0x9467bd, "u_reconstruction": 0xd62728, "u_tone_buffer": 0x8c564b,
    "u_reg_file": 0xe377c2, "u_bus_bridge": 0x17becf, "u_ahb_slave": 0xbcbd22,
    "u_basis": 0x8c564b, "u_tone_map": 0x8c564b, "u_erasure_map": 0x8c564b,
}
layers = {}
with open(boxes) as source:
    for line in source:
        group, x1, y1, x2, y2 = line.split()
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
        if group == "die":
            top.shapes(layers[group]).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                        pya.DPoint(box.right, box.bottom), box.p1], 2.0))
        else:
            top.shapes(layers[group]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer in view.each_layer():
    name = layout.get_info(layer.layer_index()).name
    color = colors.get(name, 0x7f7f7f)
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = 0
    layer.width = 0
view.max_hier()
view.zoom_fit()
view.save_image(image, 1100, 850)
