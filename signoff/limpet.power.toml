# Written by flow/power_sources.py from the feed points of flow/pdn.tcl (make power-sources).
# The block is fed at both ends of every met5 strap, on the west and east edges.
[power]
sources.VPWR = [
    ["met5", 1.000, 1548.360],
    ["met5", 2177.100, 1548.360],
    ["met5", 1.000, 1521.160],
    ["met5", 2177.100, 1521.160],
    ["met5", 1.000, 1493.960],
    ["met5", 2177.100, 1493.960],
    ["met5", 1.000, 1466.760],
    ["met5", 2177.100, 1466.760],
    ["met5", 1.000, 1439.560],
    ["met5", 2177.100, 1439.560],
    ["met5", 1.000, 1412.360],
    ["met5", 2177.100, 1412.360],
    ["met5", 1.000, 1385.160],
    ["met5", 2177.100, 1385.160],
    ["met5", 1.000, 1357.960],
    ["met5", 2177.100, 1357.960],
    ["met5", 1.000, 1330.760],
    ["met5", 2177.100, 1330.760],
    ["met5", 1.000, 1303.560],
    ["met5", 2177.100, 1303.560],
    ["met5", 1.000, 1276.360],
    ["met5", 2177.100, 1276.360],
    ["met5", 1.000, 1249.160],
    ["met5", 2177.100, 1249.160],
    ["met5", 1.000, 1221.960],
    ["met5", 2177.100, 1221.960],
    ["met5", 1.000, 1194.760],
    ["met5", 2177.100, 1194.760],
    ["met5", 1.000, 1167.560],
    ["met5", 2177.100, 1167.560],
    ["met5", 1.000, 1140.360],
    ["met5", 2177.100, 1140.360],
    ["met5", 1.000, 1113.160],
    ["met5", 2177.100, 1113.160],
    ["met5", 1.000, 1085.960],
    ["met5", 2177.100, 1085.960],
    ["met5", 1.000, 1058.760],
    ["met5", 2177.100, 1058.760],
    ["met5", 1.000, 1031.560],
    ["met5", 2177.100, 1031.560],
    ["met5", 1.000, 1004.360],
    ["met5", 2177.100, 1004.360],
    ["met5", 1.000, 977.160],
    ["met5", 2177.100, 977.160],
    ["met5", 1.000, 949.960],
    ["met5", 2177.100, 949.960],
    ["met5", 1.000, 922.760],
    ["met5", 2177.100, 922.760],
    ["met5", 1.000, 895.560],
    ["met5", 2177.100, 895.560],
    ["met5", 1.000, 868.360],
    ["met5", 2177.100, 868.360],
    ["met5", 1.000, 841.160],
    ["met5", 2177.100, 841.160],
    ["met5", 1.000, 813.960],
    ["met5", 2177.100, 813.960],
    ["met5", 1.000, 786.760],
    ["met5", 2177.100, 786.760],
    ["met5", 1.000, 759.560],
    ["met5", 2177.100, 759.560],
    ["met5", 1.000, 732.360],
    ["met5", 2177.100, 732.360],
    ["met5", 1.000, 705.160],
    ["met5", 2177.100, 705.160],
    ["met5", 1.000, 677.960],
    ["met5", 2177.100, 677.960],
    ["met5", 1.000, 650.760],
    ["met5", 2177.100, 650.760],
    ["met5", 1.000, 623.560],
    ["met5", 2177.100, 623.560],
    ["met5", 1.000, 596.360],
    ["met5", 2177.100, 596.360],
    ["met5", 1.000, 569.160],
    ["met5", 2177.100, 569.160],
    ["met5", 1.000, 541.960],
    ["met5", 2177.100, 541.960],
    ["met5", 1.000, 514.760],
    ["met5", 2177.100, 514.760],
    ["met5", 1.000, 487.560],
    ["met5", 2177.100, 487.560],
    ["met5", 1.000, 460.360],
    ["met5", 2177.100, 460.360],
    ["met5", 1.000, 433.160],
    ["met5", 2177.100, 433.160],
    ["met5", 1.000, 405.960],
    ["met5", 2177.100, 405.960],
    ["met5", 1.000, 378.760],
    ["met5", 2177.100, 378.760],
    ["met5", 1.000, 351.560],
    ["met5", 2177.100, 351.560],
    ["met5", 1.000, 324.360],
    ["met5", 2177.100, 324.360],
    ["met5", 1.000, 297.160],
    ["met5", 2177.100, 297.160],
    ["met5", 1.000, 269.960],
    ["met5", 2177.100, 269.960],
    ["met5", 1.000, 242.760],
    ["met5", 2177.100, 242.760],
    ["met5", 1.000, 215.560],
    ["met5", 2177.100, 215.560],
    ["met5", 1.000, 188.360],
    ["met5", 2177.100, 188.360],
    ["met5", 1.000, 161.160],
    ["met5", 2177.100, 161.160],
    ["met5", 1.000, 133.960],
    ["met5", 2177.100, 133.960],
    ["met5", 1.000, 106.760],
    ["met5", 2177.100, 106.760],
    ["met5", 1.000, 79.560],
    ["met5", 2177.100, 79.560],
    ["met5", 1.000, 52.360],
    ["met5", 2177.100, 52.360],
    ["met5", 1.000, 25.160],
    ["met5", 2177.100, 25.160],
]
sources.VGND = [
    ["met5", 1.000, 1544.960],
    ["met5", 2177.100, 1544.960],
    ["met5", 1.000, 1517.760],
    ["met5", 2177.100, 1517.760],
    ["met5", 1.000, 1490.560],
    ["met5", 2177.100, 1490.560],
    ["met5", 1.000, 1463.360],
    ["met5", 2177.100, 1463.360],
    ["met5", 1.000, 1436.160],
    ["met5", 2177.100, 1436.160],
    ["met5", 1.000, 1408.960],
    ["met5", 2177.100, 1408.960],
    ["met5", 1.000, 1381.760],
    ["met5", 2177.100, 1381.760],
    ["met5", 1.000, 1354.560],
    ["met5", 2177.100, 1354.560],
    ["met5", 1.000, 1327.360],
    ["met5", 2177.100, 1327.360],
    ["met5", 1.000, 1300.160],
    ["met5", 2177.100, 1300.160],
    ["met5", 1.000, 1272.960],
    ["met5", 2177.100, 1272.960],
    ["met5", 1.000, 1245.760],
    ["met5", 2177.100, 1245.760],
    ["met5", 1.000, 1218.560],
    ["met5", 2177.100, 1218.560],
    ["met5", 1.000, 1191.360],
    ["met5", 2177.100, 1191.360],
    ["met5", 1.000, 1164.160],
    ["met5", 2177.100, 1164.160],
    ["met5", 1.000, 1136.960],
    ["met5", 2177.100, 1136.960],
    ["met5", 1.000, 1109.760],
    ["met5", 2177.100, 1109.760],
    ["met5", 1.000, 1082.560],
    ["met5", 2177.100, 1082.560],
    ["met5", 1.000, 1055.360],
    ["met5", 2177.100, 1055.360],
    ["met5", 1.000, 1028.160],
    ["met5", 2177.100, 1028.160],
    ["met5", 1.000, 1000.960],
    ["met5", 2177.100, 1000.960],
    ["met5", 1.000, 973.760],
    ["met5", 2177.100, 973.760],
    ["met5", 1.000, 946.560],
    ["met5", 2177.100, 946.560],
    ["met5", 1.000, 919.360],
    ["met5", 2177.100, 919.360],
    ["met5", 1.000, 892.160],
    ["met5", 2177.100, 892.160],
    ["met5", 1.000, 864.960],
    ["met5", 2177.100, 864.960],
    ["met5", 1.000, 837.760],
    ["met5", 2177.100, 837.760],
    ["met5", 1.000, 810.560],
    ["met5", 2177.100, 810.560],
    ["met5", 1.000, 783.360],
    ["met5", 2177.100, 783.360],
    ["met5", 1.000, 756.160],
    ["met5", 2177.100, 756.160],
    ["met5", 1.000, 728.960],
    ["met5", 2177.100, 728.960],
    ["met5", 1.000, 701.760],
    ["met5", 2177.100, 701.760],
    ["met5", 1.000, 674.560],
    ["met5", 2177.100, 674.560],
    ["met5", 1.000, 647.360],
    ["met5", 2177.100, 647.360],
    ["met5", 1.000, 620.160],
    ["met5", 2177.100, 620.160],
    ["met5", 1.000, 592.960],
    ["met5", 2177.100, 592.960],
    ["met5", 1.000, 565.760],
    ["met5", 2177.100, 565.760],
    ["met5", 1.000, 538.560],
    ["met5", 2177.100, 538.560],
    ["met5", 1.000, 511.360],
    ["met5", 2177.100, 511.360],
    ["met5", 1.000, 484.160],
    ["met5", 2177.100, 484.160],
    ["met5", 1.000, 456.960],
    ["met5", 2177.100, 456.960],
    ["met5", 1.000, 429.760],
    ["met5", 2177.100, 429.760],
    ["met5", 1.000, 402.560],
    ["met5", 2177.100, 402.560],
    ["met5", 1.000, 375.360],
    ["met5", 2177.100, 375.360],
    ["met5", 1.000, 348.160],
    ["met5", 2177.100, 348.160],
    ["met5", 1.000, 320.960],
    ["met5", 2177.100, 320.960],
    ["met5", 1.000, 293.760],
    ["met5", 2177.100, 293.760],
    ["met5", 1.000, 266.560],
    ["met5", 2177.100, 266.560],
    ["met5", 1.000, 239.360],
    ["met5", 2177.100, 239.360],
    ["met5", 1.000, 212.160],
    ["met5", 2177.100, 212.160],
    ["met5", 1.000, 184.960],
    ["met5", 2177.100, 184.960],
    ["met5", 1.000, 157.760],
    ["met5", 2177.100, 157.760],
    ["met5", 1.000, 130.560],
    ["met5", 2177.100, 130.560],
    ["met5", 1.000, 103.360],
    ["met5", 2177.100, 103.360],
    ["met5", 1.000, 76.160],
    ["met5", 2177.100, 76.160],
    ["met5", 1.000, 48.960],
    ["met5", 2177.100, 48.960],
    ["met5", 1.000, 21.760],
    ["met5", 2177.100, 21.760],
]
