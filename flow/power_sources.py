"""Write the sign-off power sources from the grid's feed points (flow/pdn.tcl writes them)."""
import sys

points = {}
with open(sys.argv[1]) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"unreadable feed point: {line!r}")
        net, layer, x, y = fields
        points.setdefault(net, []).append(f'["{layer}", {float(x):.3f}, {float(y):.3f}]')

if sorted(points) != ["VGND", "VPWR"]:
    sys.exit(f"feed points for {sorted(points)}, expected VGND and VPWR")

with open(sys.argv[2], "w") as out:
    out.write("# Written by flow/power_sources.py from the feed points of flow/pdn.tcl (make power-sources).\n")
    out.write("# The block is fed at both ends of every met5 strap, on the west and east edges.\n")
    out.write("[power]\n")
    for net in ("VPWR", "VGND"):
        out.write(f"sources.{net} = [\n")
        for point in points[net]:
            out.write(f"    {point},\n")
        out.write("]\n")
