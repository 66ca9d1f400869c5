# Written by flow/power_sources.tcl from the routed layout: the met5 strap ends
# at the east and west die edges, where the MCU grid continues.
[power]
sources.VDD = [["met5", 1.000, 1969.280], ["met5", 2777.400, 1969.280], ["met5", 1.000, 1942.080], ["met5", 2777.400, 1942.080], ["met5", 1.000, 1914.880], ["met5", 2777.400, 1914.880], ["met5", 1.000, 1887.680], ["met5", 2777.400, 1887.680], ["met5", 1.000, 1860.480], ["met5", 2777.400, 1860.480], ["met5", 1.000, 1833.280], ["met5", 2777.400, 1833.280], ["met5", 1.000, 1806.080], ["met5", 2777.400, 1806.080], ["met5", 1.000, 1778.880], ["met5", 2777.400, 1778.880], ["met5", 1.000, 1751.680], ["met5", 2777.400, 1751.680], ["met5", 1.000, 1724.480], ["met5", 2777.400, 1724.480], ["met5", 1.000, 1697.280], ["met5", 2777.400, 1697.280], ["met5", 1.000, 1670.080], ["met5", 2777.400, 1670.080], ["met5", 1.000, 1642.880], ["met5", 2777.400, 1642.880], ["met5", 1.000, 1615.680], ["met5", 2777.400, 1615.680], ["met5", 1.000, 1588.480], ["met5", 2777.400, 1588.480], ["met5", 1.000, 1561.280], ["met5", 2777.400, 1561.280], ["met5", 1.000, 1534.080], ["met5", 2777.400, 1534.080], ["met5", 1.000, 1506.880], ["met5", 2777.400, 1506.880], ["met5", 1.000, 1479.680], ["met5", 2777.400, 1479.680], ["met5", 1.000, 1452.480], ["met5", 2777.400, 1452.480], ["met5", 1.000, 1425.280], ["met5", 2777.400, 1425.280], ["met5", 1.000, 1398.080], ["met5", 2777.400, 1398.080], ["met5", 1.000, 1370.880], ["met5", 2777.400, 1370.880], ["met5", 1.000, 1343.680], ["met5", 2777.400, 1343.680], ["met5", 1.000, 1316.480], ["met5", 2777.400, 1316.480], ["met5", 1.000, 1289.280], ["met5", 2777.400, 1289.280], ["met5", 1.000, 1262.080], ["met5", 2777.400, 1262.080], ["met5", 1.000, 1234.880], ["met5", 2777.400, 1234.880], ["met5", 1.000, 1207.680], ["met5", 2777.400, 1207.680], ["met5", 1.000, 1180.480], ["met5", 2777.400, 1180.480], ["met5", 1.000, 1153.280], ["met5", 2777.400, 1153.280], ["met5", 1.000, 1126.080], ["met5", 2777.400, 1126.080], ["met5", 1.000, 1098.880], ["met5", 2777.400, 1098.880], ["met5", 1.000, 1071.680], ["met5", 2777.400, 1071.680], ["met5", 1.000, 1044.480], ["met5", 2777.400, 1044.480], ["met5", 1.000, 1017.280], ["met5", 2777.400, 1017.280], ["met5", 1.000, 990.080], ["met5", 2777.400, 990.080], ["met5", 1.000, 962.880], ["met5", 2777.400, 962.880], ["met5", 1.000, 935.680], ["met5", 2777.400, 935.680], ["met5", 1.000, 908.480], ["met5", 2777.400, 908.480], ["met5", 1.000, 881.280], ["met5", 2777.400, 881.280], ["met5", 1.000, 854.080], ["met5", 2777.400, 854.080], ["met5", 1.000, 826.880], ["met5", 2777.400, 826.880], ["met5", 1.000, 799.680], ["met5", 2777.400, 799.680], ["met5", 1.000, 772.480], ["met5", 2777.400, 772.480], ["met5", 1.000, 745.280], ["met5", 2777.400, 745.280], ["met5", 1.000, 718.080], ["met5", 2777.400, 718.080], ["met5", 1.000, 690.880], ["met5", 2777.400, 690.880], ["met5", 1.000, 663.680], ["met5", 2777.400, 663.680], ["met5", 1.000, 636.480], ["met5", 2777.400, 636.480], ["met5", 1.000, 609.280], ["met5", 2777.400, 609.280], ["met5", 1.000, 582.080], ["met5", 2777.400, 582.080], ["met5", 1.000, 554.880], ["met5", 2777.400, 554.880], ["met5", 1.000, 527.680], ["met5", 2777.400, 527.680], ["met5", 1.000, 500.480], ["met5", 2777.400, 500.480], ["met5", 1.000, 473.280], ["met5", 2777.400, 473.280], ["met5", 1.000, 446.080], ["met5", 2777.400, 446.080], ["met5", 1.000, 418.880], ["met5", 2777.400, 418.880], ["met5", 1.000, 391.680], ["met5", 2777.400, 391.680], ["met5", 1.000, 364.480], ["met5", 2777.400, 364.480], ["met5", 1.000, 337.280], ["met5", 2777.400, 337.280], ["met5", 1.000, 310.080], ["met5", 2777.400, 310.080], ["met5", 1.000, 282.880], ["met5", 2777.400, 282.880], ["met5", 1.000, 255.680], ["met5", 2777.400, 255.680], ["met5", 1.000, 228.480], ["met5", 2777.400, 228.480], ["met5", 1.000, 201.280], ["met5", 2777.400, 201.280], ["met5", 1.000, 174.080], ["met5", 2777.400, 174.080], ["met5", 1.000, 146.880], ["met5", 2777.400, 146.880], ["met5", 1.000, 119.680], ["met5", 2777.400, 119.680], ["met5", 1.000, 92.480], ["met5", 2777.400, 92.480], ["met5", 1.000, 65.280], ["met5", 2777.400, 65.280], ["met5", 1.000, 38.080], ["met5", 2777.400, 38.080]]
sources.VSS = [["met5", 1.000, 1982.880], ["met5", 2777.400, 1982.880], ["met5", 1.000, 1955.680], ["met5", 2777.400, 1955.680], ["met5", 1.000, 1928.480], ["met5", 2777.400, 1928.480], ["met5", 1.000, 1901.280], ["met5", 2777.400, 1901.280], ["met5", 1.000, 1874.080], ["met5", 2777.400, 1874.080], ["met5", 1.000, 1846.880], ["met5", 2777.400, 1846.880], ["met5", 1.000, 1819.680], ["met5", 2777.400, 1819.680], ["met5", 1.000, 1792.480], ["met5", 2777.400, 1792.480], ["met5", 1.000, 1765.280], ["met5", 2777.400, 1765.280], ["met5", 1.000, 1738.080], ["met5", 2777.400, 1738.080], ["met5", 1.000, 1710.880], ["met5", 2777.400, 1710.880], ["met5", 1.000, 1683.680], ["met5", 2777.400, 1683.680], ["met5", 1.000, 1656.480], ["met5", 2777.400, 1656.480], ["met5", 1.000, 1629.280], ["met5", 2777.400, 1629.280], ["met5", 1.000, 1602.080], ["met5", 2777.400, 1602.080], ["met5", 1.000, 1574.880], ["met5", 2777.400, 1574.880], ["met5", 1.000, 1547.680], ["met5", 2777.400, 1547.680], ["met5", 1.000, 1520.480], ["met5", 2777.400, 1520.480], ["met5", 1.000, 1493.280], ["met5", 2777.400, 1493.280], ["met5", 1.000, 1466.080], ["met5", 2777.400, 1466.080], ["met5", 1.000, 1438.880], ["met5", 2777.400, 1438.880], ["met5", 1.000, 1411.680], ["met5", 2777.400, 1411.680], ["met5", 1.000, 1384.480], ["met5", 2777.400, 1384.480], ["met5", 1.000, 1357.280], ["met5", 2777.400, 1357.280], ["met5", 1.000, 1330.080], ["met5", 2777.400, 1330.080], ["met5", 1.000, 1302.880], ["met5", 2777.400, 1302.880], ["met5", 1.000, 1275.680], ["met5", 2777.400, 1275.680], ["met5", 1.000, 1248.480], ["met5", 2777.400, 1248.480], ["met5", 1.000, 1221.280], ["met5", 2777.400, 1221.280], ["met5", 1.000, 1194.080], ["met5", 2777.400, 1194.080], ["met5", 1.000, 1166.880], ["met5", 2777.400, 1166.880], ["met5", 1.000, 1139.680], ["met5", 2777.400, 1139.680], ["met5", 1.000, 1112.480], ["met5", 2777.400, 1112.480], ["met5", 1.000, 1085.280], ["met5", 2777.400, 1085.280], ["met5", 1.000, 1058.080], ["met5", 2777.400, 1058.080], ["met5", 1.000, 1030.880], ["met5", 2777.400, 1030.880], ["met5", 1.000, 1003.680], ["met5", 2777.400, 1003.680], ["met5", 1.000, 976.480], ["met5", 2777.400, 976.480], ["met5", 1.000, 949.280], ["met5", 2777.400, 949.280], ["met5", 1.000, 922.080], ["met5", 2777.400, 922.080], ["met5", 1.000, 894.880], ["met5", 2777.400, 894.880], ["met5", 1.000, 867.680], ["met5", 2777.400, 867.680], ["met5", 1.000, 840.480], ["met5", 2777.400, 840.480], ["met5", 1.000, 813.280], ["met5", 2777.400, 813.280], ["met5", 1.000, 786.080], ["met5", 2777.400, 786.080], ["met5", 1.000, 758.880], ["met5", 2777.400, 758.880], ["met5", 1.000, 731.680], ["met5", 2777.400, 731.680], ["met5", 1.000, 704.480], ["met5", 2777.400, 704.480], ["met5", 1.000, 677.280], ["met5", 2777.400, 677.280], ["met5", 1.000, 650.080], ["met5", 2777.400, 650.080], ["met5", 1.000, 622.880], ["met5", 2777.400, 622.880], ["met5", 1.000, 595.680], ["met5", 2777.400, 595.680], ["met5", 1.000, 568.480], ["met5", 2777.400, 568.480], ["met5", 1.000, 541.280], ["met5", 2777.400, 541.280], ["met5", 1.000, 514.080], ["met5", 2777.400, 514.080], ["met5", 1.000, 486.880], ["met5", 2777.400, 486.880], ["met5", 1.000, 459.680], ["met5", 2777.400, 459.680], ["met5", 1.000, 432.480], ["met5", 2777.400, 432.480], ["met5", 1.000, 405.280], ["met5", 2777.400, 405.280], ["met5", 1.000, 378.080], ["met5", 2777.400, 378.080], ["met5", 1.000, 350.880], ["met5", 2777.400, 350.880], ["met5", 1.000, 323.680], ["met5", 2777.400, 323.680], ["met5", 1.000, 296.480], ["met5", 2777.400, 296.480], ["met5", 1.000, 269.280], ["met5", 2777.400, 269.280], ["met5", 1.000, 242.080], ["met5", 2777.400, 242.080], ["met5", 1.000, 214.880], ["met5", 2777.400, 214.880], ["met5", 1.000, 187.680], ["met5", 2777.400, 187.680], ["met5", 1.000, 160.480], ["met5", 2777.400, 160.480], ["met5", 1.000, 133.280], ["met5", 2777.400, 133.280], ["met5", 1.000, 106.080], ["met5", 2777.400, 106.080], ["met5", 1.000, 78.880], ["met5", 2777.400, 78.880], ["met5", 1.000, 51.680], ["met5", 2777.400, 51.680], ["met5", 1.000, 24.480], ["met5", 2777.400, 24.480]]
