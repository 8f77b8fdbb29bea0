# Written by scripts/power_sources.tcl from the power grid of 3_pdn.odb; do not edit.
[power]
sources.VDD = [
  ["met5", 1.00, 1561.28],
  ["met5", 3161.56, 1561.28],
  ["met5", 1.00, 1534.08],
  ["met5", 3161.56, 1534.08],
  ["met5", 1.00, 1506.88],
  ["met5", 3161.56, 1506.88],
  ["met5", 1.00, 1479.68],
  ["met5", 3161.56, 1479.68],
  ["met5", 1.00, 1452.48],
  ["met5", 3161.56, 1452.48],
  ["met5", 1.00, 1425.28],
  ["met5", 3161.56, 1425.28],
  ["met5", 1.00, 1398.08],
  ["met5", 3161.56, 1398.08],
  ["met5", 1.00, 1370.88],
  ["met5", 3161.56, 1370.88],
  ["met5", 1.00, 1343.68],
  ["met5", 3161.56, 1343.68],
  ["met5", 1.00, 1316.48],
  ["met5", 3161.56, 1316.48],
  ["met5", 1.00, 1289.28],
  ["met5", 3161.56, 1289.28],
  ["met5", 1.00, 1262.08],
  ["met5", 3161.56, 1262.08],
  ["met5", 1.00, 1234.88],
  ["met5", 3161.56, 1234.88],
  ["met5", 1.00, 1207.68],
  ["met5", 3161.56, 1207.68],
  ["met5", 1.00, 1180.48],
  ["met5", 3161.56, 1180.48],
  ["met5", 1.00, 1153.28],
  ["met5", 3161.56, 1153.28],
  ["met5", 1.00, 1126.08],
  ["met5", 3161.56, 1126.08],
  ["met5", 1.00, 1098.88],
  ["met5", 3161.56, 1098.88],
  ["met5", 1.00, 1071.68],
  ["met5", 3161.56, 1071.68],
  ["met5", 1.00, 1044.48],
  ["met5", 3161.56, 1044.48],
  ["met5", 1.00, 1017.28],
  ["met5", 3161.56, 1017.28],
  ["met5", 1.00, 990.08],
  ["met5", 3161.56, 990.08],
  ["met5", 1.00, 962.88],
  ["met5", 3161.56, 962.88],
  ["met5", 1.00, 935.68],
  ["met5", 3161.56, 935.68],
  ["met5", 1.00, 908.48],
  ["met5", 3161.56, 908.48],
  ["met5", 1.00, 881.28],
  ["met5", 3161.56, 881.28],
  ["met5", 1.00, 854.08],
  ["met5", 3161.56, 854.08],
  ["met5", 1.00, 826.88],
  ["met5", 3161.56, 826.88],
  ["met5", 1.00, 799.68],
  ["met5", 3161.56, 799.68],
  ["met5", 1.00, 772.48],
  ["met5", 3161.56, 772.48],
  ["met5", 1.00, 745.28],
  ["met5", 3161.56, 745.28],
  ["met5", 1.00, 718.08],
  ["met5", 3161.56, 718.08],
  ["met5", 1.00, 690.88],
  ["met5", 3161.56, 690.88],
  ["met5", 1.00, 663.68],
  ["met5", 3161.56, 663.68],
  ["met5", 1.00, 636.48],
  ["met5", 3161.56, 636.48],
  ["met5", 1.00, 609.28],
  ["met5", 3161.56, 609.28],
  ["met5", 1.00, 582.08],
  ["met5", 3161.56, 582.08],
  ["met5", 1.00, 554.88],
  ["met5", 3161.56, 554.88],
  ["met5", 1.00, 527.68],
  ["met5", 3161.56, 527.68],
  ["met5", 1.00, 500.48],
  ["met5", 3161.56, 500.48],
  ["met5", 1.00, 473.28],
  ["met5", 3161.56, 473.28],
  ["met5", 1.00, 446.08],
  ["met5", 3161.56, 446.08],
  ["met5", 1.00, 418.88],
  ["met5", 3161.56, 418.88],
  ["met5", 1.00, 391.68],
  ["met5", 3161.56, 391.68],
  ["met5", 1.00, 364.48],
  ["met5", 3161.56, 364.48],
  ["met5", 1.00, 337.28],
  ["met5", 3161.56, 337.28],
  ["met5", 1.00, 310.08],
  ["met5", 3161.56, 310.08],
  ["met5", 1.00, 282.88],
  ["met5", 3161.56, 282.88],
  ["met5", 1.00, 255.68],
  ["met5", 3161.56, 255.68],
  ["met5", 1.00, 228.48],
  ["met5", 3161.56, 228.48],
  ["met5", 1.00, 201.28],
  ["met5", 3161.56, 201.28],
  ["met5", 1.00, 174.08],
  ["met5", 3161.56, 174.08],
  ["met5", 1.00, 146.88],
  ["met5", 3161.56, 146.88],
  ["met5", 1.00, 119.68],
  ["met5", 3161.56, 119.68],
  ["met5", 1.00, 92.48],
  ["met5", 3161.56, 92.48],
  ["met5", 1.00, 65.28],
  ["met5", 3161.56, 65.28],
  ["met5", 1.00, 38.08],
  ["met5", 3161.56, 38.08]
]
sources.VSS = [
  ["met5", 1.00, 1547.68],
  ["met5", 3161.56, 1547.68],
  ["met5", 1.00, 1520.48],
  ["met5", 3161.56, 1520.48],
  ["met5", 1.00, 1493.28],
  ["met5", 3161.56, 1493.28],
  ["met5", 1.00, 1466.08],
  ["met5", 3161.56, 1466.08],
  ["met5", 1.00, 1438.88],
  ["met5", 3161.56, 1438.88],
  ["met5", 1.00, 1411.68],
  ["met5", 3161.56, 1411.68],
  ["met5", 1.00, 1384.48],
  ["met5", 3161.56, 1384.48],
  ["met5", 1.00, 1357.28],
  ["met5", 3161.56, 1357.28],
  ["met5", 1.00, 1330.08],
  ["met5", 3161.56, 1330.08],
  ["met5", 1.00, 1302.88],
  ["met5", 3161.56, 1302.88],
  ["met5", 1.00, 1275.68],
  ["met5", 3161.56, 1275.68],
  ["met5", 1.00, 1248.48],
  ["met5", 3161.56, 1248.48],
  ["met5", 1.00, 1221.28],
  ["met5", 3161.56, 1221.28],
  ["met5", 1.00, 1194.08],
  ["met5", 3161.56, 1194.08],
  ["met5", 1.00, 1166.88],
  ["met5", 3161.56, 1166.88],
  ["met5", 1.00, 1139.68],
  ["met5", 3161.56, 1139.68],
  ["met5", 1.00, 1112.48],
  ["met5", 3161.56, 1112.48],
  ["met5", 1.00, 1085.28],
  ["met5", 3161.56, 1085.28],
  ["met5", 1.00, 1058.08],
  ["met5", 3161.56, 1058.08],
  ["met5", 1.00, 1030.88],
  ["met5", 3161.56, 1030.88],
  ["met5", 1.00, 1003.68],
  ["met5", 3161.56, 1003.68],
  ["met5", 1.00, 976.48],
  ["met5", 3161.56, 976.48],
  ["met5", 1.00, 949.28],
  ["met5", 3161.56, 949.28],
  ["met5", 1.00, 922.08],
  ["met5", 3161.56, 922.08],
  ["met5", 1.00, 894.88],
  ["met5", 3161.56, 894.88],
  ["met5", 1.00, 867.68],
  ["met5", 3161.56, 867.68],
  ["met5", 1.00, 840.48],
  ["met5", 3161.56, 840.48],
  ["met5", 1.00, 813.28],
  ["met5", 3161.56, 813.28],
  ["met5", 1.00, 786.08],
  ["met5", 3161.56, 786.08],
  ["met5", 1.00, 758.88],
  ["met5", 3161.56, 758.88],
  ["met5", 1.00, 731.68],
  ["met5", 3161.56, 731.68],
  ["met5", 1.00, 704.48],
  ["met5", 3161.56, 704.48],
  ["met5", 1.00, 677.28],
  ["met5", 3161.56, 677.28],
  ["met5", 1.00, 650.08],
  ["met5", 3161.56, 650.08],
  ["met5", 1.00, 622.88],
  ["met5", 3161.56, 622.88],
  ["met5", 1.00, 595.68],
  ["met5", 3161.56, 595.68],
  ["met5", 1.00, 568.48],
  ["met5", 3161.56, 568.48],
  ["met5", 1.00, 541.28],
  ["met5", 3161.56, 541.28],
  ["met5", 1.00, 514.08],
  ["met5", 3161.56, 514.08],
  ["met5", 1.00, 486.88],
  ["met5", 3161.56, 486.88],
  ["met5", 1.00, 459.68],
  ["met5", 3161.56, 459.68],
  ["met5", 1.00, 432.48],
  ["met5", 3161.56, 432.48],
  ["met5", 1.00, 405.28],
  ["met5", 3161.56, 405.28],
  ["met5", 1.00, 378.08],
  ["met5", 3161.56, 378.08],
  ["met5", 1.00, 350.88],
  ["met5", 3161.56, 350.88],
  ["met5", 1.00, 323.68],
  ["met5", 3161.56, 323.68],
  ["met5", 1.00, 296.48],
  ["met5", 3161.56, 296.48],
  ["met5", 1.00, 269.28],
  ["met5", 3161.56, 269.28],
  ["met5", 1.00, 242.08],
  ["met5", 3161.56, 242.08],
  ["met5", 1.00, 214.88],
  ["met5", 3161.56, 214.88],
  ["met5", 1.00, 187.68],
  ["met5", 3161.56, 187.68],
  ["met5", 1.00, 160.48],
  ["met5", 3161.56, 160.48],
  ["met5", 1.00, 133.28],
  ["met5", 3161.56, 133.28],
  ["met5", 1.00, 106.08],
  ["met5", 3161.56, 106.08],
  ["met5", 1.00, 78.88],
  ["met5", 3161.56, 78.88],
  ["met5", 1.00, 51.68],
  ["met5", 3161.56, 51.68],
  ["met5", 1.00, 24.48],
  ["met5", 3161.56, 24.48]
]
