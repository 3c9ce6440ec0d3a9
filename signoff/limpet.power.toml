# Written by flow/power_sources.py from the feed points of flow/pdn.tcl (make power-sources).
# The block is fed at both ends of every met5 strap, on the west and east edges.
[power]
sources.VPWR = [
    ["met5", 1.000, 1686.430],
    ["met5", 2306.360, 1686.430],
    ["met5", 1.000, 1659.230],
    ["met5", 2306.360, 1659.230],
    ["met5", 1.000, 1632.030],
    ["met5", 2306.360, 1632.030],
    ["met5", 1.000, 1604.830],
    ["met5", 2306.360, 1604.830],
    ["met5", 1.000, 1577.630],
    ["met5", 2306.360, 1577.630],
    ["met5", 1.000, 1550.430],
    ["met5", 2306.360, 1550.430],
    ["met5", 1.000, 1523.230],
    ["met5", 2306.360, 1523.230],
    ["met5", 1.000, 1496.030],
    ["met5", 2306.360, 1496.030],
    ["met5", 1.000, 1468.830],
    ["met5", 2306.360, 1468.830],
    ["met5", 1.000, 1441.630],
    ["met5", 2306.360, 1441.630],
    ["met5", 1.000, 1414.430],
    ["met5", 2306.360, 1414.430],
    ["met5", 1.000, 1387.230],
    ["met5", 2306.360, 1387.230],
    ["met5", 1.000, 1360.030],
    ["met5", 2306.360, 1360.030],
    ["met5", 1.000, 1332.830],
    ["met5", 2306.360, 1332.830],
    ["met5", 1.000, 1305.630],
    ["met5", 2306.360, 1305.630],
    ["met5", 1.000, 1278.430],
    ["met5", 2306.360, 1278.430],
    ["met5", 1.000, 1251.230],
    ["met5", 2306.360, 1251.230],
    ["met5", 1.000, 1224.030],
    ["met5", 2306.360, 1224.030],
    ["met5", 1.000, 1196.830],
    ["met5", 2306.360, 1196.830],
    ["met5", 1.000, 1169.630],
    ["met5", 2306.360, 1169.630],
    ["met5", 1.000, 1142.430],
    ["met5", 2306.360, 1142.430],
    ["met5", 1.000, 1115.230],
    ["met5", 2306.360, 1115.230],
    ["met5", 1.000, 1088.030],
    ["met5", 2306.360, 1088.030],
    ["met5", 1.000, 1060.830],
    ["met5", 2306.360, 1060.830],
    ["met5", 1.000, 1033.630],
    ["met5", 2306.360, 1033.630],
    ["met5", 1.000, 1006.430],
    ["met5", 2306.360, 1006.430],
    ["met5", 1.000, 979.230],
    ["met5", 2306.360, 979.230],
    ["met5", 1.000, 952.030],
    ["met5", 2306.360, 952.030],
    ["met5", 1.000, 924.830],
    ["met5", 2306.360, 924.830],
    ["met5", 1.000, 897.630],
    ["met5", 2306.360, 897.630],
    ["met5", 1.000, 870.430],
    ["met5", 2306.360, 870.430],
    ["met5", 1.000, 843.230],
    ["met5", 2306.360, 843.230],
    ["met5", 1.000, 816.030],
    ["met5", 2306.360, 816.030],
    ["met5", 1.000, 788.830],
    ["met5", 2306.360, 788.830],
    ["met5", 1.000, 761.630],
    ["met5", 2306.360, 761.630],
    ["met5", 1.000, 734.430],
    ["met5", 2306.360, 734.430],
    ["met5", 1.000, 707.230],
    ["met5", 2306.360, 707.230],
    ["met5", 1.000, 680.030],
    ["met5", 2306.360, 680.030],
    ["met5", 1.000, 652.830],
    ["met5", 2306.360, 652.830],
    ["met5", 1.000, 625.630],
    ["met5", 2306.360, 625.630],
    ["met5", 1.000, 598.430],
    ["met5", 2306.360, 598.430],
    ["met5", 1.000, 571.230],
    ["met5", 2306.360, 571.230],
    ["met5", 1.000, 544.030],
    ["met5", 2306.360, 544.030],
    ["met5", 1.000, 516.830],
    ["met5", 2306.360, 516.830],
    ["met5", 1.000, 489.630],
    ["met5", 2306.360, 489.630],
    ["met5", 1.000, 462.430],
    ["met5", 2306.360, 462.430],
    ["met5", 1.000, 435.230],
    ["met5", 2306.360, 435.230],
    ["met5", 1.000, 408.030],
    ["met5", 2306.360, 408.030],
    ["met5", 1.000, 380.830],
    ["met5", 2306.360, 380.830],
    ["met5", 1.000, 353.630],
    ["met5", 2306.360, 353.630],
    ["met5", 1.000, 326.430],
    ["met5", 2306.360, 326.430],
    ["met5", 1.000, 299.230],
    ["met5", 2306.360, 299.230],
    ["met5", 1.000, 272.030],
    ["met5", 2306.360, 272.030],
    ["met5", 1.000, 244.830],
    ["met5", 2306.360, 244.830],
    ["met5", 1.000, 217.630],
    ["met5", 2306.360, 217.630],
    ["met5", 1.000, 190.430],
    ["met5", 2306.360, 190.430],
    ["met5", 1.000, 163.230],
    ["met5", 2306.360, 163.230],
    ["met5", 1.000, 136.030],
    ["met5", 2306.360, 136.030],
    ["met5", 1.000, 108.830],
    ["met5", 2306.360, 108.830],
    ["met5", 1.000, 81.630],
    ["met5", 2306.360, 81.630],
    ["met5", 1.000, 54.430],
    ["met5", 2306.360, 54.430],
    ["met5", 1.000, 27.230],
    ["met5", 2306.360, 27.230],
]
sources.VGND = [
    ["met5", 1.000, 1683.030],
    ["met5", 2306.360, 1683.030],
    ["met5", 1.000, 1655.830],
    ["met5", 2306.360, 1655.830],
    ["met5", 1.000, 1628.630],
    ["met5", 2306.360, 1628.630],
    ["met5", 1.000, 1601.430],
    ["met5", 2306.360, 1601.430],
    ["met5", 1.000, 1574.230],
    ["met5", 2306.360, 1574.230],
    ["met5", 1.000, 1547.030],
    ["met5", 2306.360, 1547.030],
    ["met5", 1.000, 1519.830],
    ["met5", 2306.360, 1519.830],
    ["met5", 1.000, 1492.630],
    ["met5", 2306.360, 1492.630],
    ["met5", 1.000, 1465.430],
    ["met5", 2306.360, 1465.430],
    ["met5", 1.000, 1438.230],
    ["met5", 2306.360, 1438.230],
    ["met5", 1.000, 1411.030],
    ["met5", 2306.360, 1411.030],
    ["met5", 1.000, 1383.830],
    ["met5", 2306.360, 1383.830],
    ["met5", 1.000, 1356.630],
    ["met5", 2306.360, 1356.630],
    ["met5", 1.000, 1329.430],
    ["met5", 2306.360, 1329.430],
    ["met5", 1.000, 1302.230],
    ["met5", 2306.360, 1302.230],
    ["met5", 1.000, 1275.030],
    ["met5", 2306.360, 1275.030],
    ["met5", 1.000, 1247.830],
    ["met5", 2306.360, 1247.830],
    ["met5", 1.000, 1220.630],
    ["met5", 2306.360, 1220.630],
    ["met5", 1.000, 1193.430],
    ["met5", 2306.360, 1193.430],
    ["met5", 1.000, 1166.230],
    ["met5", 2306.360, 1166.230],
    ["met5", 1.000, 1139.030],
    ["met5", 2306.360, 1139.030],
    ["met5", 1.000, 1111.830],
    ["met5", 2306.360, 1111.830],
    ["met5", 1.000, 1084.630],
    ["met5", 2306.360, 1084.630],
    ["met5", 1.000, 1057.430],
    ["met5", 2306.360, 1057.430],
    ["met5", 1.000, 1030.230],
    ["met5", 2306.360, 1030.230],
    ["met5", 1.000, 1003.030],
    ["met5", 2306.360, 1003.030],
    ["met5", 1.000, 975.830],
    ["met5", 2306.360, 975.830],
    ["met5", 1.000, 948.630],
    ["met5", 2306.360, 948.630],
    ["met5", 1.000, 921.430],
    ["met5", 2306.360, 921.430],
    ["met5", 1.000, 894.230],
    ["met5", 2306.360, 894.230],
    ["met5", 1.000, 867.030],
    ["met5", 2306.360, 867.030],
    ["met5", 1.000, 839.830],
    ["met5", 2306.360, 839.830],
    ["met5", 1.000, 812.630],
    ["met5", 2306.360, 812.630],
    ["met5", 1.000, 785.430],
    ["met5", 2306.360, 785.430],
    ["met5", 1.000, 758.230],
    ["met5", 2306.360, 758.230],
    ["met5", 1.000, 731.030],
    ["met5", 2306.360, 731.030],
    ["met5", 1.000, 703.830],
    ["met5", 2306.360, 703.830],
    ["met5", 1.000, 676.630],
    ["met5", 2306.360, 676.630],
    ["met5", 1.000, 649.430],
    ["met5", 2306.360, 649.430],
    ["met5", 1.000, 622.230],
    ["met5", 2306.360, 622.230],
    ["met5", 1.000, 595.030],
    ["met5", 2306.360, 595.030],
    ["met5", 1.000, 567.830],
    ["met5", 2306.360, 567.830],
    ["met5", 1.000, 540.630],
    ["met5", 2306.360, 540.630],
    ["met5", 1.000, 513.430],
    ["met5", 2306.360, 513.430],
    ["met5", 1.000, 486.230],
    ["met5", 2306.360, 486.230],
    ["met5", 1.000, 459.030],
    ["met5", 2306.360, 459.030],
    ["met5", 1.000, 431.830],
    ["met5", 2306.360, 431.830],
    ["met5", 1.000, 404.630],
    ["met5", 2306.360, 404.630],
    ["met5", 1.000, 377.430],
    ["met5", 2306.360, 377.430],
    ["met5", 1.000, 350.230],
    ["met5", 2306.360, 350.230],
    ["met5", 1.000, 323.030],
    ["met5", 2306.360, 323.030],
    ["met5", 1.000, 295.830],
    ["met5", 2306.360, 295.830],
    ["met5", 1.000, 268.630],
    ["met5", 2306.360, 268.630],
    ["met5", 1.000, 241.430],
    ["met5", 2306.360, 241.430],
    ["met5", 1.000, 214.230],
    ["met5", 2306.360, 214.230],
    ["met5", 1.000, 187.030],
    ["met5", 2306.360, 187.030],
    ["met5", 1.000, 159.830],
    ["met5", 2306.360, 159.830],
    ["met5", 1.000, 132.630],
    ["met5", 2306.360, 132.630],
    ["met5", 1.000, 105.430],
    ["met5", 2306.360, 105.430],
    ["met5", 1.000, 78.230],
    ["met5", 2306.360, 78.230],
    ["met5", 1.000, 51.030],
    ["met5", 2306.360, 51.030],
    ["met5", 1.000, 23.830],
    ["met5", 2306.360, 23.830],
]
