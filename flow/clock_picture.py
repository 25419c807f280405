import os
import re
import subprocess
import sys

import numpy as np

def_path = os.environ["PICTURE_DEF"]
png_path = os.environ["PICTURE_PNG"]
scale = 0.25   # pixels per micron

# OUTLINE AND SRAMS
text = open(def_path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
width_um, height_um = int(die.group(3)) / units, int(die.group(4)) / units
width, height = int(width_um * scale) + 1, int(height_um * scale) + 1
image = np.full((height, width, 3), 250, dtype=np.uint8)
sram_width, sram_height = 683.10, 416.54
srams = re.findall(r"^\s*- \S+ sky130_sram_2kbyte_1rw1r_32x512_8 .*?\( (\d+) (\d+) \)", text, re.M)
if len(srams) != 8:
    sys.exit(f"found {len(srams)} SRAMs in {def_path}, expected 8")
for x, y in srams:
    x0, y0 = int(int(x) / units * scale), int(int(y) / units * scale)
    image[height - 1 - (y0 + int(sram_height * scale)):height - 1 - y0, x0:x0 + int(sram_width * scale)] = (200, 200, 200)


def draw(x1, y1, x2, y2, colour, thickness):
    x1, x2 = sorted((int(x1 / units * scale), int(x2 / units * scale)))
    y1, y2 = sorted((int(y1 / units * scale), int(y2 / units * scale)))
    image[max(0, height - 1 - y2 - thickness):height - y1 + thickness, max(0, x1 - thickness):x2 + 1 + thickness] = colour


# CLOCK WIRES
# The trunk is drawn in red over the trees below its taps in blue
nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
segments = {"trunk": [], "tree": []}
counts = {"trunk": 0, "tree": 0}
for statement in nets_section.split(";"):
    if "+ USE CLOCK" not in statement:
        continue
    words = statement.split()
    name = words[words.index("-") + 1]
    kind = "trunk" if name.startswith(("trunk", "clock_trunk")) else "tree"
    counts[kind] += 1
    for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        x = y = None
        for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
            next_x = x if px == "*" else int(px)
            next_y = y if py == "*" else int(py)
            if x is not None:
                segments[kind].append((x, y, next_x, next_y))
            x, y = next_x, next_y
for x1, y1, x2, y2 in segments["tree"]:
    draw(x1, y1, x2, y2, (60, 90, 200), 0)
for x1, y1, x2, y2 in segments["trunk"]:
    draw(x1, y1, x2, y2, (200, 30, 30), 2)
if not counts["trunk"]:
    sys.exit(f"no trunk net among the clock nets of {def_path}")
print(f"{counts['trunk']} trunk nets and {counts['tree']} tree nets drawn")

# PNG
ppm = png_path + ".ppm"
with open(ppm, "wb") as output:
    output.write(f"P6 {width} {height} 255\n".encode())
    output.write(image.tobytes())
subprocess.run(["convert", ppm, "-colors", "32", "PNG8:" + png_path], check=True)
os.remove(ppm)
