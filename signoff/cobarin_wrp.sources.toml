# written by scripts/power_sources.tcl from the floorplan; do not edit
[power.sources]
VDD = [
    ["met5", 0.800, 68.000],
    ["met5", 0.800, 95.200],
    ["met5", 0.800, 122.400],
    ["met5", 0.800, 149.600],
    ["met5", 0.800, 176.800],
    ["met5", 0.800, 204.000],
    ["met5", 0.800, 231.200],
    ["met5", 0.800, 258.400],
    ["met5", 0.800, 285.600],
    ["met5", 0.800, 312.800],
    ["met5", 0.800, 340.000],
    ["met5", 0.800, 367.200],
    ["met5", 0.800, 394.400],
    ["met5", 0.800, 421.600],
    ["met5", 0.800, 448.800],
    ["met5", 0.800, 476.000],
    ["met5", 0.800, 503.200],
    ["met5", 0.800, 530.400],
    ["met5", 0.800, 557.600],
    ["met5", 0.800, 584.800],
    ["met5", 0.800, 612.000],
    ["met5", 0.800, 639.200],
    ["met5", 0.800, 666.400],
    ["met5", 0.800, 693.600],
    ["met5", 0.800, 720.800],
    ["met5", 0.800, 748.000],
    ["met5", 0.800, 775.200],
    ["met5", 0.800, 802.400],
    ["met5", 0.800, 829.600],
    ["met5", 0.800, 856.800],
    ["met5", 0.800, 884.000],
    ["met5", 0.800, 911.200],
    ["met5", 0.800, 938.400],
    ["met5", 0.800, 965.600],
    ["met5", 0.800, 992.800],
    ["met5", 0.800, 1020.000],
    ["met5", 0.800, 1047.200],
    ["met5", 0.800, 1074.400],
    ["met5", 0.800, 1101.600],
    ["met5", 0.800, 1128.800],
    ["met5", 0.800, 1156.000],
    ["met5", 0.800, 1183.200],
    ["met5", 0.800, 1210.400],
    ["met5", 0.800, 1237.600],
    ["met5", 0.800, 1264.800],
    ["met5", 0.800, 1292.000],
    ["met5", 0.800, 1319.200],
    ["met5", 0.800, 1346.400],
    ["met5", 0.800, 1373.600],
    ["met5", 0.800, 1400.800],
    ["met5", 0.800, 1428.000],
    ["met5", 0.800, 1455.200],
    ["met5", 0.800, 1482.400],
    ["met5", 0.800, 1509.600],
    ["met5", 0.800, 1536.800],
    ["met5", 0.800, 1564.000],
    ["met5", 0.800, 1591.200],
    ["met5", 0.800, 1618.400],
    ["met5", 0.800, 1645.600],
    ["met5", 0.800, 1672.800],
    ["met5", 0.800, 1700.000],
    ["met5", 0.800, 1727.200],
    ["met5", 0.800, 1754.400],
    ["met5", 0.800, 1781.600],
    ["met5", 0.800, 1808.800],
    ["met5", 0.800, 1836.000],
    ["met5", 0.800, 1863.200],
    ["met5", 0.800, 1890.400],
    ["met5", 0.800, 1917.600],
    ["met5", 0.800, 1944.800],
    ["met5", 0.800, 1972.000],
    ["met5", 0.800, 1999.200],
    ["met5", 0.800, 2026.400],
    ["met5", 0.800, 2053.600],
    ["met5", 0.800, 2080.800],
    ["met5", 0.800, 2108.000],
    ["met5", 0.800, 2135.200],
    ["met5", 0.800, 2162.400],
    ["met5", 0.800, 2189.600],
    ["met5", 0.800, 2216.800],
    ["met5", 0.800, 2244.000],
    ["met5", 0.800, 2271.200],
    ["met5", 0.800, 2298.400],
    ["met5", 3262.900, 68.000],
    ["met5", 3262.900, 95.200],
    ["met5", 3262.900, 122.400],
    ["met5", 3262.900, 149.600],
    ["met5", 3262.900, 176.800],
    ["met5", 3262.900, 204.000],
    ["met5", 3262.900, 231.200],
    ["met5", 3262.900, 258.400],
    ["met5", 3262.900, 285.600],
    ["met5", 3262.900, 312.800],
    ["met5", 3262.900, 340.000],
    ["met5", 3262.900, 367.200],
    ["met5", 3262.900, 394.400],
    ["met5", 3262.900, 421.600],
    ["met5", 3262.900, 448.800],
    ["met5", 3262.900, 476.000],
    ["met5", 3262.900, 503.200],
    ["met5", 3262.900, 530.400],
    ["met5", 3262.900, 557.600],
    ["met5", 3262.900, 584.800],
    ["met5", 3262.900, 612.000],
    ["met5", 3262.900, 639.200],
    ["met5", 3262.900, 666.400],
    ["met5", 3262.900, 693.600],
    ["met5", 3262.900, 720.800],
    ["met5", 3262.900, 748.000],
    ["met5", 3262.900, 775.200],
    ["met5", 3262.900, 802.400],
    ["met5", 3262.900, 829.600],
    ["met5", 3262.900, 856.800],
    ["met5", 3262.900, 884.000],
    ["met5", 3262.900, 911.200],
    ["met5", 3262.900, 938.400],
    ["met5", 3262.900, 965.600],
    ["met5", 3262.900, 992.800],
    ["met5", 3262.900, 1020.000],
    ["met5", 3262.900, 1047.200],
    ["met5", 3262.900, 1074.400],
    ["met5", 3262.900, 1101.600],
    ["met5", 3262.900, 1128.800],
    ["met5", 3262.900, 1156.000],
    ["met5", 3262.900, 1183.200],
    ["met5", 3262.900, 1210.400],
    ["met5", 3262.900, 1237.600],
    ["met5", 3262.900, 1264.800],
    ["met5", 3262.900, 1292.000],
    ["met5", 3262.900, 1319.200],
    ["met5", 3262.900, 1346.400],
    ["met5", 3262.900, 1373.600],
    ["met5", 3262.900, 1400.800],
    ["met5", 3262.900, 1428.000],
    ["met5", 3262.900, 1455.200],
    ["met5", 3262.900, 1482.400],
    ["met5", 3262.900, 1509.600],
    ["met5", 3262.900, 1536.800],
    ["met5", 3262.900, 1564.000],
    ["met5", 3262.900, 1591.200],
    ["met5", 3262.900, 1618.400],
    ["met5", 3262.900, 1645.600],
    ["met5", 3262.900, 1672.800],
    ["met5", 3262.900, 1700.000],
    ["met5", 3262.900, 1727.200],
    ["met5", 3262.900, 1754.400],
    ["met5", 3262.900, 1781.600],
    ["met5", 3262.900, 1808.800],
    ["met5", 3262.900, 1836.000],
    ["met5", 3262.900, 1863.200],
    ["met5", 3262.900, 1890.400],
    ["met5", 3262.900, 1917.600],
    ["met5", 3262.900, 1944.800],
    ["met5", 3262.900, 1972.000],
    ["met5", 3262.900, 1999.200],
    ["met5", 3262.900, 2026.400],
    ["met5", 3262.900, 2053.600],
    ["met5", 3262.900, 2080.800],
    ["met5", 3262.900, 2108.000],
    ["met5", 3262.900, 2135.200],
    ["met5", 3262.900, 2162.400],
    ["met5", 3262.900, 2189.600],
    ["met5", 3262.900, 2216.800],
    ["met5", 3262.900, 2244.000],
    ["met5", 3262.900, 2271.200],
    ["met5", 3262.900, 2298.400],
]
VSS = [
    ["met5", 0.800, 54.400],
    ["met5", 0.800, 81.600],
    ["met5", 0.800, 108.800],
    ["met5", 0.800, 136.000],
    ["met5", 0.800, 163.200],
    ["met5", 0.800, 190.400],
    ["met5", 0.800, 217.600],
    ["met5", 0.800, 244.800],
    ["met5", 0.800, 272.000],
    ["met5", 0.800, 299.200],
    ["met5", 0.800, 326.400],
    ["met5", 0.800, 353.600],
    ["met5", 0.800, 380.800],
    ["met5", 0.800, 408.000],
    ["met5", 0.800, 435.200],
    ["met5", 0.800, 462.400],
    ["met5", 0.800, 489.600],
    ["met5", 0.800, 516.800],
    ["met5", 0.800, 544.000],
    ["met5", 0.800, 571.200],
    ["met5", 0.800, 598.400],
    ["met5", 0.800, 625.600],
    ["met5", 0.800, 652.800],
    ["met5", 0.800, 680.000],
    ["met5", 0.800, 707.200],
    ["met5", 0.800, 734.400],
    ["met5", 0.800, 761.600],
    ["met5", 0.800, 788.800],
    ["met5", 0.800, 816.000],
    ["met5", 0.800, 843.200],
    ["met5", 0.800, 870.400],
    ["met5", 0.800, 897.600],
    ["met5", 0.800, 924.800],
    ["met5", 0.800, 952.000],
    ["met5", 0.800, 979.200],
    ["met5", 0.800, 1006.400],
    ["met5", 0.800, 1033.600],
    ["met5", 0.800, 1060.800],
    ["met5", 0.800, 1088.000],
    ["met5", 0.800, 1115.200],
    ["met5", 0.800, 1142.400],
    ["met5", 0.800, 1169.600],
    ["met5", 0.800, 1196.800],
    ["met5", 0.800, 1224.000],
    ["met5", 0.800, 1251.200],
    ["met5", 0.800, 1278.400],
    ["met5", 0.800, 1305.600],
    ["met5", 0.800, 1332.800],
    ["met5", 0.800, 1360.000],
    ["met5", 0.800, 1387.200],
    ["met5", 0.800, 1414.400],
    ["met5", 0.800, 1441.600],
    ["met5", 0.800, 1468.800],
    ["met5", 0.800, 1496.000],
    ["met5", 0.800, 1523.200],
    ["met5", 0.800, 1550.400],
    ["met5", 0.800, 1577.600],
    ["met5", 0.800, 1604.800],
    ["met5", 0.800, 1632.000],
    ["met5", 0.800, 1659.200],
    ["met5", 0.800, 1686.400],
    ["met5", 0.800, 1713.600],
    ["met5", 0.800, 1740.800],
    ["met5", 0.800, 1768.000],
    ["met5", 0.800, 1795.200],
    ["met5", 0.800, 1822.400],
    ["met5", 0.800, 1849.600],
    ["met5", 0.800, 1876.800],
    ["met5", 0.800, 1904.000],
    ["met5", 0.800, 1931.200],
    ["met5", 0.800, 1958.400],
    ["met5", 0.800, 1985.600],
    ["met5", 0.800, 2012.800],
    ["met5", 0.800, 2040.000],
    ["met5", 0.800, 2067.200],
    ["met5", 0.800, 2094.400],
    ["met5", 0.800, 2121.600],
    ["met5", 0.800, 2148.800],
    ["met5", 0.800, 2176.000],
    ["met5", 0.800, 2203.200],
    ["met5", 0.800, 2230.400],
    ["met5", 0.800, 2257.600],
    ["met5", 0.800, 2284.800],
    ["met5", 0.800, 2312.000],
    ["met5", 3262.900, 54.400],
    ["met5", 3262.900, 81.600],
    ["met5", 3262.900, 108.800],
    ["met5", 3262.900, 136.000],
    ["met5", 3262.900, 163.200],
    ["met5", 3262.900, 190.400],
    ["met5", 3262.900, 217.600],
    ["met5", 3262.900, 244.800],
    ["met5", 3262.900, 272.000],
    ["met5", 3262.900, 299.200],
    ["met5", 3262.900, 326.400],
    ["met5", 3262.900, 353.600],
    ["met5", 3262.900, 380.800],
    ["met5", 3262.900, 408.000],
    ["met5", 3262.900, 435.200],
    ["met5", 3262.900, 462.400],
    ["met5", 3262.900, 489.600],
    ["met5", 3262.900, 516.800],
    ["met5", 3262.900, 544.000],
    ["met5", 3262.900, 571.200],
    ["met5", 3262.900, 598.400],
    ["met5", 3262.900, 625.600],
    ["met5", 3262.900, 652.800],
    ["met5", 3262.900, 680.000],
    ["met5", 3262.900, 707.200],
    ["met5", 3262.900, 734.400],
    ["met5", 3262.900, 761.600],
    ["met5", 3262.900, 788.800],
    ["met5", 3262.900, 816.000],
    ["met5", 3262.900, 843.200],
    ["met5", 3262.900, 870.400],
    ["met5", 3262.900, 897.600],
    ["met5", 3262.900, 924.800],
    ["met5", 3262.900, 952.000],
    ["met5", 3262.900, 979.200],
    ["met5", 3262.900, 1006.400],
    ["met5", 3262.900, 1033.600],
    ["met5", 3262.900, 1060.800],
    ["met5", 3262.900, 1088.000],
    ["met5", 3262.900, 1115.200],
    ["met5", 3262.900, 1142.400],
    ["met5", 3262.900, 1169.600],
    ["met5", 3262.900, 1196.800],
    ["met5", 3262.900, 1224.000],
    ["met5", 3262.900, 1251.200],
    ["met5", 3262.900, 1278.400],
    ["met5", 3262.900, 1305.600],
    ["met5", 3262.900, 1332.800],
    ["met5", 3262.900, 1360.000],
    ["met5", 3262.900, 1387.200],
    ["met5", 3262.900, 1414.400],
    ["met5", 3262.900, 1441.600],
    ["met5", 3262.900, 1468.800],
    ["met5", 3262.900, 1496.000],
    ["met5", 3262.900, 1523.200],
    ["met5", 3262.900, 1550.400],
    ["met5", 3262.900, 1577.600],
    ["met5", 3262.900, 1604.800],
    ["met5", 3262.900, 1632.000],
    ["met5", 3262.900, 1659.200],
    ["met5", 3262.900, 1686.400],
    ["met5", 3262.900, 1713.600],
    ["met5", 3262.900, 1740.800],
    ["met5", 3262.900, 1768.000],
    ["met5", 3262.900, 1795.200],
    ["met5", 3262.900, 1822.400],
    ["met5", 3262.900, 1849.600],
    ["met5", 3262.900, 1876.800],
    ["met5", 3262.900, 1904.000],
    ["met5", 3262.900, 1931.200],
    ["met5", 3262.900, 1958.400],
    ["met5", 3262.900, 1985.600],
    ["met5", 3262.900, 2012.800],
    ["met5", 3262.900, 2040.000],
    ["met5", 3262.900, 2067.200],
    ["met5", 3262.900, 2094.400],
    ["met5", 3262.900, 2121.600],
    ["met5", 3262.900, 2148.800],
    ["met5", 3262.900, 2176.000],
    ["met5", 3262.900, 2203.200],
    ["met5", 3262.900, 2230.400],
    ["met5", 3262.900, 2257.600],
    ["met5", 3262.900, 2284.800],
    ["met5", 3262.900, 2312.000],
]
