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
    ANTENNAPARTIALMETALAREA 0.056700 LAYER met2 ;
    ANTENNAPARTIALMETALAREA 1.774800 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.689500 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.936000 LAYER met3 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.980000 LAYER met3 ;
    ANTENNAMAXAREACAR 1.882248 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 8.333334 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.046162 LAYER via3 ;
    PORT
      LAYER met2 ;
        RECT  1473.08 0 1473.22 0.49 ;
    END
  END clk
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.007600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 7.870800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.248000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 42.448000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.891000 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 861.75 2707.56 862.05 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 977.35 2707.56 977.65 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 988.91 2707.56 989.21 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.007600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 1.869600 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.248000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.912000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.891000 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1000.47 2707.56 1000.77 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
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
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1023.59 2707.56 1023.89 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 4.856400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 26.376000 LAYER met3 ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1035.15 2707.56 1035.45 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1046.71 2707.56 1047.01 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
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
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1069.83 2707.56 1070.13 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 79.989000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 428.024000 LAYER met3 ;
    ANTENNADIFFAREA 0.891000 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1082.07 2707.56 1082.37 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.138600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 2.770800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 38.544000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 15.248000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.891000 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 873.31 2707.56 873.61 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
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
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1105.19 2707.56 1105.49 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1116.75 2707.56 1117.05 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 87.887400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 469.208000 LAYER met3 ;
    ANTENNADIFFAREA 0.891000 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1128.31 2707.56 1128.61 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 64.317400 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 1.138800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 343.968000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.544000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.891000 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1139.87 2707.56 1140.17 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.066600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 10.029600 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 6.160000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 54.432000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.891000 LAYER met4 ;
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
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1162.99 2707.56 1163.29 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1174.55 2707.56 1174.85 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1186.11 2707.56 1186.41 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1197.67 2707.56 1197.97 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 55.150600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 5.014800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 294.608000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 27.216000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.891000 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 884.87 2707.56 885.17 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1209.23 2707.56 1209.53 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1220.79 2707.56 1221.09 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 68.653200 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 367.096000 LAYER met3 ;
    ANTENNADIFFAREA 0.891000 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 896.43 2707.56 896.73 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 99.487600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 23.408400 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 531.072000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 126.256000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 1.336500 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 907.99 2707.56 908.29 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 72.492400 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 32.469600 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 387.568000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 174.112000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 1.336500 LAYER met4 ;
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
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 931.11 2707.56 931.41 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 942.67 2707.56 942.97 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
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
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 965.79 2707.56 966.09 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.514600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 45.406800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 3.216000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 242.640000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 1.336500 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1232.35 2707.56 1232.65 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.440400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.824000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.196500 LAYER met3 ;
    ANTENNAMAXAREACAR 21.694148 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 107.893130 LAYER met3 ;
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
    ANTENNAPARTIALMETALAREA 1.729600 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 8.638000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met2 ;
    ANTENNAMAXAREACAR 5.190304 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 24.043435 LAYER met2 ;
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
    ANTENNAMAXAREACAR 16.553287 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 86.356808 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1301.71 2707.56 1302.01 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 9.638733 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 51.784038 LAYER met3 ;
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
    ANTENNAMAXAREACAR 9.480986 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 50.995306 LAYER met3 ;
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
    ANTENNAMAXAREACAR 18.998357 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 98.582160 LAYER met3 ;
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
    ANTENNAMAXAREACAR 7.548592 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 41.333334 LAYER met3 ;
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
    ANTENNAMAXAREACAR 7.088498 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 39.032864 LAYER met3 ;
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
    ANTENNAMAXAREACAR 8.442489 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 45.802817 LAYER met3 ;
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
    ANTENNAMAXAREACAR 25.905400 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 135.349766 LAYER met3 ;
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
    ANTENNAMAXAREACAR 12.004930 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 63.615024 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1498.91 2707.56 1499.21 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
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
    ANTENNAMAXAREACAR 9.625587 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 51.718310 LAYER met3 ;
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
    ANTENNAMAXAREACAR 10.598357 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 56.582160 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1313.27 2707.56 1313.57 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 9.770188 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 52.441315 LAYER met3 ;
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
    ANTENNAMAXAREACAR 13.542958 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 71.305165 LAYER met3 ;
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
    ANTENNAMAXAREACAR 10.664085 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 56.910799 LAYER met3 ;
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
    ANTENNAMAXAREACAR 7.535447 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 41.267606 LAYER met3 ;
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
    ANTENNAMAXAREACAR 9.796479 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 52.572770 LAYER met3 ;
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
    ANTENNAMAXAREACAR 10.545775 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 56.319249 LAYER met3 ;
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
    ANTENNAMAXAREACAR 14.318545 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 75.183099 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1602.95 2707.56 1603.25 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.164400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.352000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 17.477231 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 87.061033 LAYER met3 ;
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
    ANTENNAMAXAREACAR 11.886620 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 63.023475 LAYER met3 ;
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
    ANTENNAMAXAREACAR 14.450000 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 75.840376 LAYER met3 ;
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
    ANTENNAMAXAREACAR 7.469719 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 40.938968 LAYER met3 ;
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
    ANTENNAMAXAREACAR 9.507277 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 51.126761 LAYER met3 ;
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
    ANTENNAMAXAREACAR 11.768310 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 62.431925 LAYER met3 ;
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
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 11.492254 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 61.051644 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1347.95 2707.56 1348.25 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 10.072536 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 53.953052 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1359.51 2707.56 1359.81 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 10.519484 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 56.187794 LAYER met3 ;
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
    ANTENNAMAXAREACAR 13.989907 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 73.539907 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1382.63 2707.56 1382.93 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 14.686620 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 77.023475 LAYER met3 ;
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
    ANTENNAMAXAREACAR 8.284742 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 45.014085 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1405.75 2707.56 1406.05 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.026400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.496000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213000 LAYER met3 ;
    ANTENNAMAXAREACAR 11.728874 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 62.234742 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.429108 LAYER via3 ;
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
    ANTENNAPARTIALMETALAREA 0.007600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 72.980400 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.248000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 390.640000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 0.434700 LAYER met4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.159000 LAYER met4 ;
    ANTENNAMAXAREACAR 477.375787 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 2551.459120 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.826416 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  2706.76 1290.15 2707.56 1290.45 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 28.718800 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 143.584000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.990000 LAYER met2 ;
    ANTENNAMAXAREACAR 29.593839 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 146.202526 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.051920 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1479.98 0 1480.12 0.49 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.539600 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.688000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.485000 LAYER met2 ;
    ANTENNAMAXAREACAR 0.841953 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 2.455219 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.034613 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1489.18 0 1489.32 0.49 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.056700 LAYER met2 ;
    ANTENNAPARTIALMETALAREA 1.774800 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.689500 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.936000 LAYER met3 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.196500 LAYER met3 ;
    ANTENNAMAXAREACAR 13.325191 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 68.715013 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.465140 LAYER via3 ;
    PORT
      LAYER met2 ;
        RECT  1459.28 0 1459.42 0.49 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.920400 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.592000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.247500 LAYER met2 ;
    ANTENNAMAXAREACAR 6.079394 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 28.785859 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.207677 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1486.88 0 1487.02 0.49 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.492000 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.450000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.247500 LAYER met2 ;
    ANTENNAMAXAREACAR 4.610506 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 21.559596 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.207677 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1461.58 0 1461.72 0.49 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.036600 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 5.173000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.990000 LAYER met2 ;
    ANTENNAMAXAREACAR 1.528485 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 6.362122 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.051920 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1484.58 0 1484.72 0.49 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.539600 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.688000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.247500 LAYER met2 ;
    ANTENNAMAXAREACAR 3.012930 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 13.498990 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.207677 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1463.88 0 1464.02 0.49 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.679600 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.388000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 2.970000 LAYER met2 ;
    ANTENNAMAXAREACAR 0.643199 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 1.603368 LAYER met2 ;
    ANTENNAMAXCUTCAR 0.017307 LAYER via2 ;
    PORT
      LAYER met2 ;
        RECT  1482.28 0 1482.42 0.49 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.539600 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.688000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.990000 LAYER met2 ;
    ANTENNAMAXAREACAR 1.026465 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 3.852021 LAYER met2 ;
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
    ANTENNAPARTIALMETALAREA 0.872800 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.354000 LAYER met2 ;
    ANTENNADIFFAREA 0.340600 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  1452.38 0 1452.52 0.49 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.520000 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.590000 LAYER met2 ;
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
    ANTENNAPARTIALMETALAREA 0.444400 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.212000 LAYER met2 ;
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
    ANTENNAPARTIALMETALAREA 1.406400 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.976000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 2.970000 LAYER met3 ;
    ANTENNAMAXAREACAR 1.068485 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 3.970708 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.030775 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  0 1151.43 0.8 1151.73 ;
    END
  END smp_clk
  PIN smp_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 97.770100 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 0.307800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 521.912000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.112000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.247500 LAYER met4 ;
    ANTENNAMAXAREACAR 3.814142 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 21.715152 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.530910 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  0 1135.11 0.8 1135.41 ;
    END
  END smp_i[0]
  PIN smp_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 59.494600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 0.730800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 317.776000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.368000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met4 ;
    ANTENNAMAXAREACAR 31.214142 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 166.958586 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.265455 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  0 1167.75 0.8 1168.05 ;
    END
  END smp_i[1]
  PIN smp_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 72.180100 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 0.307800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 385.432000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.112000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met4 ;
    ANTENNAMAXAREACAR 1.889495 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 10.841415 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.265455 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  0 1139.19 0.8 1139.49 ;
    END
  END smp_i[2]
  PIN smp_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 61.426600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 0.322800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 328.080000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.192000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met4 ;
    ANTENNAMAXAREACAR 20.141011 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 106.347475 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.265455 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  0 1163.67 0.8 1163.97 ;
    END
  END smp_i[3]
  PIN smp_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 67.560100 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 0.307800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 360.792000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.112000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met4 ;
    ANTENNAMAXAREACAR 2.028081 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 11.491920 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.265455 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  0 1126.95 0.8 1127.25 ;
    END
  END smp_q[0]
  PIN smp_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 69.888100 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 0.307800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 373.208000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.112000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met4 ;
    ANTENNAMAXAREACAR 5.331920 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 27.874748 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.265455 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  0 1175.91 0.8 1176.21 ;
    END
  END smp_q[1]
  PIN smp_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 32.182600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 0.730800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 172.112000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.368000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met4 ;
    ANTENNAMAXAREACAR 74.825859 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 399.835354 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.265455 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  0 1131.03 0.8 1131.33 ;
    END
  END smp_q[2]
  PIN smp_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 33.271600 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 0.730800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 177.920000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.368000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met4 ;
    ANTENNAMAXAREACAR 33.240000 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 176.575758 LAYER met4 ;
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
    ANTENNAGATEAREA 0.196500 LAYER met3 ;
    ANTENNAMAXAREACAR 9.123665 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 48.900764 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.465140 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  0 1159.59 0.8 1159.89 ;
    END
  END smp_rst_n
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 45.126100 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 0.322800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 241.144000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.192000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met4 ;
    ANTENNAMAXAREACAR 28.705253 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 145.195960 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.265455 LAYER via4 ;
    PORT
      LAYER met3 ;
        RECT  0 1143.27 0.8 1143.57 ;
    END
  END smp_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.189200 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 5.936000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.495000 LAYER met2 ;
    ANTENNAMAXAREACAR 3.422627 LAYER met2 ;
    ANTENNAMAXSIDEAREACAR 15.205051 LAYER met2 ;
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
