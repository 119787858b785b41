# kottayam_abd.lef  abstract written by make views from 6_final.odb
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kottayam_abd
  FOREIGN kottayam_abd 0 0 ;
  CLASS BLOCK ;
  SIZE 2824.275 BY 1889.52 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1681 0 1681.14 0.485 ;
    END
  END clk
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1678.24 0 1678.38 0.485 ;
    END
  END clk_ring
  PIN report_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 918.19 2824.275 918.49 ;
    END
  END report_data[0]
  PIN report_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 957.63 2824.275 957.93 ;
    END
  END report_data[10]
  PIN report_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 942.67 2824.275 942.97 ;
    END
  END report_data[11]
  PIN report_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 945.39 2824.275 945.69 ;
    END
  END report_data[12]
  PIN report_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 941.31 2824.275 941.61 ;
    END
  END report_data[13]
  PIN report_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 939.95 2824.275 940.25 ;
    END
  END report_data[14]
  PIN report_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 958.99 2824.275 959.29 ;
    END
  END report_data[15]
  PIN report_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 946.75 2824.275 947.05 ;
    END
  END report_data[16]
  PIN report_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 965.79 2824.275 966.09 ;
    END
  END report_data[17]
  PIN report_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 935.87 2824.275 936.17 ;
    END
  END report_data[18]
  PIN report_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 968.51 2824.275 968.81 ;
    END
  END report_data[19]
  PIN report_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 960.35 2824.275 960.65 ;
    END
  END report_data[1]
  PIN report_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 934.51 2824.275 934.81 ;
    END
  END report_data[20]
  PIN report_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 931.79 2824.275 932.09 ;
    END
  END report_data[21]
  PIN report_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 937.23 2824.275 937.53 ;
    END
  END report_data[22]
  PIN report_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 949.47 2824.275 949.77 ;
    END
  END report_data[23]
  PIN report_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 961.71 2824.275 962.01 ;
    END
  END report_data[24]
  PIN report_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 927.71 2824.275 928.01 ;
    END
  END report_data[25]
  PIN report_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 926.35 2824.275 926.65 ;
    END
  END report_data[26]
  PIN report_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 950.83 2824.275 951.13 ;
    END
  END report_data[27]
  PIN report_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 933.15 2824.275 933.45 ;
    END
  END report_data[28]
  PIN report_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 924.99 2824.275 925.29 ;
    END
  END report_data[29]
  PIN report_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 967.15 2824.275 967.45 ;
    END
  END report_data[2]
  PIN report_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 952.19 2824.275 952.49 ;
    END
  END report_data[30]
  PIN report_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 938.59 2824.275 938.89 ;
    END
  END report_data[31]
  PIN report_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 963.07 2824.275 963.37 ;
    END
  END report_data[3]
  PIN report_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 969.87 2824.275 970.17 ;
    END
  END report_data[4]
  PIN report_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 953.55 2824.275 953.85 ;
    END
  END report_data[5]
  PIN report_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 922.27 2824.275 922.57 ;
    END
  END report_data[6]
  PIN report_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 920.91 2824.275 921.21 ;
    END
  END report_data[7]
  PIN report_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 923.63 2824.275 923.93 ;
    END
  END report_data[8]
  PIN report_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 954.91 2824.275 955.21 ;
    END
  END report_data[9]
  PIN report_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 919.55 2824.275 919.85 ;
    END
  END report_first
  PIN report_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 929.07 2824.275 929.37 ;
    END
  END report_ready
  PIN report_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 930.43 2824.275 930.73 ;
    END
  END report_valid
  PIN ring_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 956.27 2824.275 956.57 ;
    END
  END ring_in
  PIN ring_load
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 964.43 2824.275 964.73 ;
    END
  END ring_load
  PIN ring_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 944.03 2824.275 944.33 ;
    END
  END ring_out
  PIN ring_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2823.475 948.11 2824.275 948.41 ;
    END
  END ring_shift
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1679.62 0 1679.76 0.485 ;
    END
  END rst_n
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1664.44 0 1664.58 0.485 ;
    END
  END rst_ring_n
  PIN sample_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 969.87 0.8 970.17 ;
    END
  END sample_data[0]
  PIN sample_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 944.03 0.8 944.33 ;
    END
  END sample_data[10]
  PIN sample_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 945.39 0.8 945.69 ;
    END
  END sample_data[11]
  PIN sample_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 929.07 0.8 929.37 ;
    END
  END sample_data[12]
  PIN sample_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 930.43 0.8 930.73 ;
    END
  END sample_data[13]
  PIN sample_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 942.67 0.8 942.97 ;
    END
  END sample_data[14]
  PIN sample_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 949.47 0.8 949.77 ;
    END
  END sample_data[15]
  PIN sample_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 950.83 0.8 951.13 ;
    END
  END sample_data[16]
  PIN sample_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 923.63 0.8 923.93 ;
    END
  END sample_data[17]
  PIN sample_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 920.91 0.8 921.21 ;
    END
  END sample_data[18]
  PIN sample_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 953.55 0.8 953.85 ;
    END
  END sample_data[19]
  PIN sample_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 954.91 0.8 955.21 ;
    END
  END sample_data[1]
  PIN sample_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 956.27 0.8 956.57 ;
    END
  END sample_data[20]
  PIN sample_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 939.95 0.8 940.25 ;
    END
  END sample_data[21]
  PIN sample_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 927.71 0.8 928.01 ;
    END
  END sample_data[22]
  PIN sample_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 958.99 0.8 959.29 ;
    END
  END sample_data[23]
  PIN sample_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 952.19 0.8 952.49 ;
    END
  END sample_data[24]
  PIN sample_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 938.59 0.8 938.89 ;
    END
  END sample_data[25]
  PIN sample_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 961.71 0.8 962.01 ;
    END
  END sample_data[26]
  PIN sample_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 946.75 0.8 947.05 ;
    END
  END sample_data[27]
  PIN sample_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 957.63 0.8 957.93 ;
    END
  END sample_data[28]
  PIN sample_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 937.23 0.8 937.53 ;
    END
  END sample_data[29]
  PIN sample_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 922.27 0.8 922.57 ;
    END
  END sample_data[2]
  PIN sample_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 926.35 0.8 926.65 ;
    END
  END sample_data[30]
  PIN sample_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 948.11 0.8 948.41 ;
    END
  END sample_data[31]
  PIN sample_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 935.87 0.8 936.17 ;
    END
  END sample_data[32]
  PIN sample_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 963.07 0.8 963.37 ;
    END
  END sample_data[33]
  PIN sample_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 919.55 0.8 919.85 ;
    END
  END sample_data[34]
  PIN sample_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 964.43 0.8 964.73 ;
    END
  END sample_data[35]
  PIN sample_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 934.51 0.8 934.81 ;
    END
  END sample_data[3]
  PIN sample_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 960.35 0.8 960.65 ;
    END
  END sample_data[4]
  PIN sample_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 967.15 0.8 967.45 ;
    END
  END sample_data[5]
  PIN sample_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 965.79 0.8 966.09 ;
    END
  END sample_data[6]
  PIN sample_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 933.15 0.8 933.45 ;
    END
  END sample_data[7]
  PIN sample_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 924.99 0.8 925.29 ;
    END
  END sample_data[8]
  PIN sample_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 941.31 0.8 941.61 ;
    END
  END sample_data[9]
  PIN sample_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 968.51 0.8 968.81 ;
    END
  END sample_ready
  PIN sample_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 931.79 0.8 932.09 ;
    END
  END sample_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1669.96 0 1670.1 0.485 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1682.38 0 1682.52 0.485 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1683.76 0 1683.9 0.485 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1685.14 0 1685.28 0.485 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1686.52 0 1686.66 0.485 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1687.9 0 1688.04 0.485 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1689.28 0 1689.42 0.485 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1690.66 0 1690.8 0.485 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1692.04 0 1692.18 0.485 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1674.1 0 1674.24 0.485 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1663.06 0 1663.2 0.485 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1667.2 0 1667.34 0.485 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1675.48 0 1675.62 0.485 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1668.58 0 1668.72 0.485 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1672.72 0 1672.86 0.485 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1676.86 0 1677 0.485 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1665.82 0 1665.96 0.485 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1671.34 0 1671.48 0.485 ;
    END
  END scan_out[7]
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  311.72 1846.3 2758.12 1849.5 ;
        RECT  36.52 1846.3 310.12 1849.5 ;
        RECT  2822.675 1831.68 2824.275 1834.88 ;
        RECT  0 1831.68 1.6 1834.88 ;
        RECT  0 1831.68 2824.275 1834.88 ;
        RECT  2822.675 1777.28 2824.275 1780.48 ;
        RECT  0 1777.28 1.6 1780.48 ;
        RECT  0 1777.28 2824.275 1780.48 ;
        RECT  2822.675 1722.88 2824.275 1726.08 ;
        RECT  0 1722.88 1.6 1726.08 ;
        RECT  0 1722.88 2824.275 1726.08 ;
        RECT  2822.675 1668.48 2824.275 1671.68 ;
        RECT  0 1668.48 1.6 1671.68 ;
        RECT  0 1668.48 2824.275 1671.68 ;
        RECT  2822.675 1614.08 2824.275 1617.28 ;
        RECT  0 1614.08 1.6 1617.28 ;
        RECT  0 1614.08 2824.275 1617.28 ;
        RECT  2822.675 1559.68 2824.275 1562.88 ;
        RECT  0 1559.68 1.6 1562.88 ;
        RECT  0 1559.68 2824.275 1562.88 ;
        RECT  2822.675 1505.28 2824.275 1508.48 ;
        RECT  0 1505.28 1.6 1508.48 ;
        RECT  0 1505.28 2824.275 1508.48 ;
        RECT  2822.675 1450.88 2824.275 1454.08 ;
        RECT  0 1450.88 1.6 1454.08 ;
        RECT  0 1450.88 2824.275 1454.08 ;
        RECT  2822.675 1396.48 2824.275 1399.68 ;
        RECT  0 1396.48 1.6 1399.68 ;
        RECT  0 1396.48 2824.275 1399.68 ;
        RECT  2822.675 1342.08 2824.275 1345.28 ;
        RECT  0 1342.08 1.6 1345.28 ;
        RECT  0 1342.08 2824.275 1345.28 ;
        RECT  2822.675 1287.68 2824.275 1290.88 ;
        RECT  0 1287.68 1.6 1290.88 ;
        RECT  0 1287.68 2824.275 1290.88 ;
        RECT  2822.675 1233.28 2824.275 1236.48 ;
        RECT  0 1233.28 1.6 1236.48 ;
        RECT  0 1233.28 2824.275 1236.48 ;
        RECT  2822.675 1178.88 2824.275 1182.08 ;
        RECT  0 1178.88 1.6 1182.08 ;
        RECT  0 1178.88 2824.275 1182.08 ;
        RECT  2822.675 1124.48 2824.275 1127.68 ;
        RECT  0 1124.48 1.6 1127.68 ;
        RECT  0 1124.48 2824.275 1127.68 ;
        RECT  2822.675 1070.08 2824.275 1073.28 ;
        RECT  0 1070.08 1.6 1073.28 ;
        RECT  0 1070.08 2824.275 1073.28 ;
        RECT  2822.675 1015.68 2824.275 1018.88 ;
        RECT  0 1015.68 1.6 1018.88 ;
        RECT  0 1015.68 2824.275 1018.88 ;
        RECT  2822.675 961.28 2824.275 964.48 ;
        RECT  0 961.28 1.6 964.48 ;
        RECT  0 961.28 2824.275 964.48 ;
        RECT  2822.675 906.88 2824.275 910.08 ;
        RECT  0 906.88 1.6 910.08 ;
        RECT  0 906.88 2824.275 910.08 ;
        RECT  2822.675 852.48 2824.275 855.68 ;
        RECT  0 852.48 1.6 855.68 ;
        RECT  0 852.48 2824.275 855.68 ;
        RECT  2822.675 798.08 2824.275 801.28 ;
        RECT  0 798.08 1.6 801.28 ;
        RECT  0 798.08 2824.275 801.28 ;
        RECT  2822.675 743.68 2824.275 746.88 ;
        RECT  0 743.68 1.6 746.88 ;
        RECT  0 743.68 2824.275 746.88 ;
        RECT  2822.675 689.28 2824.275 692.48 ;
        RECT  0 689.28 1.6 692.48 ;
        RECT  0 689.28 2824.275 692.48 ;
        RECT  2822.675 634.88 2824.275 638.08 ;
        RECT  0 634.88 1.6 638.08 ;
        RECT  0 634.88 2824.275 638.08 ;
        RECT  2822.675 580.48 2824.275 583.68 ;
        RECT  0 580.48 1.6 583.68 ;
        RECT  0 580.48 2824.275 583.68 ;
        RECT  2822.675 526.08 2824.275 529.28 ;
        RECT  0 526.08 1.6 529.28 ;
        RECT  0 526.08 2824.275 529.28 ;
        RECT  2822.675 471.68 2824.275 474.88 ;
        RECT  0 471.68 1.6 474.88 ;
        RECT  0 471.68 2824.275 474.88 ;
        RECT  2822.675 417.28 2824.275 420.48 ;
        RECT  0 417.28 1.6 420.48 ;
        RECT  0 417.28 2824.275 420.48 ;
        RECT  2822.675 362.88 2824.275 366.08 ;
        RECT  0 362.88 1.6 366.08 ;
        RECT  0 362.88 2824.275 366.08 ;
        RECT  2822.675 308.48 2824.275 311.68 ;
        RECT  0 308.48 1.6 311.68 ;
        RECT  0 308.48 2824.275 311.68 ;
        RECT  2822.675 254.08 2824.275 257.28 ;
        RECT  0 254.08 1.6 257.28 ;
        RECT  0 254.08 2824.275 257.28 ;
        RECT  2822.675 199.68 2824.275 202.88 ;
        RECT  0 199.68 1.6 202.88 ;
        RECT  0 199.68 2824.275 202.88 ;
        RECT  2822.675 145.28 2824.275 148.48 ;
        RECT  0 145.28 1.6 148.48 ;
        RECT  0 145.28 2824.275 148.48 ;
        RECT  2822.675 90.88 2824.275 94.08 ;
        RECT  0 90.88 1.6 94.08 ;
        RECT  0 90.88 2824.275 94.08 ;
        RECT  2822.675 36.48 2824.275 39.68 ;
        RECT  0 36.48 1.6 39.68 ;
        RECT  0 36.48 2824.275 39.68 ;
    END
  END VGND
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  230.12 31.5 2785.32 33.1 ;
        RECT  63.72 31.5 228.52 33.1 ;
        RECT  2822.675 1858.88 2824.275 1862.08 ;
        RECT  0 1858.88 1.6 1862.08 ;
        RECT  0 1858.88 2824.275 1862.08 ;
        RECT  2822.675 1804.48 2824.275 1807.68 ;
        RECT  0 1804.48 1.6 1807.68 ;
        RECT  0 1804.48 2824.275 1807.68 ;
        RECT  2822.675 1750.08 2824.275 1753.28 ;
        RECT  0 1750.08 1.6 1753.28 ;
        RECT  0 1750.08 2824.275 1753.28 ;
        RECT  2822.675 1695.68 2824.275 1698.88 ;
        RECT  0 1695.68 1.6 1698.88 ;
        RECT  0 1695.68 2824.275 1698.88 ;
        RECT  2822.675 1641.28 2824.275 1644.48 ;
        RECT  0 1641.28 1.6 1644.48 ;
        RECT  0 1641.28 2824.275 1644.48 ;
        RECT  2822.675 1586.88 2824.275 1590.08 ;
        RECT  0 1586.88 1.6 1590.08 ;
        RECT  0 1586.88 2824.275 1590.08 ;
        RECT  2822.675 1532.48 2824.275 1535.68 ;
        RECT  0 1532.48 1.6 1535.68 ;
        RECT  0 1532.48 2824.275 1535.68 ;
        RECT  2822.675 1478.08 2824.275 1481.28 ;
        RECT  0 1478.08 1.6 1481.28 ;
        RECT  0 1478.08 2824.275 1481.28 ;
        RECT  2822.675 1423.68 2824.275 1426.88 ;
        RECT  0 1423.68 1.6 1426.88 ;
        RECT  0 1423.68 2824.275 1426.88 ;
        RECT  2822.675 1369.28 2824.275 1372.48 ;
        RECT  0 1369.28 1.6 1372.48 ;
        RECT  0 1369.28 2824.275 1372.48 ;
        RECT  2822.675 1314.88 2824.275 1318.08 ;
        RECT  0 1314.88 1.6 1318.08 ;
        RECT  0 1314.88 2824.275 1318.08 ;
        RECT  2822.675 1260.48 2824.275 1263.68 ;
        RECT  0 1260.48 1.6 1263.68 ;
        RECT  0 1260.48 2824.275 1263.68 ;
        RECT  2822.675 1206.08 2824.275 1209.28 ;
        RECT  0 1206.08 1.6 1209.28 ;
        RECT  0 1206.08 2824.275 1209.28 ;
        RECT  2822.675 1151.68 2824.275 1154.88 ;
        RECT  0 1151.68 1.6 1154.88 ;
        RECT  0 1151.68 2824.275 1154.88 ;
        RECT  2822.675 1097.28 2824.275 1100.48 ;
        RECT  0 1097.28 1.6 1100.48 ;
        RECT  0 1097.28 2824.275 1100.48 ;
        RECT  2822.675 1042.88 2824.275 1046.08 ;
        RECT  0 1042.88 1.6 1046.08 ;
        RECT  0 1042.88 2824.275 1046.08 ;
        RECT  2822.675 988.48 2824.275 991.68 ;
        RECT  0 988.48 1.6 991.68 ;
        RECT  0 988.48 2824.275 991.68 ;
        RECT  2822.675 934.08 2824.275 937.28 ;
        RECT  0 934.08 1.6 937.28 ;
        RECT  0 934.08 2824.275 937.28 ;
        RECT  2822.675 879.68 2824.275 882.88 ;
        RECT  0 879.68 1.6 882.88 ;
        RECT  0 879.68 2824.275 882.88 ;
        RECT  2822.675 825.28 2824.275 828.48 ;
        RECT  0 825.28 1.6 828.48 ;
        RECT  0 825.28 2824.275 828.48 ;
        RECT  2822.675 770.88 2824.275 774.08 ;
        RECT  0 770.88 1.6 774.08 ;
        RECT  0 770.88 2824.275 774.08 ;
        RECT  2822.675 716.48 2824.275 719.68 ;
        RECT  0 716.48 1.6 719.68 ;
        RECT  0 716.48 2824.275 719.68 ;
        RECT  2822.675 662.08 2824.275 665.28 ;
        RECT  0 662.08 1.6 665.28 ;
        RECT  0 662.08 2824.275 665.28 ;
        RECT  2822.675 607.68 2824.275 610.88 ;
        RECT  0 607.68 1.6 610.88 ;
        RECT  0 607.68 2824.275 610.88 ;
        RECT  2822.675 553.28 2824.275 556.48 ;
        RECT  0 553.28 1.6 556.48 ;
        RECT  0 553.28 2824.275 556.48 ;
        RECT  2822.675 498.88 2824.275 502.08 ;
        RECT  0 498.88 1.6 502.08 ;
        RECT  0 498.88 2824.275 502.08 ;
        RECT  2822.675 444.48 2824.275 447.68 ;
        RECT  0 444.48 1.6 447.68 ;
        RECT  0 444.48 2824.275 447.68 ;
        RECT  2822.675 390.08 2824.275 393.28 ;
        RECT  0 390.08 1.6 393.28 ;
        RECT  0 390.08 2824.275 393.28 ;
        RECT  2822.675 335.68 2824.275 338.88 ;
        RECT  0 335.68 1.6 338.88 ;
        RECT  0 335.68 2824.275 338.88 ;
        RECT  2822.675 281.28 2824.275 284.48 ;
        RECT  0 281.28 1.6 284.48 ;
        RECT  0 281.28 2824.275 284.48 ;
        RECT  2822.675 226.88 2824.275 230.08 ;
        RECT  0 226.88 1.6 230.08 ;
        RECT  0 226.88 2824.275 230.08 ;
        RECT  2822.675 172.48 2824.275 175.68 ;
        RECT  0 172.48 1.6 175.68 ;
        RECT  0 172.48 2824.275 175.68 ;
        RECT  2822.675 118.08 2824.275 121.28 ;
        RECT  0 118.08 1.6 121.28 ;
        RECT  0 118.08 2824.275 121.28 ;
        RECT  2822.675 63.68 2824.275 66.88 ;
        RECT  0 63.68 1.6 66.88 ;
        RECT  0 63.68 2824.275 66.88 ;
    END
  END VPWR
  OBS
    LAYER nwell ;
     RECT  0 0 2824.275 1879.76 ;
    LAYER pwell ;
     RECT  0 0 2824.275 1879.76 ;
    LAYER li1 ;
     RECT  0 0 2824.275 1879.76 ;
    LAYER met1 ;
     RECT  0 0 2824.275 1879.76 ;
    LAYER met2 ;
     RECT  0 0 2824.275 1879.76 ;
    LAYER met3 ;
     RECT  0 0 2824.275 1879.76 ;
    LAYER met4 ;
     RECT  0 0 2824.275 1879.76 ;
    LAYER met5 ;
     RECT  63.72 31.5 228.52 33.1 ;
     RECT  230.12 31.5 2785.32 33.1 ;
     RECT  0 36.48 2824.275 39.68 ;
     RECT  0 63.68 2824.275 66.88 ;
     RECT  0 90.88 2824.275 94.08 ;
     RECT  0 118.08 2824.275 121.28 ;
     RECT  0 145.28 2824.275 148.48 ;
     RECT  0 172.48 2824.275 175.68 ;
     RECT  0 199.68 2824.275 202.88 ;
     RECT  0 226.88 2824.275 230.08 ;
     RECT  0 254.08 2824.275 257.28 ;
     RECT  0 281.28 2824.275 284.48 ;
     RECT  0 308.48 2824.275 311.68 ;
     RECT  0 335.68 2824.275 338.88 ;
     RECT  0 362.88 2824.275 366.08 ;
     RECT  0 390.08 2824.275 393.28 ;
     RECT  0 417.28 2824.275 420.48 ;
     RECT  0 444.48 2824.275 447.68 ;
     RECT  0 471.68 2824.275 474.88 ;
     RECT  0 498.88 2824.275 502.08 ;
     RECT  0 526.08 2824.275 529.28 ;
     RECT  0 553.28 2824.275 556.48 ;
     RECT  0 580.48 2824.275 583.68 ;
     RECT  0 607.68 2824.275 610.88 ;
     RECT  0 634.88 2824.275 638.08 ;
     RECT  0 662.08 2824.275 665.28 ;
     RECT  0 689.28 2824.275 692.48 ;
     RECT  0 716.48 2824.275 719.68 ;
     RECT  0 743.68 2824.275 746.88 ;
     RECT  0 770.88 2824.275 774.08 ;
     RECT  0 798.08 2824.275 801.28 ;
     RECT  0 825.28 2824.275 828.48 ;
     RECT  0 852.48 2824.275 855.68 ;
     RECT  0 879.68 2824.275 882.88 ;
     RECT  0 906.88 2824.275 910.08 ;
     RECT  0 934.08 2824.275 937.28 ;
     RECT  0 961.28 2824.275 964.48 ;
     RECT  0 988.48 2824.275 991.68 ;
     RECT  0 1015.68 2824.275 1018.88 ;
     RECT  0 1042.88 2824.275 1046.08 ;
     RECT  0 1070.08 2824.275 1073.28 ;
     RECT  0 1097.28 2824.275 1100.48 ;
     RECT  0 1124.48 2824.275 1127.68 ;
     RECT  0 1151.68 2824.275 1154.88 ;
     RECT  0 1178.88 2824.275 1182.08 ;
     RECT  0 1206.08 2824.275 1209.28 ;
     RECT  0 1233.28 2824.275 1236.48 ;
     RECT  0 1260.48 2824.275 1263.68 ;
     RECT  0 1287.68 2824.275 1290.88 ;
     RECT  0 1314.88 2824.275 1318.08 ;
     RECT  0 1342.08 2824.275 1345.28 ;
     RECT  0 1369.28 2824.275 1372.48 ;
     RECT  0 1396.48 2824.275 1399.68 ;
     RECT  0 1423.68 2824.275 1426.88 ;
     RECT  0 1450.88 2824.275 1454.08 ;
     RECT  0 1478.08 2824.275 1481.28 ;
     RECT  0 1505.28 2824.275 1508.48 ;
     RECT  0 1532.48 2824.275 1535.68 ;
     RECT  0 1559.68 2824.275 1562.88 ;
     RECT  0 1586.88 2824.275 1590.08 ;
     RECT  0 1614.08 2824.275 1617.28 ;
     RECT  0 1641.28 2824.275 1644.48 ;
     RECT  0 1668.48 2824.275 1671.68 ;
     RECT  0 1695.68 2824.275 1698.88 ;
     RECT  0 1722.88 2824.275 1726.08 ;
     RECT  0 1750.08 2824.275 1753.28 ;
     RECT  0 1777.28 2824.275 1780.48 ;
     RECT  0 1804.48 2824.275 1807.68 ;
     RECT  0 1831.68 2824.275 1834.88 ;
     RECT  36.52 1846.3 310.12 1849.5 ;
     RECT  311.72 1846.3 2758.12 1849.5 ;
     RECT  0 1858.88 2824.275 1862.08 ;
  END
END kottayam_abd
END LIBRARY
