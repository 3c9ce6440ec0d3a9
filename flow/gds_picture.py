"""Draw the GDS as a small PNG for the README and the run records (make picture).

Usage: gds_picture.py LAYOUT.gds OUT.png
"""
import sys

import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: gds_picture.py LAYOUT.gds OUT.png")
view = lay.LayoutView()
view.load_layout(sys.argv[1], 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(sys.argv[2], 800, 600)
