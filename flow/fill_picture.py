# Metal fill picture

import pya

# Panels: layer name, GDS layer, window (um), colours of drawn metal and fill
PANELS = [
    ("Metal2", 10, (1000.0, 300.0, 160.0, 100.0), (40, 60, 160), (240, 150, 40)),
    ("TopMetal1", 126, (900.0, 300.0, 480.0, 300.0), (40, 60, 160), (240, 150, 40)),
]
FILL_DATATYPE = 22

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu
panel_width = int(width) // len(PANELS)
panel_height = int(panel_width * 100.0 / 160.0)
image = pya.QImage(panel_width * len(PANELS), panel_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)

for position, (name, number, (x0, y0, window_width, window_height), metal_colour, fill_colour) in enumerate(PANELS):

    # Cut the layer's drawn metal and fill to the window
    window = pya.Region(pya.DBox(x0, y0, x0 + window_width, y0 + window_height).to_itype(dbu))
    drawn = pya.Region()
    fill = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or info.datatype in (23, 24, 25):
            continue
        shapes = pya.Region(top.begin_shapes_rec_overlapping(index, window.bbox())) & window
        if info.datatype == FILL_DATATYPE:
            fill += shapes
        else:
            drawn += shapes
    factor = min(panel_width / window_width, panel_height / window_height)
    left = position * panel_width

    # Paint the drawn metal, then the fill
    for region, colour in ((drawn.merged(), metal_colour), (fill, fill_colour)):
        for polygon in region.each():
            for part in pya.Region(polygon).decompose_trapezoids_to_region().each():
                box = part.bbox()
                x = (box.left * dbu - x0) * factor
                y = (box.top * dbu - y0) * factor
                painter.fillRect(pya.QRect(int(left + x), int(panel_height - y), max(1, int(box.width() * dbu * factor)),
                                           max(1, int(box.height() * dbu * factor))), pya.QColor(*colour))
    painter.setPen(pya.QColor(0, 0, 0))
    painter.drawRect(pya.QRect(left, 0, panel_width - 1, panel_height - 1))
    print(f"picture: {name}, {window_width:g} x {window_height:g} um at ({x0:g}, {y0:g}): {drawn.count()} drawn shapes"
          f" and {fill.count()} fill shapes")

painter.end()
if not image.save(target, "PNG"):
    raise RuntimeError(f"cannot write {target}")
print(f"picture: {target}, {image.width()} x {image.height()}")
