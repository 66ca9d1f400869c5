# Written by flow/power_sources.tcl from the routed layout: the met5 strap ends
# at the east and west die edges, where the MCU grid continues.
[power]
sources.VDD = [["met5", 1.000, 1969.280], ["met5", 2784.760, 1969.280], ["met5", 1.000, 1942.080], ["met5", 2784.760, 1942.080], ["met5", 1.000, 1914.880], ["met5", 2784.760, 1914.880], ["met5", 1.000, 1887.680], ["met5", 2784.760, 1887.680], ["met5", 1.000, 1860.480], ["met5", 2784.760, 1860.480], ["met5", 1.000, 1833.280], ["met5", 2784.760, 1833.280], ["met5", 1.000, 1806.080], ["met5", 2784.760, 1806.080], ["met5", 1.000, 1778.880], ["met5", 2784.760, 1778.880], ["met5", 1.000, 1751.680], ["met5", 2784.760, 1751.680], ["met5", 1.000, 1724.480], ["met5", 2784.760, 1724.480], ["met5", 1.000, 1697.280], ["met5", 2784.760, 1697.280], ["met5", 1.000, 1670.080], ["met5", 2784.760, 1670.080], ["met5", 1.000, 1642.880], ["met5", 2784.760, 1642.880], ["met5", 1.000, 1615.680], ["met5", 2784.760, 1615.680], ["met5", 1.000, 1588.480], ["met5", 2784.760, 1588.480], ["met5", 1.000, 1561.280], ["met5", 2784.760, 1561.280], ["met5", 1.000, 1534.080], ["met5", 2784.760, 1534.080], ["met5", 1.000, 1506.880], ["met5", 2784.760, 1506.880], ["met5", 1.000, 1479.680], ["met5", 2784.760, 1479.680], ["met5", 1.000, 1452.480], ["met5", 2784.760, 1452.480], ["met5", 1.000, 1425.280], ["met5", 2784.760, 1425.280], ["met5", 1.000, 1398.080], ["met5", 2784.760, 1398.080], ["met5", 1.000, 1370.880], ["met5", 2784.760, 1370.880], ["met5", 1.000, 1343.680], ["met5", 2784.760, 1343.680], ["met5", 1.000, 1316.480], ["met5", 2784.760, 1316.480], ["met5", 1.000, 1289.280], ["met5", 2784.760, 1289.280], ["met5", 1.000, 1262.080], ["met5", 2784.760, 1262.080], ["met5", 1.000, 1234.880], ["met5", 2784.760, 1234.880], ["met5", 1.000, 1207.680], ["met5", 2784.760, 1207.680], ["met5", 1.000, 1180.480], ["met5", 2784.760, 1180.480], ["met5", 1.000, 1153.280], ["met5", 2784.760, 1153.280], ["met5", 1.000, 1126.080], ["met5", 2784.760, 1126.080], ["met5", 1.000, 1098.880], ["met5", 2784.760, 1098.880], ["met5", 1.000, 1071.680], ["met5", 2784.760, 1071.680], ["met5", 1.000, 1044.480], ["met5", 2784.760, 1044.480], ["met5", 1.000, 1017.280], ["met5", 2784.760, 1017.280], ["met5", 1.000, 990.080], ["met5", 2784.760, 990.080], ["met5", 1.000, 962.880], ["met5", 2784.760, 962.880], ["met5", 1.000, 935.680], ["met5", 2784.760, 935.680], ["met5", 1.000, 908.480], ["met5", 2784.760, 908.480], ["met5", 1.000, 881.280], ["met5", 2784.760, 881.280], ["met5", 1.000, 854.080], ["met5", 2784.760, 854.080], ["met5", 1.000, 826.880], ["met5", 2784.760, 826.880], ["met5", 1.000, 799.680], ["met5", 2784.760, 799.680], ["met5", 1.000, 772.480], ["met5", 2784.760, 772.480], ["met5", 1.000, 745.280], ["met5", 2784.760, 745.280], ["met5", 1.000, 718.080], ["met5", 2784.760, 718.080], ["met5", 1.000, 690.880], ["met5", 2784.760, 690.880], ["met5", 1.000, 663.680], ["met5", 2784.760, 663.680], ["met5", 1.000, 636.480], ["met5", 2784.760, 636.480], ["met5", 1.000, 609.280], ["met5", 2784.760, 609.280], ["met5", 1.000, 582.080], ["met5", 2784.760, 582.080], ["met5", 1.000, 554.880], ["met5", 2784.760, 554.880], ["met5", 1.000, 527.680], ["met5", 2784.760, 527.680], ["met5", 1.000, 500.480], ["met5", 2784.760, 500.480], ["met5", 1.000, 473.280], ["met5", 2784.760, 473.280], ["met5", 1.000, 446.080], ["met5", 2784.760, 446.080], ["met5", 1.000, 418.880], ["met5", 2784.760, 418.880], ["met5", 1.000, 391.680], ["met5", 2784.760, 391.680], ["met5", 1.000, 364.480], ["met5", 2784.760, 364.480], ["met5", 1.000, 337.280], ["met5", 2784.760, 337.280], ["met5", 1.000, 310.080], ["met5", 2784.760, 310.080], ["met5", 1.000, 282.880], ["met5", 2784.760, 282.880], ["met5", 1.000, 255.680], ["met5", 2784.760, 255.680], ["met5", 1.000, 228.480], ["met5", 2784.760, 228.480], ["met5", 1.000, 201.280], ["met5", 2784.760, 201.280], ["met5", 1.000, 174.080], ["met5", 2784.760, 174.080], ["met5", 1.000, 146.880], ["met5", 2784.760, 146.880], ["met5", 1.000, 119.680], ["met5", 2784.760, 119.680], ["met5", 1.000, 92.480], ["met5", 2784.760, 92.480], ["met5", 1.000, 65.280], ["met5", 2784.760, 65.280], ["met5", 1.000, 38.080], ["met5", 2784.760, 38.080]]
sources.VSS = [["met5", 1.000, 1982.880], ["met5", 2784.760, 1982.880], ["met5", 1.000, 1955.680], ["met5", 2784.760, 1955.680], ["met5", 1.000, 1928.480], ["met5", 2784.760, 1928.480], ["met5", 1.000, 1901.280], ["met5", 2784.760, 1901.280], ["met5", 1.000, 1874.080], ["met5", 2784.760, 1874.080], ["met5", 1.000, 1846.880], ["met5", 2784.760, 1846.880], ["met5", 1.000, 1819.680], ["met5", 2784.760, 1819.680], ["met5", 1.000, 1792.480], ["met5", 2784.760, 1792.480], ["met5", 1.000, 1765.280], ["met5", 2784.760, 1765.280], ["met5", 1.000, 1738.080], ["met5", 2784.760, 1738.080], ["met5", 1.000, 1710.880], ["met5", 2784.760, 1710.880], ["met5", 1.000, 1683.680], ["met5", 2784.760, 1683.680], ["met5", 1.000, 1656.480], ["met5", 2784.760, 1656.480], ["met5", 1.000, 1629.280], ["met5", 2784.760, 1629.280], ["met5", 1.000, 1602.080], ["met5", 2784.760, 1602.080], ["met5", 1.000, 1574.880], ["met5", 2784.760, 1574.880], ["met5", 1.000, 1547.680], ["met5", 2784.760, 1547.680], ["met5", 1.000, 1520.480], ["met5", 2784.760, 1520.480], ["met5", 1.000, 1493.280], ["met5", 2784.760, 1493.280], ["met5", 1.000, 1466.080], ["met5", 2784.760, 1466.080], ["met5", 1.000, 1438.880], ["met5", 2784.760, 1438.880], ["met5", 1.000, 1411.680], ["met5", 2784.760, 1411.680], ["met5", 1.000, 1384.480], ["met5", 2784.760, 1384.480], ["met5", 1.000, 1357.280], ["met5", 2784.760, 1357.280], ["met5", 1.000, 1330.080], ["met5", 2784.760, 1330.080], ["met5", 1.000, 1302.880], ["met5", 2784.760, 1302.880], ["met5", 1.000, 1275.680], ["met5", 2784.760, 1275.680], ["met5", 1.000, 1248.480], ["met5", 2784.760, 1248.480], ["met5", 1.000, 1221.280], ["met5", 2784.760, 1221.280], ["met5", 1.000, 1194.080], ["met5", 2784.760, 1194.080], ["met5", 1.000, 1166.880], ["met5", 2784.760, 1166.880], ["met5", 1.000, 1139.680], ["met5", 2784.760, 1139.680], ["met5", 1.000, 1112.480], ["met5", 2784.760, 1112.480], ["met5", 1.000, 1085.280], ["met5", 2784.760, 1085.280], ["met5", 1.000, 1058.080], ["met5", 2784.760, 1058.080], ["met5", 1.000, 1030.880], ["met5", 2784.760, 1030.880], ["met5", 1.000, 1003.680], ["met5", 2784.760, 1003.680], ["met5", 1.000, 976.480], ["met5", 2784.760, 976.480], ["met5", 1.000, 949.280], ["met5", 2784.760, 949.280], ["met5", 1.000, 922.080], ["met5", 2784.760, 922.080], ["met5", 1.000, 894.880], ["met5", 2784.760, 894.880], ["met5", 1.000, 867.680], ["met5", 2784.760, 867.680], ["met5", 1.000, 840.480], ["met5", 2784.760, 840.480], ["met5", 1.000, 813.280], ["met5", 2784.760, 813.280], ["met5", 1.000, 786.080], ["met5", 2784.760, 786.080], ["met5", 1.000, 758.880], ["met5", 2784.760, 758.880], ["met5", 1.000, 731.680], ["met5", 2784.760, 731.680], ["met5", 1.000, 704.480], ["met5", 2784.760, 704.480], ["met5", 1.000, 677.280], ["met5", 2784.760, 677.280], ["met5", 1.000, 650.080], ["met5", 2784.760, 650.080], ["met5", 1.000, 622.880], ["met5", 2784.760, 622.880], ["met5", 1.000, 595.680], ["met5", 2784.760, 595.680], ["met5", 1.000, 568.480], ["met5", 2784.760, 568.480], ["met5", 1.000, 541.280], ["met5", 2784.760, 541.280], ["met5", 1.000, 514.080], ["met5", 2784.760, 514.080], ["met5", 1.000, 486.880], ["met5", 2784.760, 486.880], ["met5", 1.000, 459.680], ["met5", 2784.760, 459.680], ["met5", 1.000, 432.480], ["met5", 2784.760, 432.480], ["met5", 1.000, 405.280], ["met5", 2784.760, 405.280], ["met5", 1.000, 378.080], ["met5", 2784.760, 378.080], ["met5", 1.000, 350.880], ["met5", 2784.760, 350.880], ["met5", 1.000, 323.680], ["met5", 2784.760, 323.680], ["met5", 1.000, 296.480], ["met5", 2784.760, 296.480], ["met5", 1.000, 269.280], ["met5", 2784.760, 269.280], ["met5", 1.000, 242.080], ["met5", 2784.760, 242.080], ["met5", 1.000, 214.880], ["met5", 2784.760, 214.880], ["met5", 1.000, 187.680], ["met5", 2784.760, 187.680], ["met5", 1.000, 160.480], ["met5", 2784.760, 160.480], ["met5", 1.000, 133.280], ["met5", 2784.760, 133.280], ["met5", 1.000, 106.080], ["met5", 2784.760, 106.080], ["met5", 1.000, 78.880], ["met5", 2784.760, 78.880], ["met5", 1.000, 51.680], ["met5", 2784.760, 51.680], ["met5", 1.000, 24.480], ["met5", 2784.760, 24.480]]
