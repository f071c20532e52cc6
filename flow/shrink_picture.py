# Small copy of a layout picture

import pya

# Scale down and keep 256 colours, which keeps the file small
image = pya.QImage(source)
image = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
image = image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if not image.save(target, "PNG"):
    raise RuntimeError(f"cannot write {target}")
print(f"picture: {target}, {image.width()} x {image.height()}")
