import os
import re
import subprocess
import sys

import numpy as np

def_path = os.environ["PICTURE_DEF"]
report_path = os.environ["PICTURE_REPORT"]
png_path = os.environ["PICTURE_PNG"]
scale = 0.25   # pixels per micron

# OUTLINE AND SRAMS
text = open(def_path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
width_um, height_um = int(die.group(3)) / units, int(die.group(4)) / units
width, height = int(width_um * scale) + 1, int(height_um * scale) + 1
image = np.full((height, width, 3), 245, dtype=np.uint8)

sram_width, sram_height = 683.10, 416.54
srams = re.findall(r"^\s*- \S+ sky130_sram_2kbyte_1rw1r_32x512_8 .*?\( (\d+) (\d+) \)", text, re.M)
if len(srams) != 8:
    sys.exit(f"found {len(srams)} SRAMs in {def_path}, expected 8")
for x, y in srams:
    x0, y0 = int(int(x) / units * scale), int(int(y) / units * scale)
    image[height - 1 - (y0 + int(sram_height * scale)):height - 1 - y0, x0:x0 + int(sram_width * scale)] = (150, 150, 150)

# OVERFLOW
# Each gcell edge over its adjusted capacity is drawn at its place, darker for more tracks over
report = open(report_path).read()
edges = re.findall(r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
for over, x1, y1, x2, y2 in edges:
    x1, y1, x2, y2 = (int(float(value) * scale) for value in (x1, y1, x2, y2))
    shade = max(0, 220 - 60 * int(over))
    image[height - 1 - y2 - 1:height - 1 - y1 + 1, x1 - 1:x2 + 1] = (220, shade, shade // 2)
print(f"{len(edges)} gcell edges over the adjusted capacity")

# PNG
ppm = png_path + ".ppm"
with open(ppm, "wb") as output:
    output.write(f"P6 {width} {height} 255\n".encode())
    output.write(image.tobytes())
subprocess.run(["convert", ppm, "-colors", "32", "PNG8:" + png_path], check=True)
os.remove(ppm)
