# Spare cells picture

import re
import pya

# Read the macro sizes from their abstracts
sizes = {}
for lef in lefs.split():
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# Read the die, the macros and the spares from the DEF
text = open(source).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / scale for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).group(1, 2, 3, 4)]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
macros = []
spares = {}
for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", components):
    if master.startswith("RM_"):
        macros.append((name, master, int(x) / scale, int(y) / scale))
    elif name.startswith("spare_") and "_tie_" not in name:
        spares[name] = (int(x) / scale, int(y) / scale)

# Tell the spares that a change has joined
# A gate is taken once its output drives a net, a flop once its data input leaves its tie.
nets = text[text.index("\nNETS"):text.index("END NETS")]
taken = set()
for net in nets.split("\n    - ")[1:]:
    net_name = net.split()[0]
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", net):
        if instance in spares:
            if pin == "D" and "_low_" not in net_name:
                taken.add(instance)
            elif pin in ("Y", "X"):
                taken.add(instance)
print(f"picture: {len(spares)} spare cells, {len(taken)} taken")

# Draw the die, the macros and the spares
image_width = int(width)
factor = image_width / (die[2] - die[0])
image_height = int((die[3] - die[1]) * factor)
image = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)

def box(x, y, box_width, box_height):
    return pya.QRect(int(x * factor), int(image_height - (y + box_height) * factor),
                     max(1, int(box_width * factor)), max(1, int(box_height * factor)))

painter.setPen(pya.QColor(0, 0, 0))
painter.drawRect(box(die[0], die[1], die[2] - die[0], die[3] - die[1]))
for name, master, x, y in macros:
    macro_width, macro_height = sizes[master]
    painter.fillRect(box(x, y, macro_width, macro_height), pya.QColor(200, 200, 200))
for name, (x, y) in spares.items():
    if name not in taken:
        painter.fillRect(box(x - 6, y - 6, 12, 12), pya.QColor(60, 110, 220))
for name in sorted(taken):
    x, y = spares[name]
    painter.fillRect(box(x - 12, y - 12, 24, 24), pya.QColor(220, 30, 30))
painter.end()
if not image.save(target, "PNG"):
    raise RuntimeError(f"cannot write {target}")
print(f"picture: {target}, {image.width()} x {image.height()}")
