"""Blockages on met4 along the two long faces of an SRAM macro, between the pins.

The kit's abstract blocks met4 from 0.62 um inside each face, so a band of free met4 runs along the face past the
pins. On a turned macro that band runs in met4's preferred direction, and the router drew pin stubs along it that
crossed the neighbouring pins (runs/eighth-pass.rst). The blockages fill the band between pins that lie at least
two spacings plus a minimum width apart, and keep one spacing from every pin.

Usage: sram_face_obs.py LEF > LEF_WITH_BLOCKAGES
"""
import re
import sys

LAYER = "met4"
SPACING = 0.30   # met4 minimum spacing, um
WIDTH = 0.30     # met4 minimum width, um


def main(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    obs = re.search(r"^(\s*)OBS\s*$", text, re.M)
    if not obs:
        sys.exit(f"{path}: no OBS")

    # the band's depth is where the kit's own met4 blockage begins along the bottom face
    band = None
    for block in re.finditer(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", text[obs.end():]):
        if block.group(1) != LAYER:
            continue
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", block.group(2)):
            y0 = float(rect[1])
            if 0.0 < y0 < 2.0:
                band = y0 if band is None else min(band, y0)
    if band is None:
        sys.exit(f"{path}: no {LAYER} blockage near the bottom face")

    faces = {"bottom": [], "top": []}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        for layer, rect in re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d. ]+);", body):
            x0, y0, x1, y1 = map(float, rect.split())
            if layer != LAYER:
                continue
            if y0 <= 0.0:
                faces["bottom"].append((x0, x1))
            elif y1 >= height:
                faces["top"].append((x0, x1))
    if not faces["bottom"] or not faces["top"]:
        sys.exit(f"{path}: no {LAYER} pins on both long faces")

    rects = []
    for face, pins in faces.items():
        y0, y1 = (0.0, band) if face == "bottom" else (height - band, height)
        edges = [(-SPACING, -SPACING)] + sorted(pins) + [(width + SPACING, width + SPACING)]
        for (_, left), (right, _) in zip(edges, edges[1:]):
            a, b = left + SPACING, right - SPACING
            if b - a >= WIDTH:
                rects.append((max(a, 0.0), y0, min(b, width), y1))

    indent = obs.group(1)
    lines = [f"{indent}   LAYER  {LAYER} ;"]
    lines += [f"{indent}      RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects]
    sys.stdout.write(text[:obs.end()] + "\n" + "\n".join(lines) + text[obs.end():])
    sys.stderr.write(f"{path}: {len(rects)} {LAYER} blockages in bands of {band} um along both long faces\n")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
