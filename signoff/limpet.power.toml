# Written by flow/power_sources.py from the feed points of flow/pdn.tcl (make power-sources).
# The block is fed at both ends of every met5 strap, on the west and east edges.
[power]
sources.VPWR = [
    ["met5", 1.000, 1686.740],
    ["met5", 2306.360, 1686.740],
    ["met5", 1.000, 1659.540],
    ["met5", 2306.360, 1659.540],
    ["met5", 1.000, 1632.340],
    ["met5", 2306.360, 1632.340],
    ["met5", 1.000, 1605.140],
    ["met5", 2306.360, 1605.140],
    ["met5", 1.000, 1577.940],
    ["met5", 2306.360, 1577.940],
    ["met5", 1.000, 1550.740],
    ["met5", 2306.360, 1550.740],
    ["met5", 1.000, 1523.540],
    ["met5", 2306.360, 1523.540],
    ["met5", 1.000, 1496.340],
    ["met5", 2306.360, 1496.340],
    ["met5", 1.000, 1469.140],
    ["met5", 2306.360, 1469.140],
    ["met5", 1.000, 1441.940],
    ["met5", 2306.360, 1441.940],
    ["met5", 1.000, 1414.740],
    ["met5", 2306.360, 1414.740],
    ["met5", 1.000, 1387.540],
    ["met5", 2306.360, 1387.540],
    ["met5", 1.000, 1360.340],
    ["met5", 2306.360, 1360.340],
    ["met5", 1.000, 1333.140],
    ["met5", 2306.360, 1333.140],
    ["met5", 1.000, 1305.940],
    ["met5", 2306.360, 1305.940],
    ["met5", 1.000, 1278.740],
    ["met5", 2306.360, 1278.740],
    ["met5", 1.000, 1251.540],
    ["met5", 2306.360, 1251.540],
    ["met5", 1.000, 1224.340],
    ["met5", 2306.360, 1224.340],
    ["met5", 1.000, 1197.140],
    ["met5", 2306.360, 1197.140],
    ["met5", 1.000, 1169.940],
    ["met5", 2306.360, 1169.940],
    ["met5", 1.000, 1142.740],
    ["met5", 2306.360, 1142.740],
    ["met5", 1.000, 1115.540],
    ["met5", 2306.360, 1115.540],
    ["met5", 1.000, 1088.340],
    ["met5", 2306.360, 1088.340],
    ["met5", 1.000, 1061.140],
    ["met5", 2306.360, 1061.140],
    ["met5", 1.000, 1033.940],
    ["met5", 2306.360, 1033.940],
    ["met5", 1.000, 1006.740],
    ["met5", 2306.360, 1006.740],
    ["met5", 1.000, 979.540],
    ["met5", 2306.360, 979.540],
    ["met5", 1.000, 952.340],
    ["met5", 2306.360, 952.340],
    ["met5", 1.000, 925.140],
    ["met5", 2306.360, 925.140],
    ["met5", 1.000, 897.940],
    ["met5", 2306.360, 897.940],
    ["met5", 1.000, 870.740],
    ["met5", 2306.360, 870.740],
    ["met5", 1.000, 843.540],
    ["met5", 2306.360, 843.540],
    ["met5", 1.000, 816.340],
    ["met5", 2306.360, 816.340],
    ["met5", 1.000, 789.140],
    ["met5", 2306.360, 789.140],
    ["met5", 1.000, 761.940],
    ["met5", 2306.360, 761.940],
    ["met5", 1.000, 734.740],
    ["met5", 2306.360, 734.740],
    ["met5", 1.000, 707.540],
    ["met5", 2306.360, 707.540],
    ["met5", 1.000, 680.340],
    ["met5", 2306.360, 680.340],
    ["met5", 1.000, 653.140],
    ["met5", 2306.360, 653.140],
    ["met5", 1.000, 625.940],
    ["met5", 2306.360, 625.940],
    ["met5", 1.000, 598.740],
    ["met5", 2306.360, 598.740],
    ["met5", 1.000, 571.540],
    ["met5", 2306.360, 571.540],
    ["met5", 1.000, 544.340],
    ["met5", 2306.360, 544.340],
    ["met5", 1.000, 517.140],
    ["met5", 2306.360, 517.140],
    ["met5", 1.000, 489.940],
    ["met5", 2306.360, 489.940],
    ["met5", 1.000, 462.740],
    ["met5", 2306.360, 462.740],
    ["met5", 1.000, 435.540],
    ["met5", 2306.360, 435.540],
    ["met5", 1.000, 408.340],
    ["met5", 2306.360, 408.340],
    ["met5", 1.000, 381.140],
    ["met5", 2306.360, 381.140],
    ["met5", 1.000, 353.940],
    ["met5", 2306.360, 353.940],
    ["met5", 1.000, 326.740],
    ["met5", 2306.360, 326.740],
    ["met5", 1.000, 299.540],
    ["met5", 2306.360, 299.540],
    ["met5", 1.000, 272.340],
    ["met5", 2306.360, 272.340],
    ["met5", 1.000, 245.140],
    ["met5", 2306.360, 245.140],
    ["met5", 1.000, 217.940],
    ["met5", 2306.360, 217.940],
    ["met5", 1.000, 190.740],
    ["met5", 2306.360, 190.740],
    ["met5", 1.000, 163.540],
    ["met5", 2306.360, 163.540],
    ["met5", 1.000, 136.340],
    ["met5", 2306.360, 136.340],
    ["met5", 1.000, 109.140],
    ["met5", 2306.360, 109.140],
    ["met5", 1.000, 81.940],
    ["met5", 2306.360, 81.940],
    ["met5", 1.000, 54.740],
    ["met5", 2306.360, 54.740],
    ["met5", 1.000, 27.540],
    ["met5", 2306.360, 27.540],
]
sources.VGND = [
    ["met5", 1.000, 1683.340],
    ["met5", 2306.360, 1683.340],
    ["met5", 1.000, 1656.140],
    ["met5", 2306.360, 1656.140],
    ["met5", 1.000, 1628.940],
    ["met5", 2306.360, 1628.940],
    ["met5", 1.000, 1601.740],
    ["met5", 2306.360, 1601.740],
    ["met5", 1.000, 1574.540],
    ["met5", 2306.360, 1574.540],
    ["met5", 1.000, 1547.340],
    ["met5", 2306.360, 1547.340],
    ["met5", 1.000, 1520.140],
    ["met5", 2306.360, 1520.140],
    ["met5", 1.000, 1492.940],
    ["met5", 2306.360, 1492.940],
    ["met5", 1.000, 1465.740],
    ["met5", 2306.360, 1465.740],
    ["met5", 1.000, 1438.540],
    ["met5", 2306.360, 1438.540],
    ["met5", 1.000, 1411.340],
    ["met5", 2306.360, 1411.340],
    ["met5", 1.000, 1384.140],
    ["met5", 2306.360, 1384.140],
    ["met5", 1.000, 1356.940],
    ["met5", 2306.360, 1356.940],
    ["met5", 1.000, 1329.740],
    ["met5", 2306.360, 1329.740],
    ["met5", 1.000, 1302.540],
    ["met5", 2306.360, 1302.540],
    ["met5", 1.000, 1275.340],
    ["met5", 2306.360, 1275.340],
    ["met5", 1.000, 1248.140],
    ["met5", 2306.360, 1248.140],
    ["met5", 1.000, 1220.940],
    ["met5", 2306.360, 1220.940],
    ["met5", 1.000, 1193.740],
    ["met5", 2306.360, 1193.740],
    ["met5", 1.000, 1166.540],
    ["met5", 2306.360, 1166.540],
    ["met5", 1.000, 1139.340],
    ["met5", 2306.360, 1139.340],
    ["met5", 1.000, 1112.140],
    ["met5", 2306.360, 1112.140],
    ["met5", 1.000, 1084.940],
    ["met5", 2306.360, 1084.940],
    ["met5", 1.000, 1057.740],
    ["met5", 2306.360, 1057.740],
    ["met5", 1.000, 1030.540],
    ["met5", 2306.360, 1030.540],
    ["met5", 1.000, 1003.340],
    ["met5", 2306.360, 1003.340],
    ["met5", 1.000, 976.140],
    ["met5", 2306.360, 976.140],
    ["met5", 1.000, 948.940],
    ["met5", 2306.360, 948.940],
    ["met5", 1.000, 921.740],
    ["met5", 2306.360, 921.740],
    ["met5", 1.000, 894.540],
    ["met5", 2306.360, 894.540],
    ["met5", 1.000, 867.340],
    ["met5", 2306.360, 867.340],
    ["met5", 1.000, 840.140],
    ["met5", 2306.360, 840.140],
    ["met5", 1.000, 812.940],
    ["met5", 2306.360, 812.940],
    ["met5", 1.000, 785.740],
    ["met5", 2306.360, 785.740],
    ["met5", 1.000, 758.540],
    ["met5", 2306.360, 758.540],
    ["met5", 1.000, 731.340],
    ["met5", 2306.360, 731.340],
    ["met5", 1.000, 704.140],
    ["met5", 2306.360, 704.140],
    ["met5", 1.000, 676.940],
    ["met5", 2306.360, 676.940],
    ["met5", 1.000, 649.740],
    ["met5", 2306.360, 649.740],
    ["met5", 1.000, 622.540],
    ["met5", 2306.360, 622.540],
    ["met5", 1.000, 595.340],
    ["met5", 2306.360, 595.340],
    ["met5", 1.000, 568.140],
    ["met5", 2306.360, 568.140],
    ["met5", 1.000, 540.940],
    ["met5", 2306.360, 540.940],
    ["met5", 1.000, 513.740],
    ["met5", 2306.360, 513.740],
    ["met5", 1.000, 486.540],
    ["met5", 2306.360, 486.540],
    ["met5", 1.000, 459.340],
    ["met5", 2306.360, 459.340],
    ["met5", 1.000, 432.140],
    ["met5", 2306.360, 432.140],
    ["met5", 1.000, 404.940],
    ["met5", 2306.360, 404.940],
    ["met5", 1.000, 377.740],
    ["met5", 2306.360, 377.740],
    ["met5", 1.000, 350.540],
    ["met5", 2306.360, 350.540],
    ["met5", 1.000, 323.340],
    ["met5", 2306.360, 323.340],
    ["met5", 1.000, 296.140],
    ["met5", 2306.360, 296.140],
    ["met5", 1.000, 268.940],
    ["met5", 2306.360, 268.940],
    ["met5", 1.000, 241.740],
    ["met5", 2306.360, 241.740],
    ["met5", 1.000, 214.540],
    ["met5", 2306.360, 214.540],
    ["met5", 1.000, 187.340],
    ["met5", 2306.360, 187.340],
    ["met5", 1.000, 160.140],
    ["met5", 2306.360, 160.140],
    ["met5", 1.000, 132.940],
    ["met5", 2306.360, 132.940],
    ["met5", 1.000, 105.740],
    ["met5", 2306.360, 105.740],
    ["met5", 1.000, 78.540],
    ["met5", 2306.360, 78.540],
    ["met5", 1.000, 51.340],
    ["met5", 2306.360, 51.340],
    ["met5", 1.000, 24.140],
    ["met5", 2306.360, 24.140],
]
