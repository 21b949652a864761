VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO srch
  FOREIGN srch 0 0 ;
  CLASS BLOCK ;
  SIZE 2707.56 BY 1683.68 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.301200 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 6.496000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 3.960000 LAYER met2 ;
    ANTENNAMAXAREACAR 0.701617 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 2.124369 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.012980 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1473.08 0 1473.22 0.49 ;
    END
  END clk
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 861.75 2707.56 862.05 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.007600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 5.830800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.248000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 31.568000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.445500 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 977.35 2707.56 977.65 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.977400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.688000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 988.91 2707.56 989.21 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1000.47 2707.56 1000.77 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.302400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.088000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1012.03 2707.56 1012.33 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1023.59 2707.56 1023.89 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1035.15 2707.56 1035.45 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.578400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.560000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1046.71 2707.56 1047.01 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.406400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.976000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1058.27 2707.56 1058.57 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1069.83 2707.56 1070.13 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1082.07 2707.56 1082.37 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.302400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.088000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 873.31 2707.56 873.61 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.854400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.032000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1093.63 2707.56 1093.93 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1105.19 2707.56 1105.49 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.440400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.824000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1116.75 2707.56 1117.05 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.164400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.352000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1128.31 2707.56 1128.61 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.238600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 15.490800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.744000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 83.088000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.445500 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1139.87 2707.56 1140.17 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.716400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.296000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1151.43 2707.56 1151.73 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1162.99 2707.56 1163.29 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.302400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.088000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1174.55 2707.56 1174.85 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.514600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 16.846800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 3.216000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 90.320000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.445500 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1186.11 2707.56 1186.41 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.007600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 18.886800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.248000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 101.200000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.445500 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1197.67 2707.56 1197.97 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 23.210400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 124.264000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 884.87 2707.56 885.17 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.268400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.240000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1209.23 2707.56 1209.53 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.066600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 26.638800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 6.160000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 142.544000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.445500 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1220.79 2707.56 1221.09 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.007600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 21.334800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.248000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 114.256000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.445500 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 896.43 2707.56 896.73 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.682400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.448000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 907.99 2707.56 908.29 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.578400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.560000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 919.55 2707.56 919.85 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 931.11 2707.56 931.41 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.992400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.768000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 942.67 2707.56 942.97 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.302400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.088000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 954.23 2707.56 954.53 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 965.79 2707.56 966.09 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.406400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.976000 LAYER met3 ;
    ANTENNADIFFAREA 0.891000 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1232.35 2707.56 1232.65 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.234400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 12.392000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.196500 LAYER met3 ;
    ANTENNAMAXAREACAR 35.682952 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 180.880408 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.465140 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1255.47 2707.56 1255.77 ;
    END
  END m_axis_tready
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1243.91 2707.56 1244.21 ;
    END
  END m_axis_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.539600 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.688000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met2 ;
    ANTENNAMAXAREACAR 3.306667 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 14.625253 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.103839 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1477.68 0 1477.82 0.49 ;
    END
  END rst_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 15.041550 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 78.798123 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1301.71 2707.56 1302.01 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.164400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.352000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 12.350470 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 61.427231 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1417.31 2707.56 1417.61 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 8.876292 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 47.971831 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1428.87 2707.56 1429.17 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 12.294132 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 65.061033 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1440.43 2707.56 1440.73 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 9.060329 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 48.892019 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1452.67 2707.56 1452.97 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 10.611503 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 56.647888 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1464.23 2707.56 1464.53 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 12.018076 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 63.680752 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1475.79 2707.56 1476.09 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.890400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 21.224000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 27.469719 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 143.171362 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1487.35 2707.56 1487.65 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 14.923240 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 78.206573 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1498.91 2707.56 1499.21 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.164400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.352000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 15.216198 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 75.755869 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1510.47 2707.56 1510.77 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 12.951409 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 68.347418 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1522.03 2707.56 1522.33 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 11.557982 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 61.380282 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1313.27 2707.56 1313.57 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.164400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.352000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 15.505400 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 77.201878 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1533.59 2707.56 1533.89 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 6.641550 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 36.798123 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1545.15 2707.56 1545.45 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 17.013381 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 88.657277 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1556.71 2707.56 1557.01 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 11.768310 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 62.431925 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1568.27 2707.56 1568.57 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 10.401174 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 55.596245 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1579.83 2707.56 1580.13 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 9.941080 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 53.295775 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1591.39 2707.56 1591.69 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 12.806808 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 67.624414 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1602.95 2707.56 1603.25 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 15.067841 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 78.929578 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1614.51 2707.56 1614.81 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 19.465024 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 100.915493 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1626.07 2707.56 1626.37 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 10.217137 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 54.676057 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1637.63 2707.56 1637.93 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 14.620893 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 76.694836 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1324.83 2707.56 1325.13 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 16.106339 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 84.122066 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1649.19 2707.56 1649.49 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 16.250939 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 84.845071 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1660.75 2707.56 1661.05 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 8.876292 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 47.971831 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1336.39 2707.56 1336.69 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.164400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.352000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 16.872536 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 84.037559 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1347.95 2707.56 1348.25 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.752400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 20.488000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 35.760799 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 184.410799 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1359.51 2707.56 1359.81 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.268400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.240000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 13.819015 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 70.814554 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1371.07 2707.56 1371.37 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 16.053756 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 83.859155 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1382.63 2707.56 1382.93 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.958400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.920000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 27.114789 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 138.373240 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1394.19 2707.56 1394.49 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 11.557982 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 61.380282 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1405.75 2707.56 1406.05 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.007600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 12.766800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.248000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 68.560000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met4 ;
    ANTENNAMAXAREACAR 68.183334 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 365.143193 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.616902 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1278.59 2707.56 1278.89 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.445500 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1267.03 2707.56 1267.33 ;
    END
  END s_axis_tready
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.618600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 24.617400 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.104000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 132.704000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.434700 LAYER met4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.159000 LAYER met4 ;
    ANTENNAMAXAREACAR 161.008491 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 864.776730 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.826416 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1290.15 2707.56 1290.45 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.056700 LAYER met2 ;
    ANTENNAPARTIALMETALAREA 0.240000 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 81.116700 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.689500 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 1.728000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 433.088000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via2 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.434700 LAYER met4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.247500 LAYER met4 ;
    ANTENNAMAXAREACAR 330.357172 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 1763.258586 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.530910 LAYER via4 ;
    PORT
      LAYER met2 ;
        RECT  1479.98 0 1480.12 0.49 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.056700 LAYER met2 ;
    ANTENNAPARTIALMETALAREA 0.469000 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 72.140700 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.689500 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.968000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 385.216000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via2 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.434700 LAYER met4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met4 ;
    ANTENNAMAXAREACAR 146.982425 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 784.534344 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.265455 LAYER via4 ;
    PORT
      LAYER met2 ;
        RECT  1489.18 0 1489.32 0.49 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.729600 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 8.638000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.196500 LAYER met2 ;
    ANTENNAMAXAREACAR 11.279899 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 53.559797 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.261578 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1459.28 0 1459.42 0.49 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.539600 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.688000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.247500 LAYER met2 ;
    ANTENNAMAXAREACAR 3.337778 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 15.195960 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.207677 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1486.88 0 1487.02 0.49 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.615200 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.066000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.247500 LAYER met2 ;
    ANTENNAMAXAREACAR 3.875152 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 17.882829 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.207677 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1461.58 0 1461.72 0.49 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.492000 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.450000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.247500 LAYER met2 ;
    ANTENNAMAXAREACAR 3.865455 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 17.670708 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.207677 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1484.58 0 1484.72 0.49 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.968000 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.830000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.990000 LAYER met2 ;
    ANTENNAMAXAREACAR 1.369899 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 5.637374 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.051920 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1463.88 0 1464.02 0.49 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.441200 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 7.196000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.990000 LAYER met2 ;
    ANTENNAMAXAREACAR 2.132324 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 9.381314 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.051920 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1482.28 0 1482.42 0.49 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.615200 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.066000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.990000 LAYER met2 ;
    ANTENNAMAXAREACAR 1.493132 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 6.185354 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.051920 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1466.18 0 1466.32 0.49 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.825200 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.116000 LAYER met2 ;
    ANTENNADIFFAREA 0.340600 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  1498.38 0 1498.52 0.49 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.825200 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.116000 LAYER met2 ;
    ANTENNADIFFAREA 0.340600 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  1450.08 0 1450.22 0.49 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.965200 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.816000 LAYER met2 ;
    ANTENNADIFFAREA 0.340600 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  1496.08 0 1496.22 0.49 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.492000 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.450000 LAYER met2 ;
    ANTENNADIFFAREA 0.340600 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  1452.38 0 1452.52 0.49 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.444400 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.212000 LAYER met2 ;
    ANTENNADIFFAREA 0.340600 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  1493.78 0 1493.92 0.49 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.900800 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.494000 LAYER met2 ;
    ANTENNADIFFAREA 0.340600 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  1454.68 0 1454.82 0.49 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.872800 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.354000 LAYER met2 ;
    ANTENNADIFFAREA 0.340600 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  1491.48 0 1491.62 0.49 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.444400 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.212000 LAYER met2 ;
    ANTENNADIFFAREA 0.340600 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  1456.98 0 1457.12 0.49 ;
    END
  END scan_out[7]
  PIN smp_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.007600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 8.890800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.248000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 47.888000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.980000 LAYER met4 ;
    ANTENNAMAXAREACAR 7.710127 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 39.866415 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.066364 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  0 1151.43 0.8 1151.73 ;
    END
  END smp_clk
  PIN smp_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.485000 LAYER met3 ;
    ANTENNAMAXAREACAR 0.911246 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 3.580472 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.061549 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  0 1135.11 0.8 1135.41 ;
    END
  END smp_i[0]
  PIN smp_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.485000 LAYER met3 ;
    ANTENNAMAXAREACAR 0.911246 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 3.580472 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.061549 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  0 1167.75 0.8 1168.05 ;
    END
  END smp_i[1]
  PIN smp_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.485000 LAYER met3 ;
    ANTENNAMAXAREACAR 0.989495 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 3.957576 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.061549 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  0 1139.19 0.8 1139.49 ;
    END
  END smp_i[2]
  PIN smp_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 52.860100 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 0.307800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 282.392000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.112000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met4 ;
    ANTENNAMAXAREACAR 5.001213 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 24.850506 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.265455 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  0 1163.67 0.8 1163.97 ;
    END
  END smp_i[3]
  PIN smp_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.485000 LAYER met3 ;
    ANTENNAMAXAREACAR 0.957442 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 3.797307 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.061549 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  0 1126.95 0.8 1127.25 ;
    END
  END smp_q[0]
  PIN smp_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 94.122100 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 0.307800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 502.456000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.112000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.247500 LAYER met4 ;
    ANTENNAMAXAREACAR 3.814142 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 21.715152 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.530910 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  0 1175.91 0.8 1176.21 ;
    END
  END smp_q[1]
  PIN smp_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.485000 LAYER met3 ;
    ANTENNAMAXAREACAR 1.021549 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 4.117846 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.061549 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  0 1131.03 0.8 1131.33 ;
    END
  END smp_q[2]
  PIN smp_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 75.900100 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 0.307800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 405.272000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.112000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met4 ;
    ANTENNAMAXAREACAR 2.340203 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 11.826263 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.265455 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  0 1171.83 0.8 1172.13 ;
    END
  END smp_q[3]
  PIN smp_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.247500 LAYER met3 ;
    ANTENNAMAXAREACAR 10.410910 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 55.220203 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.369293 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  0 1159.59 0.8 1159.89 ;
    END
  END smp_rst_n
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 70.164100 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 0.322800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 374.680000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.192000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met4 ;
    ANTENNAMAXAREACAR 5.451112 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 28.882829 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.265455 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  0 1143.27 0.8 1143.57 ;
    END
  END smp_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.043600 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 5.208000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met2 ;
    ANTENNAMAXAREACAR 3.544243 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 15.813132 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.103839 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1468.48 0 1468.62 0.49 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  3.68 1661.12 2703.88 1662.72 ;
        RECT  3.68 1633.92 2703.88 1635.52 ;
        RECT  3.68 1606.72 2703.88 1608.32 ;
        RECT  3.68 1579.52 2703.88 1581.12 ;
        RECT  3.68 1552.32 2703.88 1553.92 ;
        RECT  3.68 1525.12 2703.88 1526.72 ;
        RECT  3.68 1497.92 2703.88 1499.52 ;
        RECT  3.68 1470.72 2703.88 1472.32 ;
        RECT  3.68 1443.52 2703.88 1445.12 ;
        RECT  3.68 1416.32 2703.88 1417.92 ;
        RECT  3.68 1389.12 2703.88 1390.72 ;
        RECT  3.68 1361.92 2703.88 1363.52 ;
        RECT  3.68 1334.72 2703.88 1336.32 ;
        RECT  3.68 1307.52 2703.88 1309.12 ;
        RECT  3.68 1280.32 2703.88 1281.92 ;
        RECT  3.68 1253.12 2703.88 1254.72 ;
        RECT  3.68 1225.92 2703.88 1227.52 ;
        RECT  3.68 1198.72 2703.88 1200.32 ;
        RECT  3.68 1171.52 2703.88 1173.12 ;
        RECT  3.68 1144.32 2703.88 1145.92 ;
        RECT  3.68 1117.12 2703.88 1118.72 ;
        RECT  3.68 1089.92 2703.88 1091.52 ;
        RECT  3.68 1062.72 2703.88 1064.32 ;
        RECT  3.68 1035.52 2703.88 1037.12 ;
        RECT  3.68 1008.32 2703.88 1009.92 ;
        RECT  3.68 981.12 2703.88 982.72 ;
        RECT  3.68 953.92 2703.88 955.52 ;
        RECT  3.68 926.72 2703.88 928.32 ;
        RECT  3.68 899.52 2703.88 901.12 ;
        RECT  3.68 872.32 2703.88 873.92 ;
        RECT  3.68 845.12 2703.88 846.72 ;
        RECT  3.68 817.92 2703.88 819.52 ;
        RECT  3.68 790.72 2703.88 792.32 ;
        RECT  3.68 763.52 2703.88 765.12 ;
        RECT  3.68 736.32 2703.88 737.92 ;
        RECT  3.68 709.12 2703.88 710.72 ;
        RECT  3.68 681.92 2703.88 683.52 ;
        RECT  3.68 654.72 2703.88 656.32 ;
        RECT  3.68 627.52 2703.88 629.12 ;
        RECT  3.68 600.32 2703.88 601.92 ;
        RECT  3.68 573.12 2703.88 574.72 ;
        RECT  3.68 545.92 2703.88 547.52 ;
        RECT  3.68 518.72 2703.88 520.32 ;
        RECT  3.68 491.52 2703.88 493.12 ;
        RECT  3.68 464.32 2703.88 465.92 ;
        RECT  3.68 437.12 2703.88 438.72 ;
        RECT  3.68 409.92 2703.88 411.52 ;
        RECT  3.68 382.72 2703.88 384.32 ;
        RECT  3.68 355.52 2703.88 357.12 ;
        RECT  3.68 328.32 2703.88 329.92 ;
        RECT  3.68 301.12 2703.88 302.72 ;
        RECT  3.68 273.92 2703.88 275.52 ;
        RECT  3.68 246.72 2703.88 248.32 ;
        RECT  3.68 219.52 2703.88 221.12 ;
        RECT  3.68 192.32 2703.88 193.92 ;
        RECT  3.68 165.12 2703.88 166.72 ;
        RECT  3.68 137.92 2703.88 139.52 ;
        RECT  3.68 110.72 2703.88 112.32 ;
        RECT  3.68 83.52 2703.88 85.12 ;
        RECT  3.68 56.32 2703.88 57.92 ;
        RECT  3.68 29.12 2703.88 30.72 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  3.68 1674.72 2703.88 1676.32 ;
        RECT  3.68 1647.52 2703.88 1649.12 ;
        RECT  3.68 1620.32 2703.88 1621.92 ;
        RECT  3.68 1593.12 2703.88 1594.72 ;
        RECT  3.68 1565.92 2703.88 1567.52 ;
        RECT  3.68 1538.72 2703.88 1540.32 ;
        RECT  3.68 1511.52 2703.88 1513.12 ;
        RECT  3.68 1484.32 2703.88 1485.92 ;
        RECT  3.68 1457.12 2703.88 1458.72 ;
        RECT  3.68 1429.92 2703.88 1431.52 ;
        RECT  3.68 1402.72 2703.88 1404.32 ;
        RECT  3.68 1375.52 2703.88 1377.12 ;
        RECT  3.68 1348.32 2703.88 1349.92 ;
        RECT  3.68 1321.12 2703.88 1322.72 ;
        RECT  3.68 1293.92 2703.88 1295.52 ;
        RECT  3.68 1266.72 2703.88 1268.32 ;
        RECT  3.68 1239.52 2703.88 1241.12 ;
        RECT  3.68 1212.32 2703.88 1213.92 ;
        RECT  3.68 1185.12 2703.88 1186.72 ;
        RECT  3.68 1157.92 2703.88 1159.52 ;
        RECT  3.68 1130.72 2703.88 1132.32 ;
        RECT  3.68 1103.52 2703.88 1105.12 ;
        RECT  3.68 1076.32 2703.88 1077.92 ;
        RECT  3.68 1049.12 2703.88 1050.72 ;
        RECT  3.68 1021.92 2703.88 1023.52 ;
        RECT  3.68 994.72 2703.88 996.32 ;
        RECT  3.68 967.52 2703.88 969.12 ;
        RECT  3.68 940.32 2703.88 941.92 ;
        RECT  3.68 913.12 2703.88 914.72 ;
        RECT  3.68 885.92 2703.88 887.52 ;
        RECT  3.68 858.72 2703.88 860.32 ;
        RECT  3.68 831.52 2703.88 833.12 ;
        RECT  3.68 804.32 2703.88 805.92 ;
        RECT  3.68 777.12 2703.88 778.72 ;
        RECT  3.68 749.92 2703.88 751.52 ;
        RECT  3.68 722.72 2703.88 724.32 ;
        RECT  3.68 695.52 2703.88 697.12 ;
        RECT  3.68 668.32 2703.88 669.92 ;
        RECT  3.68 641.12 2703.88 642.72 ;
        RECT  3.68 613.92 2703.88 615.52 ;
        RECT  3.68 586.72 2703.88 588.32 ;
        RECT  3.68 559.52 2703.88 561.12 ;
        RECT  3.68 532.32 2703.88 533.92 ;
        RECT  3.68 505.12 2703.88 506.72 ;
        RECT  3.68 477.92 2703.88 479.52 ;
        RECT  3.68 450.72 2703.88 452.32 ;
        RECT  3.68 423.52 2703.88 425.12 ;
        RECT  3.68 396.32 2703.88 397.92 ;
        RECT  3.68 369.12 2703.88 370.72 ;
        RECT  3.68 341.92 2703.88 343.52 ;
        RECT  3.68 314.72 2703.88 316.32 ;
        RECT  3.68 287.52 2703.88 289.12 ;
        RECT  3.68 260.32 2703.88 261.92 ;
        RECT  3.68 233.12 2703.88 234.72 ;
        RECT  3.68 205.92 2703.88 207.52 ;
        RECT  3.68 178.72 2703.88 180.32 ;
        RECT  3.68 151.52 2703.88 153.12 ;
        RECT  3.68 124.32 2703.88 125.92 ;
        RECT  3.68 97.12 2703.88 98.72 ;
        RECT  3.68 69.92 2703.88 71.52 ;
        RECT  3.68 42.72 2703.88 44.32 ;
        RECT  3.68 15.52 2703.88 17.12 ;
    END
  END VSS
  OBS
    LAYER nwell ;
     RECT  0 0 2707.56 1683.68 ;
    LAYER pwell ;
     RECT  0 0 2707.56 1683.68 ;
    LAYER li1 ;
     RECT  0 0 2707.56 1683.68 ;
    LAYER met1 ;
     RECT  0 0 2707.56 1683.68 ;
    LAYER met2 ;
     RECT  0 0 2707.56 1683.68 ;
    LAYER met3 ;
     RECT  0 0 2707.56 1683.68 ;
    LAYER met4 ;
     RECT  0 0 2707.56 1683.68 ;
    LAYER met5 ;
     RECT  0 0 2707.56 1683.68 ;
  END
END srch
END LIBRARY
