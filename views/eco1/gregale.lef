# gregale abstract, written by flow/views.tcl from 6_final.odb
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO gregale
  CLASS BLOCK ;
  ORIGIN 0.000 0.000 ;
  SIZE 2760.000 BY 2760.000 ;
  SYMMETRY X Y R90 ;
  PIN IOVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 808.000 2620.000 878.000 2690.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 956.000 70.000 1026.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2050.000 2620.000 2120.000 2690.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 1470.000 2690.000 1540.000 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 911.000 2620.000 981.000 2690.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1064.000 70.000 1134.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2150.000 2620.000 2220.000 2690.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 1560.000 2690.000 1630.000 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 333.000 140.000 403.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 740.000 70.000 810.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1172.000 70.000 1242.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1850.000 2620.000 1920.000 2690.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2250.000 2620.000 2320.000 2690.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 1130.000 2690.000 1200.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 426.000 140.000 496.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 848.000 70.000 918.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1280.000 70.000 1350.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1950.000 2620.000 2020.000 2690.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2350.000 2620.000 2420.000 2690.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 1220.000 2690.000 1290.000 ;
    END
  END VSS
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 343.000 70.000 413.000 140.000 ;
    END
  END clk_core
  PIN ev_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1427.000 140.000 1497.000 ;
    END
  END ev_clk
  PIN ev_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 514.000 140.000 584.000 ;
    END
  END ev_data[0]
  PIN ev_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1344.000 140.000 1414.000 ;
    END
  END ev_data[10]
  PIN ev_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1593.000 140.000 1663.000 ;
    END
  END ev_data[11]
  PIN ev_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1676.000 140.000 1746.000 ;
    END
  END ev_data[12]
  PIN ev_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1759.000 140.000 1829.000 ;
    END
  END ev_data[13]
  PIN ev_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1842.000 140.000 1912.000 ;
    END
  END ev_data[14]
  PIN ev_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1925.000 140.000 1995.000 ;
    END
  END ev_data[15]
  PIN ev_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 2008.000 140.000 2078.000 ;
    END
  END ev_data[16]
  PIN ev_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 2091.000 140.000 2161.000 ;
    END
  END ev_data[17]
  PIN ev_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 2174.000 140.000 2244.000 ;
    END
  END ev_data[18]
  PIN ev_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 2257.000 140.000 2327.000 ;
    END
  END ev_data[19]
  PIN ev_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 597.000 140.000 667.000 ;
    END
  END ev_data[1]
  PIN ev_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 2340.000 140.000 2410.000 ;
    END
  END ev_data[20]
  PIN ev_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 338.000 2620.000 408.000 2690.000 ;
    END
  END ev_data[21]
  PIN ev_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 431.000 2620.000 501.000 2690.000 ;
    END
  END ev_data[22]
  PIN ev_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 524.000 2620.000 594.000 2690.000 ;
    END
  END ev_data[23]
  PIN ev_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 617.000 2620.000 687.000 2690.000 ;
    END
  END ev_data[24]
  PIN ev_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 710.000 2620.000 780.000 2690.000 ;
    END
  END ev_data[25]
  PIN ev_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1009.000 2620.000 1079.000 2690.000 ;
    END
  END ev_data[26]
  PIN ev_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1102.000 2620.000 1172.000 2690.000 ;
    END
  END ev_data[27]
  PIN ev_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1195.000 2620.000 1265.000 2690.000 ;
    END
  END ev_data[28]
  PIN ev_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1288.000 2620.000 1358.000 2690.000 ;
    END
  END ev_data[29]
  PIN ev_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 680.000 140.000 750.000 ;
    END
  END ev_data[2]
  PIN ev_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 763.000 140.000 833.000 ;
    END
  END ev_data[3]
  PIN ev_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 846.000 140.000 916.000 ;
    END
  END ev_data[4]
  PIN ev_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 929.000 140.000 999.000 ;
    END
  END ev_data[5]
  PIN ev_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1012.000 140.000 1082.000 ;
    END
  END ev_data[6]
  PIN ev_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1095.000 140.000 1165.000 ;
    END
  END ev_data[7]
  PIN ev_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1178.000 140.000 1248.000 ;
    END
  END ev_data[8]
  PIN ev_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1261.000 140.000 1331.000 ;
    END
  END ev_data[9]
  PIN ev_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1510.000 140.000 1580.000 ;
    END
  END ev_valid
  PIN jtag_tck
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1395.000 2620.000 1465.000 2690.000 ;
    END
  END jtag_tck
  PIN jtag_tdi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1575.000 2620.000 1645.000 2690.000 ;
    END
  END jtag_tdi
  PIN jtag_tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1665.000 2620.000 1735.000 2690.000 ;
    END
  END jtag_tdo
  PIN jtag_tms
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1485.000 2620.000 1555.000 2690.000 ;
    END
  END jtag_tms
  PIN jtag_trst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1755.000 2620.000 1825.000 2690.000 ;
    END
  END jtag_trst_n
  PIN out_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 1385.000 2690.000 1455.000 ;
    END
  END out_clk
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1392.000 70.000 1462.000 140.000 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2262.000 70.000 2332.000 140.000 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2349.000 70.000 2419.000 140.000 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 325.000 2690.000 395.000 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 405.000 2690.000 475.000 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 485.000 2690.000 555.000 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 565.000 2690.000 635.000 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 645.000 2690.000 715.000 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 725.000 2690.000 795.000 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 805.000 2690.000 875.000 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 885.000 2690.000 955.000 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1479.000 70.000 1549.000 140.000 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 965.000 2690.000 1035.000 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 1045.000 2690.000 1115.000 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 1645.000 2690.000 1715.000 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 1725.000 2690.000 1795.000 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 1805.000 2690.000 1875.000 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 1885.000 2690.000 1955.000 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 1965.000 2690.000 2035.000 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 2045.000 2690.000 2115.000 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 2125.000 2690.000 2195.000 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 2205.000 2690.000 2275.000 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1566.000 70.000 1636.000 140.000 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 2285.000 2690.000 2355.000 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 2365.000 2690.000 2435.000 ;
    END
  END out_data[31]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1653.000 70.000 1723.000 140.000 ;
    END
  END out_data[3]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1740.000 70.000 1810.000 140.000 ;
    END
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1827.000 70.000 1897.000 140.000 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1914.000 70.000 1984.000 140.000 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2001.000 70.000 2071.000 140.000 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2088.000 70.000 2158.000 140.000 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2175.000 70.000 2245.000 140.000 ;
    END
  END out_data[9]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2620.000 1305.000 2690.000 1375.000 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 441.000 70.000 511.000 140.000 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 637.000 70.000 707.000 140.000 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 539.000 70.000 609.000 140.000 ;
    END
  END test_mode
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 2760.000 2760.000 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 2760.000 2760.000 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 2760.000 2760.000 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 2760.000 2760.000 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 2760.000 2760.000 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 2760.000 2760.000 ;
    LAYER TopMetal2 ;
      RECT 0.000 0.000 2760.000 70.000 ;
      RECT 0.000 70.000 343.000 140.000 ;
      RECT 413.000 70.000 441.000 140.000 ;
      RECT 511.000 70.000 539.000 140.000 ;
      RECT 609.000 70.000 637.000 140.000 ;
      RECT 707.000 70.000 740.000 140.000 ;
      RECT 810.000 70.000 848.000 140.000 ;
      RECT 918.000 70.000 956.000 140.000 ;
      RECT 1026.000 70.000 1064.000 140.000 ;
      RECT 1134.000 70.000 1172.000 140.000 ;
      RECT 1242.000 70.000 1280.000 140.000 ;
      RECT 1350.000 70.000 1392.000 140.000 ;
      RECT 1462.000 70.000 1479.000 140.000 ;
      RECT 1549.000 70.000 1566.000 140.000 ;
      RECT 1636.000 70.000 1653.000 140.000 ;
      RECT 1723.000 70.000 1740.000 140.000 ;
      RECT 1810.000 70.000 1827.000 140.000 ;
      RECT 1897.000 70.000 1914.000 140.000 ;
      RECT 1984.000 70.000 2001.000 140.000 ;
      RECT 2071.000 70.000 2088.000 140.000 ;
      RECT 2158.000 70.000 2175.000 140.000 ;
      RECT 2245.000 70.000 2262.000 140.000 ;
      RECT 2332.000 70.000 2349.000 140.000 ;
      RECT 2419.000 70.000 2760.000 140.000 ;
      RECT 0.000 140.000 2760.000 325.000 ;
      RECT 0.000 325.000 2620.000 333.000 ;
      RECT 2690.000 325.000 2760.000 333.000 ;
      RECT 0.000 333.000 70.000 395.000 ;
      RECT 140.000 333.000 2620.000 395.000 ;
      RECT 2690.000 333.000 2760.000 395.000 ;
      RECT 0.000 395.000 70.000 403.000 ;
      RECT 140.000 395.000 2760.000 403.000 ;
      RECT 0.000 403.000 2760.000 405.000 ;
      RECT 0.000 405.000 2620.000 426.000 ;
      RECT 2690.000 405.000 2760.000 426.000 ;
      RECT 0.000 426.000 70.000 475.000 ;
      RECT 140.000 426.000 2620.000 475.000 ;
      RECT 2690.000 426.000 2760.000 475.000 ;
      RECT 0.000 475.000 70.000 485.000 ;
      RECT 140.000 475.000 2760.000 485.000 ;
      RECT 0.000 485.000 70.000 496.000 ;
      RECT 140.000 485.000 2620.000 496.000 ;
      RECT 2690.000 485.000 2760.000 496.000 ;
      RECT 0.000 496.000 2620.000 514.000 ;
      RECT 2690.000 496.000 2760.000 514.000 ;
      RECT 0.000 514.000 70.000 555.000 ;
      RECT 140.000 514.000 2620.000 555.000 ;
      RECT 2690.000 514.000 2760.000 555.000 ;
      RECT 0.000 555.000 70.000 565.000 ;
      RECT 140.000 555.000 2760.000 565.000 ;
      RECT 0.000 565.000 70.000 584.000 ;
      RECT 140.000 565.000 2620.000 584.000 ;
      RECT 2690.000 565.000 2760.000 584.000 ;
      RECT 0.000 584.000 2620.000 597.000 ;
      RECT 2690.000 584.000 2760.000 597.000 ;
      RECT 0.000 597.000 70.000 635.000 ;
      RECT 140.000 597.000 2620.000 635.000 ;
      RECT 2690.000 597.000 2760.000 635.000 ;
      RECT 0.000 635.000 70.000 645.000 ;
      RECT 140.000 635.000 2760.000 645.000 ;
      RECT 0.000 645.000 70.000 667.000 ;
      RECT 140.000 645.000 2620.000 667.000 ;
      RECT 2690.000 645.000 2760.000 667.000 ;
      RECT 0.000 667.000 2620.000 680.000 ;
      RECT 2690.000 667.000 2760.000 680.000 ;
      RECT 0.000 680.000 70.000 715.000 ;
      RECT 140.000 680.000 2620.000 715.000 ;
      RECT 2690.000 680.000 2760.000 715.000 ;
      RECT 0.000 715.000 70.000 725.000 ;
      RECT 140.000 715.000 2760.000 725.000 ;
      RECT 0.000 725.000 70.000 750.000 ;
      RECT 140.000 725.000 2620.000 750.000 ;
      RECT 2690.000 725.000 2760.000 750.000 ;
      RECT 0.000 750.000 2620.000 763.000 ;
      RECT 2690.000 750.000 2760.000 763.000 ;
      RECT 0.000 763.000 70.000 795.000 ;
      RECT 140.000 763.000 2620.000 795.000 ;
      RECT 2690.000 763.000 2760.000 795.000 ;
      RECT 0.000 795.000 70.000 805.000 ;
      RECT 140.000 795.000 2760.000 805.000 ;
      RECT 0.000 805.000 70.000 833.000 ;
      RECT 140.000 805.000 2620.000 833.000 ;
      RECT 2690.000 805.000 2760.000 833.000 ;
      RECT 0.000 833.000 2620.000 846.000 ;
      RECT 2690.000 833.000 2760.000 846.000 ;
      RECT 0.000 846.000 70.000 875.000 ;
      RECT 140.000 846.000 2620.000 875.000 ;
      RECT 2690.000 846.000 2760.000 875.000 ;
      RECT 0.000 875.000 70.000 885.000 ;
      RECT 140.000 875.000 2760.000 885.000 ;
      RECT 0.000 885.000 70.000 916.000 ;
      RECT 140.000 885.000 2620.000 916.000 ;
      RECT 2690.000 885.000 2760.000 916.000 ;
      RECT 0.000 916.000 2620.000 929.000 ;
      RECT 2690.000 916.000 2760.000 929.000 ;
      RECT 0.000 929.000 70.000 955.000 ;
      RECT 140.000 929.000 2620.000 955.000 ;
      RECT 2690.000 929.000 2760.000 955.000 ;
      RECT 0.000 955.000 70.000 965.000 ;
      RECT 140.000 955.000 2760.000 965.000 ;
      RECT 0.000 965.000 70.000 999.000 ;
      RECT 140.000 965.000 2620.000 999.000 ;
      RECT 2690.000 965.000 2760.000 999.000 ;
      RECT 0.000 999.000 2620.000 1012.000 ;
      RECT 2690.000 999.000 2760.000 1012.000 ;
      RECT 0.000 1012.000 70.000 1035.000 ;
      RECT 140.000 1012.000 2620.000 1035.000 ;
      RECT 2690.000 1012.000 2760.000 1035.000 ;
      RECT 0.000 1035.000 70.000 1045.000 ;
      RECT 140.000 1035.000 2760.000 1045.000 ;
      RECT 0.000 1045.000 70.000 1082.000 ;
      RECT 140.000 1045.000 2620.000 1082.000 ;
      RECT 2690.000 1045.000 2760.000 1082.000 ;
      RECT 0.000 1082.000 2620.000 1095.000 ;
      RECT 2690.000 1082.000 2760.000 1095.000 ;
      RECT 0.000 1095.000 70.000 1115.000 ;
      RECT 140.000 1095.000 2620.000 1115.000 ;
      RECT 2690.000 1095.000 2760.000 1115.000 ;
      RECT 0.000 1115.000 70.000 1130.000 ;
      RECT 140.000 1115.000 2760.000 1130.000 ;
      RECT 0.000 1130.000 70.000 1165.000 ;
      RECT 140.000 1130.000 2620.000 1165.000 ;
      RECT 2690.000 1130.000 2760.000 1165.000 ;
      RECT 0.000 1165.000 2620.000 1178.000 ;
      RECT 2690.000 1165.000 2760.000 1178.000 ;
      RECT 0.000 1178.000 70.000 1200.000 ;
      RECT 140.000 1178.000 2620.000 1200.000 ;
      RECT 2690.000 1178.000 2760.000 1200.000 ;
      RECT 0.000 1200.000 70.000 1220.000 ;
      RECT 140.000 1200.000 2760.000 1220.000 ;
      RECT 0.000 1220.000 70.000 1248.000 ;
      RECT 140.000 1220.000 2620.000 1248.000 ;
      RECT 2690.000 1220.000 2760.000 1248.000 ;
      RECT 0.000 1248.000 2620.000 1261.000 ;
      RECT 2690.000 1248.000 2760.000 1261.000 ;
      RECT 0.000 1261.000 70.000 1290.000 ;
      RECT 140.000 1261.000 2620.000 1290.000 ;
      RECT 2690.000 1261.000 2760.000 1290.000 ;
      RECT 0.000 1290.000 70.000 1305.000 ;
      RECT 140.000 1290.000 2760.000 1305.000 ;
      RECT 0.000 1305.000 70.000 1331.000 ;
      RECT 140.000 1305.000 2620.000 1331.000 ;
      RECT 2690.000 1305.000 2760.000 1331.000 ;
      RECT 0.000 1331.000 2620.000 1344.000 ;
      RECT 2690.000 1331.000 2760.000 1344.000 ;
      RECT 0.000 1344.000 70.000 1375.000 ;
      RECT 140.000 1344.000 2620.000 1375.000 ;
      RECT 2690.000 1344.000 2760.000 1375.000 ;
      RECT 0.000 1375.000 70.000 1385.000 ;
      RECT 140.000 1375.000 2760.000 1385.000 ;
      RECT 0.000 1385.000 70.000 1414.000 ;
      RECT 140.000 1385.000 2620.000 1414.000 ;
      RECT 2690.000 1385.000 2760.000 1414.000 ;
      RECT 0.000 1414.000 2620.000 1427.000 ;
      RECT 2690.000 1414.000 2760.000 1427.000 ;
      RECT 0.000 1427.000 70.000 1455.000 ;
      RECT 140.000 1427.000 2620.000 1455.000 ;
      RECT 2690.000 1427.000 2760.000 1455.000 ;
      RECT 0.000 1455.000 70.000 1470.000 ;
      RECT 140.000 1455.000 2760.000 1470.000 ;
      RECT 0.000 1470.000 70.000 1497.000 ;
      RECT 140.000 1470.000 2620.000 1497.000 ;
      RECT 2690.000 1470.000 2760.000 1497.000 ;
      RECT 0.000 1497.000 2620.000 1510.000 ;
      RECT 2690.000 1497.000 2760.000 1510.000 ;
      RECT 0.000 1510.000 70.000 1540.000 ;
      RECT 140.000 1510.000 2620.000 1540.000 ;
      RECT 2690.000 1510.000 2760.000 1540.000 ;
      RECT 0.000 1540.000 70.000 1560.000 ;
      RECT 140.000 1540.000 2760.000 1560.000 ;
      RECT 0.000 1560.000 70.000 1580.000 ;
      RECT 140.000 1560.000 2620.000 1580.000 ;
      RECT 2690.000 1560.000 2760.000 1580.000 ;
      RECT 0.000 1580.000 2620.000 1593.000 ;
      RECT 2690.000 1580.000 2760.000 1593.000 ;
      RECT 0.000 1593.000 70.000 1630.000 ;
      RECT 140.000 1593.000 2620.000 1630.000 ;
      RECT 2690.000 1593.000 2760.000 1630.000 ;
      RECT 0.000 1630.000 70.000 1645.000 ;
      RECT 140.000 1630.000 2760.000 1645.000 ;
      RECT 0.000 1645.000 70.000 1663.000 ;
      RECT 140.000 1645.000 2620.000 1663.000 ;
      RECT 2690.000 1645.000 2760.000 1663.000 ;
      RECT 0.000 1663.000 2620.000 1676.000 ;
      RECT 2690.000 1663.000 2760.000 1676.000 ;
      RECT 0.000 1676.000 70.000 1715.000 ;
      RECT 140.000 1676.000 2620.000 1715.000 ;
      RECT 2690.000 1676.000 2760.000 1715.000 ;
      RECT 0.000 1715.000 70.000 1725.000 ;
      RECT 140.000 1715.000 2760.000 1725.000 ;
      RECT 0.000 1725.000 70.000 1746.000 ;
      RECT 140.000 1725.000 2620.000 1746.000 ;
      RECT 2690.000 1725.000 2760.000 1746.000 ;
      RECT 0.000 1746.000 2620.000 1759.000 ;
      RECT 2690.000 1746.000 2760.000 1759.000 ;
      RECT 0.000 1759.000 70.000 1795.000 ;
      RECT 140.000 1759.000 2620.000 1795.000 ;
      RECT 2690.000 1759.000 2760.000 1795.000 ;
      RECT 0.000 1795.000 70.000 1805.000 ;
      RECT 140.000 1795.000 2760.000 1805.000 ;
      RECT 0.000 1805.000 70.000 1829.000 ;
      RECT 140.000 1805.000 2620.000 1829.000 ;
      RECT 2690.000 1805.000 2760.000 1829.000 ;
      RECT 0.000 1829.000 2620.000 1842.000 ;
      RECT 2690.000 1829.000 2760.000 1842.000 ;
      RECT 0.000 1842.000 70.000 1875.000 ;
      RECT 140.000 1842.000 2620.000 1875.000 ;
      RECT 2690.000 1842.000 2760.000 1875.000 ;
      RECT 0.000 1875.000 70.000 1885.000 ;
      RECT 140.000 1875.000 2760.000 1885.000 ;
      RECT 0.000 1885.000 70.000 1912.000 ;
      RECT 140.000 1885.000 2620.000 1912.000 ;
      RECT 2690.000 1885.000 2760.000 1912.000 ;
      RECT 0.000 1912.000 2620.000 1925.000 ;
      RECT 2690.000 1912.000 2760.000 1925.000 ;
      RECT 0.000 1925.000 70.000 1955.000 ;
      RECT 140.000 1925.000 2620.000 1955.000 ;
      RECT 2690.000 1925.000 2760.000 1955.000 ;
      RECT 0.000 1955.000 70.000 1965.000 ;
      RECT 140.000 1955.000 2760.000 1965.000 ;
      RECT 0.000 1965.000 70.000 1995.000 ;
      RECT 140.000 1965.000 2620.000 1995.000 ;
      RECT 2690.000 1965.000 2760.000 1995.000 ;
      RECT 0.000 1995.000 2620.000 2008.000 ;
      RECT 2690.000 1995.000 2760.000 2008.000 ;
      RECT 0.000 2008.000 70.000 2035.000 ;
      RECT 140.000 2008.000 2620.000 2035.000 ;
      RECT 2690.000 2008.000 2760.000 2035.000 ;
      RECT 0.000 2035.000 70.000 2045.000 ;
      RECT 140.000 2035.000 2760.000 2045.000 ;
      RECT 0.000 2045.000 70.000 2078.000 ;
      RECT 140.000 2045.000 2620.000 2078.000 ;
      RECT 2690.000 2045.000 2760.000 2078.000 ;
      RECT 0.000 2078.000 2620.000 2091.000 ;
      RECT 2690.000 2078.000 2760.000 2091.000 ;
      RECT 0.000 2091.000 70.000 2115.000 ;
      RECT 140.000 2091.000 2620.000 2115.000 ;
      RECT 2690.000 2091.000 2760.000 2115.000 ;
      RECT 0.000 2115.000 70.000 2125.000 ;
      RECT 140.000 2115.000 2760.000 2125.000 ;
      RECT 0.000 2125.000 70.000 2161.000 ;
      RECT 140.000 2125.000 2620.000 2161.000 ;
      RECT 2690.000 2125.000 2760.000 2161.000 ;
      RECT 0.000 2161.000 2620.000 2174.000 ;
      RECT 2690.000 2161.000 2760.000 2174.000 ;
      RECT 0.000 2174.000 70.000 2195.000 ;
      RECT 140.000 2174.000 2620.000 2195.000 ;
      RECT 2690.000 2174.000 2760.000 2195.000 ;
      RECT 0.000 2195.000 70.000 2205.000 ;
      RECT 140.000 2195.000 2760.000 2205.000 ;
      RECT 0.000 2205.000 70.000 2244.000 ;
      RECT 140.000 2205.000 2620.000 2244.000 ;
      RECT 2690.000 2205.000 2760.000 2244.000 ;
      RECT 0.000 2244.000 2620.000 2257.000 ;
      RECT 2690.000 2244.000 2760.000 2257.000 ;
      RECT 0.000 2257.000 70.000 2275.000 ;
      RECT 140.000 2257.000 2620.000 2275.000 ;
      RECT 2690.000 2257.000 2760.000 2275.000 ;
      RECT 0.000 2275.000 70.000 2285.000 ;
      RECT 140.000 2275.000 2760.000 2285.000 ;
      RECT 0.000 2285.000 70.000 2327.000 ;
      RECT 140.000 2285.000 2620.000 2327.000 ;
      RECT 2690.000 2285.000 2760.000 2327.000 ;
      RECT 0.000 2327.000 2620.000 2340.000 ;
      RECT 2690.000 2327.000 2760.000 2340.000 ;
      RECT 0.000 2340.000 70.000 2355.000 ;
      RECT 140.000 2340.000 2620.000 2355.000 ;
      RECT 2690.000 2340.000 2760.000 2355.000 ;
      RECT 0.000 2355.000 70.000 2365.000 ;
      RECT 140.000 2355.000 2760.000 2365.000 ;
      RECT 0.000 2365.000 70.000 2410.000 ;
      RECT 140.000 2365.000 2620.000 2410.000 ;
      RECT 2690.000 2365.000 2760.000 2410.000 ;
      RECT 0.000 2410.000 2620.000 2435.000 ;
      RECT 2690.000 2410.000 2760.000 2435.000 ;
      RECT 0.000 2435.000 2760.000 2620.000 ;
      RECT 0.000 2620.000 338.000 2690.000 ;
      RECT 408.000 2620.000 431.000 2690.000 ;
      RECT 501.000 2620.000 524.000 2690.000 ;
      RECT 594.000 2620.000 617.000 2690.000 ;
      RECT 687.000 2620.000 710.000 2690.000 ;
      RECT 780.000 2620.000 808.000 2690.000 ;
      RECT 878.000 2620.000 911.000 2690.000 ;
      RECT 981.000 2620.000 1009.000 2690.000 ;
      RECT 1079.000 2620.000 1102.000 2690.000 ;
      RECT 1172.000 2620.000 1195.000 2690.000 ;
      RECT 1265.000 2620.000 1288.000 2690.000 ;
      RECT 1358.000 2620.000 1395.000 2690.000 ;
      RECT 1465.000 2620.000 1485.000 2690.000 ;
      RECT 1555.000 2620.000 1575.000 2690.000 ;
      RECT 1645.000 2620.000 1665.000 2690.000 ;
      RECT 1735.000 2620.000 1755.000 2690.000 ;
      RECT 1825.000 2620.000 1850.000 2690.000 ;
      RECT 1920.000 2620.000 1950.000 2690.000 ;
      RECT 2020.000 2620.000 2050.000 2690.000 ;
      RECT 2120.000 2620.000 2150.000 2690.000 ;
      RECT 2220.000 2620.000 2250.000 2690.000 ;
      RECT 2320.000 2620.000 2350.000 2690.000 ;
      RECT 2420.000 2620.000 2760.000 2690.000 ;
      RECT 0.000 2690.000 2760.000 2760.000 ;
  END
END gregale

END LIBRARY
