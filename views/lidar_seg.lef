# lidar_seg abstract, made by make handoff (flow/handoff/abstract.tcl, flow/handoff/abstract_lef.py)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lidar_seg
  FOREIGN lidar_seg 0 0 ;
  CLASS BLOCK ;
  SIZE 2167.68 BY 1443.96 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 765.68 2 766.48 ;
    END
  END clk
  PIN lbl_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1041.98 1442.96 1042.18 1443.96 ;
    END
  END lbl_data[0]
  PIN lbl_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1070.78 1442.96 1070.98 1443.96 ;
    END
  END lbl_data[10]
  PIN lbl_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1073.66 1442.96 1073.86 1443.96 ;
    END
  END lbl_data[11]
  PIN lbl_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1076.54 1442.96 1076.74 1443.96 ;
    END
  END lbl_data[12]
  PIN lbl_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1079.42 1442.96 1079.62 1443.96 ;
    END
  END lbl_data[13]
  PIN lbl_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1082.3 1442.96 1082.5 1443.96 ;
    END
  END lbl_data[14]
  PIN lbl_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1085.18 1442.96 1085.38 1443.96 ;
    END
  END lbl_data[15]
  PIN lbl_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1088.06 1442.96 1088.26 1443.96 ;
    END
  END lbl_data[16]
  PIN lbl_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1090.94 1442.96 1091.14 1443.96 ;
    END
  END lbl_data[17]
  PIN lbl_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1093.82 1442.96 1094.02 1443.96 ;
    END
  END lbl_data[18]
  PIN lbl_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1096.7 1442.96 1096.9 1443.96 ;
    END
  END lbl_data[19]
  PIN lbl_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1044.86 1442.96 1045.06 1443.96 ;
    END
  END lbl_data[1]
  PIN lbl_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1099.58 1442.96 1099.78 1443.96 ;
    END
  END lbl_data[20]
  PIN lbl_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1102.46 1442.96 1102.66 1443.96 ;
    END
  END lbl_data[21]
  PIN lbl_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1105.34 1442.96 1105.54 1443.96 ;
    END
  END lbl_data[22]
  PIN lbl_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1108.22 1442.96 1108.42 1443.96 ;
    END
  END lbl_data[23]
  PIN lbl_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1111.1 1442.96 1111.3 1443.96 ;
    END
  END lbl_data[24]
  PIN lbl_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1113.98 1442.96 1114.18 1443.96 ;
    END
  END lbl_data[25]
  PIN lbl_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1116.86 1442.96 1117.06 1443.96 ;
    END
  END lbl_data[26]
  PIN lbl_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1119.74 1442.96 1119.94 1443.96 ;
    END
  END lbl_data[27]
  PIN lbl_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1122.62 1442.96 1122.82 1443.96 ;
    END
  END lbl_data[28]
  PIN lbl_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1125.5 1442.96 1125.7 1443.96 ;
    END
  END lbl_data[29]
  PIN lbl_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1047.74 1442.96 1047.94 1443.96 ;
    END
  END lbl_data[2]
  PIN lbl_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1128.38 1442.96 1128.58 1443.96 ;
    END
  END lbl_data[30]
  PIN lbl_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1131.26 1442.96 1131.46 1443.96 ;
    END
  END lbl_data[31]
  PIN lbl_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1050.62 1442.96 1050.82 1443.96 ;
    END
  END lbl_data[3]
  PIN lbl_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1053.5 1442.96 1053.7 1443.96 ;
    END
  END lbl_data[4]
  PIN lbl_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1056.38 1442.96 1056.58 1443.96 ;
    END
  END lbl_data[5]
  PIN lbl_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1059.26 1442.96 1059.46 1443.96 ;
    END
  END lbl_data[6]
  PIN lbl_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1062.14 1442.96 1062.34 1443.96 ;
    END
  END lbl_data[7]
  PIN lbl_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1065.02 1442.96 1065.22 1443.96 ;
    END
  END lbl_data[8]
  PIN lbl_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1067.9 1442.96 1068.1 1443.96 ;
    END
  END lbl_data[9]
  PIN lbl_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1039.1 1442.96 1039.3 1443.96 ;
    END
  END lbl_ready
  PIN lbl_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1036.22 1442.96 1036.42 1443.96 ;
    END
  END lbl_valid
  PIN obj_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1626.14 1442.96 1626.34 1443.96 ;
    END
  END obj_data[0]
  PIN obj_data[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1914.14 1442.96 1914.34 1443.96 ;
    END
  END obj_data[100]
  PIN obj_data[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1917.02 1442.96 1917.22 1443.96 ;
    END
  END obj_data[101]
  PIN obj_data[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1919.9 1442.96 1920.1 1443.96 ;
    END
  END obj_data[102]
  PIN obj_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1922.78 1442.96 1922.98 1443.96 ;
    END
  END obj_data[103]
  PIN obj_data[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1925.66 1442.96 1925.86 1443.96 ;
    END
  END obj_data[104]
  PIN obj_data[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1928.54 1442.96 1928.74 1443.96 ;
    END
  END obj_data[105]
  PIN obj_data[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1931.42 1442.96 1931.62 1443.96 ;
    END
  END obj_data[106]
  PIN obj_data[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1934.3 1442.96 1934.5 1443.96 ;
    END
  END obj_data[107]
  PIN obj_data[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1937.18 1442.96 1937.38 1443.96 ;
    END
  END obj_data[108]
  PIN obj_data[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1940.06 1442.96 1940.26 1443.96 ;
    END
  END obj_data[109]
  PIN obj_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1654.94 1442.96 1655.14 1443.96 ;
    END
  END obj_data[10]
  PIN obj_data[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1942.94 1442.96 1943.14 1443.96 ;
    END
  END obj_data[110]
  PIN obj_data[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1945.82 1442.96 1946.02 1443.96 ;
    END
  END obj_data[111]
  PIN obj_data[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1948.7 1442.96 1948.9 1443.96 ;
    END
  END obj_data[112]
  PIN obj_data[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1951.58 1442.96 1951.78 1443.96 ;
    END
  END obj_data[113]
  PIN obj_data[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1954.46 1442.96 1954.66 1443.96 ;
    END
  END obj_data[114]
  PIN obj_data[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1957.34 1442.96 1957.54 1443.96 ;
    END
  END obj_data[115]
  PIN obj_data[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1960.22 1442.96 1960.42 1443.96 ;
    END
  END obj_data[116]
  PIN obj_data[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1963.1 1442.96 1963.3 1443.96 ;
    END
  END obj_data[117]
  PIN obj_data[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1965.98 1442.96 1966.18 1443.96 ;
    END
  END obj_data[118]
  PIN obj_data[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1968.86 1442.96 1969.06 1443.96 ;
    END
  END obj_data[119]
  PIN obj_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1657.82 1442.96 1658.02 1443.96 ;
    END
  END obj_data[11]
  PIN obj_data[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1971.74 1442.96 1971.94 1443.96 ;
    END
  END obj_data[120]
  PIN obj_data[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1974.62 1442.96 1974.82 1443.96 ;
    END
  END obj_data[121]
  PIN obj_data[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1977.5 1442.96 1977.7 1443.96 ;
    END
  END obj_data[122]
  PIN obj_data[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1980.38 1442.96 1980.58 1443.96 ;
    END
  END obj_data[123]
  PIN obj_data[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1983.26 1442.96 1983.46 1443.96 ;
    END
  END obj_data[124]
  PIN obj_data[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1986.14 1442.96 1986.34 1443.96 ;
    END
  END obj_data[125]
  PIN obj_data[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1989.02 1442.96 1989.22 1443.96 ;
    END
  END obj_data[126]
  PIN obj_data[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1991.9 1442.96 1992.1 1443.96 ;
    END
  END obj_data[127]
  PIN obj_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1660.7 1442.96 1660.9 1443.96 ;
    END
  END obj_data[12]
  PIN obj_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1663.58 1442.96 1663.78 1443.96 ;
    END
  END obj_data[13]
  PIN obj_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1666.46 1442.96 1666.66 1443.96 ;
    END
  END obj_data[14]
  PIN obj_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1669.34 1442.96 1669.54 1443.96 ;
    END
  END obj_data[15]
  PIN obj_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1672.22 1442.96 1672.42 1443.96 ;
    END
  END obj_data[16]
  PIN obj_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1675.1 1442.96 1675.3 1443.96 ;
    END
  END obj_data[17]
  PIN obj_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1677.98 1442.96 1678.18 1443.96 ;
    END
  END obj_data[18]
  PIN obj_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1680.86 1442.96 1681.06 1443.96 ;
    END
  END obj_data[19]
  PIN obj_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1629.02 1442.96 1629.22 1443.96 ;
    END
  END obj_data[1]
  PIN obj_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1683.74 1442.96 1683.94 1443.96 ;
    END
  END obj_data[20]
  PIN obj_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1686.62 1442.96 1686.82 1443.96 ;
    END
  END obj_data[21]
  PIN obj_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1689.5 1442.96 1689.7 1443.96 ;
    END
  END obj_data[22]
  PIN obj_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1692.38 1442.96 1692.58 1443.96 ;
    END
  END obj_data[23]
  PIN obj_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1695.26 1442.96 1695.46 1443.96 ;
    END
  END obj_data[24]
  PIN obj_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1698.14 1442.96 1698.34 1443.96 ;
    END
  END obj_data[25]
  PIN obj_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1701.02 1442.96 1701.22 1443.96 ;
    END
  END obj_data[26]
  PIN obj_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1703.9 1442.96 1704.1 1443.96 ;
    END
  END obj_data[27]
  PIN obj_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1706.78 1442.96 1706.98 1443.96 ;
    END
  END obj_data[28]
  PIN obj_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1709.66 1442.96 1709.86 1443.96 ;
    END
  END obj_data[29]
  PIN obj_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1631.9 1442.96 1632.1 1443.96 ;
    END
  END obj_data[2]
  PIN obj_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1712.54 1442.96 1712.74 1443.96 ;
    END
  END obj_data[30]
  PIN obj_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1715.42 1442.96 1715.62 1443.96 ;
    END
  END obj_data[31]
  PIN obj_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1718.3 1442.96 1718.5 1443.96 ;
    END
  END obj_data[32]
  PIN obj_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1721.18 1442.96 1721.38 1443.96 ;
    END
  END obj_data[33]
  PIN obj_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1724.06 1442.96 1724.26 1443.96 ;
    END
  END obj_data[34]
  PIN obj_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1726.94 1442.96 1727.14 1443.96 ;
    END
  END obj_data[35]
  PIN obj_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1729.82 1442.96 1730.02 1443.96 ;
    END
  END obj_data[36]
  PIN obj_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1732.7 1442.96 1732.9 1443.96 ;
    END
  END obj_data[37]
  PIN obj_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1735.58 1442.96 1735.78 1443.96 ;
    END
  END obj_data[38]
  PIN obj_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1738.46 1442.96 1738.66 1443.96 ;
    END
  END obj_data[39]
  PIN obj_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1634.78 1442.96 1634.98 1443.96 ;
    END
  END obj_data[3]
  PIN obj_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1741.34 1442.96 1741.54 1443.96 ;
    END
  END obj_data[40]
  PIN obj_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1744.22 1442.96 1744.42 1443.96 ;
    END
  END obj_data[41]
  PIN obj_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1747.1 1442.96 1747.3 1443.96 ;
    END
  END obj_data[42]
  PIN obj_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1749.98 1442.96 1750.18 1443.96 ;
    END
  END obj_data[43]
  PIN obj_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1752.86 1442.96 1753.06 1443.96 ;
    END
  END obj_data[44]
  PIN obj_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1755.74 1442.96 1755.94 1443.96 ;
    END
  END obj_data[45]
  PIN obj_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1758.62 1442.96 1758.82 1443.96 ;
    END
  END obj_data[46]
  PIN obj_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1761.5 1442.96 1761.7 1443.96 ;
    END
  END obj_data[47]
  PIN obj_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1764.38 1442.96 1764.58 1443.96 ;
    END
  END obj_data[48]
  PIN obj_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1767.26 1442.96 1767.46 1443.96 ;
    END
  END obj_data[49]
  PIN obj_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1637.66 1442.96 1637.86 1443.96 ;
    END
  END obj_data[4]
  PIN obj_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1770.14 1442.96 1770.34 1443.96 ;
    END
  END obj_data[50]
  PIN obj_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1773.02 1442.96 1773.22 1443.96 ;
    END
  END obj_data[51]
  PIN obj_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1775.9 1442.96 1776.1 1443.96 ;
    END
  END obj_data[52]
  PIN obj_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1778.78 1442.96 1778.98 1443.96 ;
    END
  END obj_data[53]
  PIN obj_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1781.66 1442.96 1781.86 1443.96 ;
    END
  END obj_data[54]
  PIN obj_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1784.54 1442.96 1784.74 1443.96 ;
    END
  END obj_data[55]
  PIN obj_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1787.42 1442.96 1787.62 1443.96 ;
    END
  END obj_data[56]
  PIN obj_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1790.3 1442.96 1790.5 1443.96 ;
    END
  END obj_data[57]
  PIN obj_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1793.18 1442.96 1793.38 1443.96 ;
    END
  END obj_data[58]
  PIN obj_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1796.06 1442.96 1796.26 1443.96 ;
    END
  END obj_data[59]
  PIN obj_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1640.54 1442.96 1640.74 1443.96 ;
    END
  END obj_data[5]
  PIN obj_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1798.94 1442.96 1799.14 1443.96 ;
    END
  END obj_data[60]
  PIN obj_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1801.82 1442.96 1802.02 1443.96 ;
    END
  END obj_data[61]
  PIN obj_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1804.7 1442.96 1804.9 1443.96 ;
    END
  END obj_data[62]
  PIN obj_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1807.58 1442.96 1807.78 1443.96 ;
    END
  END obj_data[63]
  PIN obj_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1810.46 1442.96 1810.66 1443.96 ;
    END
  END obj_data[64]
  PIN obj_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1813.34 1442.96 1813.54 1443.96 ;
    END
  END obj_data[65]
  PIN obj_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1816.22 1442.96 1816.42 1443.96 ;
    END
  END obj_data[66]
  PIN obj_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1819.1 1442.96 1819.3 1443.96 ;
    END
  END obj_data[67]
  PIN obj_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1821.98 1442.96 1822.18 1443.96 ;
    END
  END obj_data[68]
  PIN obj_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1824.86 1442.96 1825.06 1443.96 ;
    END
  END obj_data[69]
  PIN obj_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1643.42 1442.96 1643.62 1443.96 ;
    END
  END obj_data[6]
  PIN obj_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1827.74 1442.96 1827.94 1443.96 ;
    END
  END obj_data[70]
  PIN obj_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1830.62 1442.96 1830.82 1443.96 ;
    END
  END obj_data[71]
  PIN obj_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1833.5 1442.96 1833.7 1443.96 ;
    END
  END obj_data[72]
  PIN obj_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1836.38 1442.96 1836.58 1443.96 ;
    END
  END obj_data[73]
  PIN obj_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1839.26 1442.96 1839.46 1443.96 ;
    END
  END obj_data[74]
  PIN obj_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1842.14 1442.96 1842.34 1443.96 ;
    END
  END obj_data[75]
  PIN obj_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1845.02 1442.96 1845.22 1443.96 ;
    END
  END obj_data[76]
  PIN obj_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1847.9 1442.96 1848.1 1443.96 ;
    END
  END obj_data[77]
  PIN obj_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1850.78 1442.96 1850.98 1443.96 ;
    END
  END obj_data[78]
  PIN obj_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1853.66 1442.96 1853.86 1443.96 ;
    END
  END obj_data[79]
  PIN obj_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1646.3 1442.96 1646.5 1443.96 ;
    END
  END obj_data[7]
  PIN obj_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1856.54 1442.96 1856.74 1443.96 ;
    END
  END obj_data[80]
  PIN obj_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1859.42 1442.96 1859.62 1443.96 ;
    END
  END obj_data[81]
  PIN obj_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1862.3 1442.96 1862.5 1443.96 ;
    END
  END obj_data[82]
  PIN obj_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1865.18 1442.96 1865.38 1443.96 ;
    END
  END obj_data[83]
  PIN obj_data[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1868.06 1442.96 1868.26 1443.96 ;
    END
  END obj_data[84]
  PIN obj_data[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1870.94 1442.96 1871.14 1443.96 ;
    END
  END obj_data[85]
  PIN obj_data[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1873.82 1442.96 1874.02 1443.96 ;
    END
  END obj_data[86]
  PIN obj_data[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1876.7 1442.96 1876.9 1443.96 ;
    END
  END obj_data[87]
  PIN obj_data[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1879.58 1442.96 1879.78 1443.96 ;
    END
  END obj_data[88]
  PIN obj_data[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1882.46 1442.96 1882.66 1443.96 ;
    END
  END obj_data[89]
  PIN obj_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1649.18 1442.96 1649.38 1443.96 ;
    END
  END obj_data[8]
  PIN obj_data[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1885.34 1442.96 1885.54 1443.96 ;
    END
  END obj_data[90]
  PIN obj_data[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1888.22 1442.96 1888.42 1443.96 ;
    END
  END obj_data[91]
  PIN obj_data[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1891.1 1442.96 1891.3 1443.96 ;
    END
  END obj_data[92]
  PIN obj_data[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1893.98 1442.96 1894.18 1443.96 ;
    END
  END obj_data[93]
  PIN obj_data[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1896.86 1442.96 1897.06 1443.96 ;
    END
  END obj_data[94]
  PIN obj_data[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1899.74 1442.96 1899.94 1443.96 ;
    END
  END obj_data[95]
  PIN obj_data[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1902.62 1442.96 1902.82 1443.96 ;
    END
  END obj_data[96]
  PIN obj_data[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1905.5 1442.96 1905.7 1443.96 ;
    END
  END obj_data[97]
  PIN obj_data[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1908.38 1442.96 1908.58 1443.96 ;
    END
  END obj_data[98]
  PIN obj_data[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1911.26 1442.96 1911.46 1443.96 ;
    END
  END obj_data[99]
  PIN obj_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1652.06 1442.96 1652.26 1443.96 ;
    END
  END obj_data[9]
  PIN obj_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1623.26 1442.96 1623.46 1443.96 ;
    END
  END obj_ready
  PIN obj_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1620.38 1442.96 1620.58 1443.96 ;
    END
  END obj_valid
  PIN ret_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  273.5 1442.96 273.7 1443.96 ;
    END
  END ret_data[0]
  PIN ret_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  302.3 1442.96 302.5 1443.96 ;
    END
  END ret_data[10]
  PIN ret_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  305.18 1442.96 305.38 1443.96 ;
    END
  END ret_data[11]
  PIN ret_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  308.06 1442.96 308.26 1443.96 ;
    END
  END ret_data[12]
  PIN ret_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  310.94 1442.96 311.14 1443.96 ;
    END
  END ret_data[13]
  PIN ret_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  313.82 1442.96 314.02 1443.96 ;
    END
  END ret_data[14]
  PIN ret_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  316.7 1442.96 316.9 1443.96 ;
    END
  END ret_data[15]
  PIN ret_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  319.58 1442.96 319.78 1443.96 ;
    END
  END ret_data[16]
  PIN ret_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  322.46 1442.96 322.66 1443.96 ;
    END
  END ret_data[17]
  PIN ret_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  325.34 1442.96 325.54 1443.96 ;
    END
  END ret_data[18]
  PIN ret_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  328.22 1442.96 328.42 1443.96 ;
    END
  END ret_data[19]
  PIN ret_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  276.38 1442.96 276.58 1443.96 ;
    END
  END ret_data[1]
  PIN ret_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  331.1 1442.96 331.3 1443.96 ;
    END
  END ret_data[20]
  PIN ret_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  333.98 1442.96 334.18 1443.96 ;
    END
  END ret_data[21]
  PIN ret_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  336.86 1442.96 337.06 1443.96 ;
    END
  END ret_data[22]
  PIN ret_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  339.74 1442.96 339.94 1443.96 ;
    END
  END ret_data[23]
  PIN ret_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  342.62 1442.96 342.82 1443.96 ;
    END
  END ret_data[24]
  PIN ret_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  345.5 1442.96 345.7 1443.96 ;
    END
  END ret_data[25]
  PIN ret_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  348.38 1442.96 348.58 1443.96 ;
    END
  END ret_data[26]
  PIN ret_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  351.26 1442.96 351.46 1443.96 ;
    END
  END ret_data[27]
  PIN ret_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  354.14 1442.96 354.34 1443.96 ;
    END
  END ret_data[28]
  PIN ret_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  357.02 1442.96 357.22 1443.96 ;
    END
  END ret_data[29]
  PIN ret_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  279.26 1442.96 279.46 1443.96 ;
    END
  END ret_data[2]
  PIN ret_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  359.9 1442.96 360.1 1443.96 ;
    END
  END ret_data[30]
  PIN ret_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  362.78 1442.96 362.98 1443.96 ;
    END
  END ret_data[31]
  PIN ret_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  365.66 1442.96 365.86 1443.96 ;
    END
  END ret_data[32]
  PIN ret_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  368.54 1442.96 368.74 1443.96 ;
    END
  END ret_data[33]
  PIN ret_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  371.42 1442.96 371.62 1443.96 ;
    END
  END ret_data[34]
  PIN ret_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  374.3 1442.96 374.5 1443.96 ;
    END
  END ret_data[35]
  PIN ret_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  377.18 1442.96 377.38 1443.96 ;
    END
  END ret_data[36]
  PIN ret_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  380.06 1442.96 380.26 1443.96 ;
    END
  END ret_data[37]
  PIN ret_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  382.94 1442.96 383.14 1443.96 ;
    END
  END ret_data[38]
  PIN ret_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  385.82 1442.96 386.02 1443.96 ;
    END
  END ret_data[39]
  PIN ret_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  282.14 1442.96 282.34 1443.96 ;
    END
  END ret_data[3]
  PIN ret_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  388.7 1442.96 388.9 1443.96 ;
    END
  END ret_data[40]
  PIN ret_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  391.58 1442.96 391.78 1443.96 ;
    END
  END ret_data[41]
  PIN ret_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  394.46 1442.96 394.66 1443.96 ;
    END
  END ret_data[42]
  PIN ret_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  397.34 1442.96 397.54 1443.96 ;
    END
  END ret_data[43]
  PIN ret_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  400.22 1442.96 400.42 1443.96 ;
    END
  END ret_data[44]
  PIN ret_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  403.1 1442.96 403.3 1443.96 ;
    END
  END ret_data[45]
  PIN ret_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  405.98 1442.96 406.18 1443.96 ;
    END
  END ret_data[46]
  PIN ret_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  408.86 1442.96 409.06 1443.96 ;
    END
  END ret_data[47]
  PIN ret_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  411.74 1442.96 411.94 1443.96 ;
    END
  END ret_data[48]
  PIN ret_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  414.62 1442.96 414.82 1443.96 ;
    END
  END ret_data[49]
  PIN ret_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  285.02 1442.96 285.22 1443.96 ;
    END
  END ret_data[4]
  PIN ret_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  417.5 1442.96 417.7 1443.96 ;
    END
  END ret_data[50]
  PIN ret_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  420.38 1442.96 420.58 1443.96 ;
    END
  END ret_data[51]
  PIN ret_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  423.26 1442.96 423.46 1443.96 ;
    END
  END ret_data[52]
  PIN ret_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  426.14 1442.96 426.34 1443.96 ;
    END
  END ret_data[53]
  PIN ret_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  429.02 1442.96 429.22 1443.96 ;
    END
  END ret_data[54]
  PIN ret_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  431.9 1442.96 432.1 1443.96 ;
    END
  END ret_data[55]
  PIN ret_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  434.78 1442.96 434.98 1443.96 ;
    END
  END ret_data[56]
  PIN ret_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  437.66 1442.96 437.86 1443.96 ;
    END
  END ret_data[57]
  PIN ret_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  440.54 1442.96 440.74 1443.96 ;
    END
  END ret_data[58]
  PIN ret_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  443.42 1442.96 443.62 1443.96 ;
    END
  END ret_data[59]
  PIN ret_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  287.9 1442.96 288.1 1443.96 ;
    END
  END ret_data[5]
  PIN ret_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  446.3 1442.96 446.5 1443.96 ;
    END
  END ret_data[60]
  PIN ret_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  449.18 1442.96 449.38 1443.96 ;
    END
  END ret_data[61]
  PIN ret_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  452.06 1442.96 452.26 1443.96 ;
    END
  END ret_data[62]
  PIN ret_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  454.94 1442.96 455.14 1443.96 ;
    END
  END ret_data[63]
  PIN ret_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  290.78 1442.96 290.98 1443.96 ;
    END
  END ret_data[6]
  PIN ret_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  293.66 1442.96 293.86 1443.96 ;
    END
  END ret_data[7]
  PIN ret_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  296.54 1442.96 296.74 1443.96 ;
    END
  END ret_data[8]
  PIN ret_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  299.42 1442.96 299.62 1443.96 ;
    END
  END ret_data[9]
  PIN ret_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  270.62 1442.96 270.82 1443.96 ;
    END
  END ret_ready
  PIN ret_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  267.74 1442.96 267.94 1443.96 ;
    END
  END ret_valid
  PIN ring_capture
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 801.26 1 801.46 ;
    END
  END ring_capture
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 775.76 2 776.56 ;
    END
  END ring_clk
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 781.1 1 781.3 ;
    END
  END ring_rst_n
  PIN ring_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 796.22 1 796.42 ;
    END
  END ring_shift
  PIN ring_sin
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 786.14 1 786.34 ;
    END
  END ring_sin
  PIN ring_sout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 791.18 1 791.38 ;
    END
  END ring_sout
  PIN ring_update
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 806.3 1 806.5 ;
    END
  END ring_update
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 771.02 1 771.22 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 816.38 1 816.58 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 821.42 1 821.62 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 826.46 1 826.66 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 831.5 1 831.7 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 836.54 1 836.74 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 841.58 1 841.78 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 846.62 1 846.82 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 851.66 1 851.86 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 856.7 1 856.9 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 861.74 1 861.94 ;
    END
  END scan_in[8]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 866.78 1 866.98 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 871.82 1 872.02 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 876.86 1 877.06 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 881.9 1 882.1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 886.94 1 887.14 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 891.98 1 892.18 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 897.02 1 897.22 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 902.06 1 902.26 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 907.1 1 907.3 ;
    END
  END scan_out[8]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 811.34 1 811.54 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2073.86 22.46 2076.06 1421.91 ;
        RECT  1998.26 22.46 2000.46 1421.91 ;
        RECT  1922.66 22.46 1924.86 1421.91 ;
        RECT  1847.06 22.46 1849.26 1421.91 ;
        RECT  1771.46 22.46 1773.66 1421.91 ;
        RECT  1695.86 22.46 1698.06 1421.91 ;
        RECT  1620.26 22.46 1622.46 1421.91 ;
        RECT  1544.66 22.46 1546.86 1421.91 ;
        RECT  1469.06 22.46 1471.26 1421.91 ;
        RECT  1393.46 22.46 1395.66 1421.91 ;
        RECT  1317.86 22.46 1320.06 1421.91 ;
        RECT  1242.26 22.46 1244.46 1421.91 ;
        RECT  1166.66 22.46 1168.86 1421.91 ;
        RECT  1091.06 22.46 1093.26 1421.91 ;
        RECT  1015.46 22.46 1017.66 1421.91 ;
        RECT  939.86 22.46 942.06 1421.91 ;
        RECT  864.26 22.46 866.46 1421.91 ;
        RECT  788.66 22.46 790.86 1421.91 ;
        RECT  713.06 22.46 715.26 1421.91 ;
        RECT  637.46 22.46 639.66 1421.91 ;
        RECT  561.86 22.46 564.06 1421.91 ;
        RECT  486.26 22.46 488.46 1421.91 ;
        RECT  410.66 22.46 412.86 1421.91 ;
        RECT  335.06 22.46 337.26 1421.91 ;
        RECT  259.46 22.46 261.66 1421.91 ;
        RECT  183.86 22.46 186.06 1421.91 ;
        RECT  108.26 22.46 110.46 1421.91 ;
        RECT  32.66 22.46 34.86 1421.91 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2111.66 22.46 2113.86 1421.5 ;
        RECT  2036.06 22.46 2038.26 1421.5 ;
        RECT  1960.46 22.46 1962.66 1421.5 ;
        RECT  1884.86 22.46 1887.06 1421.5 ;
        RECT  1809.26 22.46 1811.46 1421.5 ;
        RECT  1733.66 22.46 1735.86 1421.5 ;
        RECT  1658.06 22.46 1660.26 1421.5 ;
        RECT  1582.46 22.46 1584.66 1421.5 ;
        RECT  1506.86 22.46 1509.06 1421.5 ;
        RECT  1431.26 22.46 1433.46 1421.5 ;
        RECT  1355.66 22.46 1357.86 1421.5 ;
        RECT  1280.06 22.46 1282.26 1421.5 ;
        RECT  1204.46 22.46 1206.66 1421.5 ;
        RECT  1128.86 22.46 1131.06 1421.5 ;
        RECT  1053.26 22.46 1055.46 1421.5 ;
        RECT  977.66 22.46 979.86 1421.5 ;
        RECT  902.06 22.46 904.26 1421.5 ;
        RECT  826.46 22.46 828.66 1421.5 ;
        RECT  750.86 22.46 753.06 1421.5 ;
        RECT  675.26 22.46 677.46 1421.5 ;
        RECT  599.66 22.46 601.86 1421.5 ;
        RECT  524.06 22.46 526.26 1421.5 ;
        RECT  448.46 22.46 450.66 1421.5 ;
        RECT  372.86 22.46 375.06 1421.5 ;
        RECT  297.26 22.46 299.46 1421.5 ;
        RECT  221.66 22.46 223.86 1421.5 ;
        RECT  146.06 22.46 148.26 1421.5 ;
        RECT  70.46 22.46 72.66 1421.5 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2167.68 1443.96 ;
    LAYER Metal2 ;
     RECT  0 0 2167.68 1443.96 ;
    LAYER Metal3 ;
     RECT  0 0 2167.68 1443.96 ;
    LAYER Metal4 ;
     RECT  0 0 2167.68 1443.96 ;
    LAYER Metal5 ;
     RECT  0 0 2167.68 1443.96 ;
  END
END lidar_seg
END LIBRARY
