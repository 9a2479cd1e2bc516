"""Draws the global router's congestion report of the top as an ImageMagick script."""
import re
import sys

report, outline, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
width, height, side, west, band, spine, channel = (float(v) for v in outline.split(","))

# OVERFLOW PER GCELL
cells = {}
pattern = re.compile(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
text = open(report).read()
for overflow, x0, y0, x1, y1 in pattern.findall(text.replace("\n\t", " ")):
    key = (float(x0), float(y0), float(x1), float(y1))
    cells[key] = cells.get(key, 0) + int(overflow)

# DRAWING
def box(x0, y0, x1, y1):
    return f"rectangle {x0 * scale:.1f},{(height - y1) * scale:.1f} {x1 * scale:.1f},{(height - y0) * scale:.1f}"

print(f"viewbox 0 0 {width * scale:.0f} {height * scale:.0f}")
print(f"fill black rectangle 0,0 {width * scale:.0f},{height * scale:.0f}")
print("fill none stroke gray40")
for row_y in (band, band + side + spine):
    for column in range(4):
        x = west + column * (side + channel)
        print(box(x, row_y, x + side, row_y + side))
print("stroke none")
for (x0, y0, x1, y1), overflow in cells.items():
    shade = min(255, 80 + 35 * overflow)
    print(f"fill rgb({shade},{max(0, 200 - 40 * overflow)},0)")
    print(box(x0, y0, x1, y1))
