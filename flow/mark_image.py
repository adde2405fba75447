# Marks cells of the layout picture whose names match a pattern, such as the pool of spare cells: a ring
# around each group of nearby cells and a dot on each cell. The picture shows the die and nothing else.
import re

import pya

pattern = re.compile(pattern_text)
units = None
die = None
points = []
section = False
with open(def_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(words[index]) / units for index in (2, 3, 6, 7)]
        elif words[0] == "COMPONENTS":
            section = True
        elif section and words[0] == "END":
            break
        elif section and words[0] == "-" and pattern.search(words[1].replace("\\", "")):
            found = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            points.append((int(found.group(1)) / units, int(found.group(2)) / units))
if not points or die is None:
    raise RuntimeError(f"no cell of {def_file} matches {pattern_text}")

picture = pya.PixelBuffer.read_png(image)
scale = picture.width() / (die[2] - die[0])
white = 0xFFFFFFFF
black = 0xFF000000


def dot(x, y, inner, outer, colour):
    column = int((x - die[0]) * scale)
    row = int(picture.height() - (y - die[1]) * scale)
    for dx in range(-outer, outer + 1):
        for dy in range(-outer, outer + 1):
            distance = (dx * dx + dy * dy) ** 0.5
            if inner <= distance <= outer and 0 <= column + dx < picture.width() and 0 <= row + dy < picture.height():
                picture.set_pixel(column + dx, row + dy, colour)


groups = []
for x, y in points:
    for group in groups:
        if abs(group[0] - x) + abs(group[1] - y) < 6:
            break
    else:
        groups.append((x, y))
for x, y in groups:
    dot(x, y, 12, 17, black)
    dot(x, y, 13, 16, white)
for x, y in points:
    dot(x, y, 0, 1, white)
picture.write_png(image)
print(f"mark_image: {len(points)} cells in {len(groups)} groups marked")
