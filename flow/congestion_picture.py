import re
import struct
import sys
import zlib

report_file, floorplan_file, image_file = sys.argv[1], sys.argv[2], sys.argv[3]
scale = 0.3    # pixels per um

# OUTLINE AND MACROS
floorplan = open(floorplan_file).read()
die_width, die_height = map(float, re.search(r"die ([\d.]+) x ([\d.]+)", floorplan).groups())
macros = [tuple(map(float, box)) for box in
          re.findall(r"u_macro\s+\S+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", floorplan)]
width, height = int(die_width * scale) + 1, int(die_height * scale) + 1

# OVERFLOW BY PIXEL
overflow = [[0.0] * width for _ in range(height)]
entries = 0
for entry in open(report_file).read().split("violation type:")[1:]:
    box = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\)", entry)
    amount = re.search(r"overflow:\s*(\d+)", entry)
    if not box or not amount:
        raise SystemExit(f"unparsed entry in {report_file}: {entry[:200]}")
    x0, y0, x1, y1 = map(float, box.groups())
    entries += 1
    for row in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
        for column in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
            overflow[row][column] += float(amount.group(1))
if entries == 0:
    raise SystemExit(f"no congestion entries in {report_file}")
peak = max(max(row) for row in overflow)

# PIXELS
# Red deepens with the square root of the overflow, so that single units still show beside the peak.
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        if overflow[row][column] > 0:
            shade = int(200 * (1 - (overflow[row][column] / peak) ** 0.5))
            pixels[row][column] = (255, shade, shade)
for x0, y0, x1, y1 in macros:
    left, bottom, right, top = int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale)
    for column in range(left, right + 1):
        pixels[bottom][column] = pixels[top][column] = (40, 60, 120)
    for row in range(bottom, top + 1):
        pixels[row][left] = pixels[row][right] = (40, 60, 120)

# PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

raw = b"".join(b"\x00" + bytes(value for pixel in pixels[height - 1 - row] for value in pixel) for row in range(height))
with open(image_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"{entries} entries, peak {peak:.0f} per pixel, {width} x {height} pixels")
