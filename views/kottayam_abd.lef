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
  SIZE 2826.21 BY 1890.805 ;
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
        RECT  2825.41 971.23 2826.21 971.53 ;
    END
  END report_data[0]
  PIN report_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 945.39 2826.21 945.69 ;
    END
  END report_data[10]
  PIN report_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 949.47 2826.21 949.77 ;
    END
  END report_data[11]
  PIN report_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 965.79 2826.21 966.09 ;
    END
  END report_data[12]
  PIN report_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 941.31 2826.21 941.61 ;
    END
  END report_data[13]
  PIN report_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 946.75 2826.21 947.05 ;
    END
  END report_data[14]
  PIN report_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 939.95 2826.21 940.25 ;
    END
  END report_data[15]
  PIN report_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 938.59 2826.21 938.89 ;
    END
  END report_data[16]
  PIN report_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 960.35 2826.21 960.65 ;
    END
  END report_data[17]
  PIN report_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 948.11 2826.21 948.41 ;
    END
  END report_data[18]
  PIN report_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 935.87 2826.21 936.17 ;
    END
  END report_data[19]
  PIN report_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 934.51 2826.21 934.81 ;
    END
  END report_data[1]
  PIN report_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 933.15 2826.21 933.45 ;
    END
  END report_data[20]
  PIN report_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 961.71 2826.21 962.01 ;
    END
  END report_data[21]
  PIN report_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 931.79 2826.21 932.09 ;
    END
  END report_data[22]
  PIN report_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 967.15 2826.21 967.45 ;
    END
  END report_data[23]
  PIN report_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 929.07 2826.21 929.37 ;
    END
  END report_data[24]
  PIN report_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 950.83 2826.21 951.13 ;
    END
  END report_data[25]
  PIN report_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 927.71 2826.21 928.01 ;
    END
  END report_data[26]
  PIN report_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 926.35 2826.21 926.65 ;
    END
  END report_data[27]
  PIN report_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 924.99 2826.21 925.29 ;
    END
  END report_data[28]
  PIN report_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 952.19 2826.21 952.49 ;
    END
  END report_data[29]
  PIN report_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 963.07 2826.21 963.37 ;
    END
  END report_data[2]
  PIN report_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 956.27 2826.21 956.57 ;
    END
  END report_data[30]
  PIN report_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 923.63 2826.21 923.93 ;
    END
  END report_data[31]
  PIN report_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 953.55 2826.21 953.85 ;
    END
  END report_data[3]
  PIN report_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 942.67 2826.21 942.97 ;
    END
  END report_data[4]
  PIN report_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 922.27 2826.21 922.57 ;
    END
  END report_data[5]
  PIN report_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 958.99 2826.21 959.29 ;
    END
  END report_data[6]
  PIN report_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 954.91 2826.21 955.21 ;
    END
  END report_data[7]
  PIN report_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 964.43 2826.21 964.73 ;
    END
  END report_data[8]
  PIN report_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 920.91 2826.21 921.21 ;
    END
  END report_data[9]
  PIN report_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 937.23 2826.21 937.53 ;
    END
  END report_first
  PIN report_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 969.87 2826.21 970.17 ;
    END
  END report_ready
  PIN report_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 919.55 2826.21 919.85 ;
    END
  END report_valid
  PIN ring_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 944.03 2826.21 944.33 ;
    END
  END ring_in
  PIN ring_load
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 968.51 2826.21 968.81 ;
    END
  END ring_load
  PIN ring_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 957.63 2826.21 957.93 ;
    END
  END ring_out
  PIN ring_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2825.41 930.43 2826.21 930.73 ;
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
        RECT  0 919.55 0.8 919.85 ;
    END
  END sample_data[0]
  PIN sample_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 945.39 0.8 945.69 ;
    END
  END sample_data[10]
  PIN sample_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 931.79 0.8 932.09 ;
    END
  END sample_data[11]
  PIN sample_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 924.99 0.8 925.29 ;
    END
  END sample_data[12]
  PIN sample_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 948.11 0.8 948.41 ;
    END
  END sample_data[13]
  PIN sample_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 949.47 0.8 949.77 ;
    END
  END sample_data[14]
  PIN sample_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 950.83 0.8 951.13 ;
    END
  END sample_data[15]
  PIN sample_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 930.43 0.8 930.73 ;
    END
  END sample_data[16]
  PIN sample_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 952.19 0.8 952.49 ;
    END
  END sample_data[17]
  PIN sample_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 953.55 0.8 953.85 ;
    END
  END sample_data[18]
  PIN sample_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 938.59 0.8 938.89 ;
    END
  END sample_data[19]
  PIN sample_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 941.31 0.8 941.61 ;
    END
  END sample_data[1]
  PIN sample_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 929.07 0.8 929.37 ;
    END
  END sample_data[20]
  PIN sample_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 957.63 0.8 957.93 ;
    END
  END sample_data[21]
  PIN sample_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 958.99 0.8 959.29 ;
    END
  END sample_data[22]
  PIN sample_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 923.63 0.8 923.93 ;
    END
  END sample_data[23]
  PIN sample_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 960.35 0.8 960.65 ;
    END
  END sample_data[24]
  PIN sample_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 961.71 0.8 962.01 ;
    END
  END sample_data[25]
  PIN sample_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 963.07 0.8 963.37 ;
    END
  END sample_data[26]
  PIN sample_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 927.71 0.8 928.01 ;
    END
  END sample_data[27]
  PIN sample_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 964.43 0.8 964.73 ;
    END
  END sample_data[28]
  PIN sample_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 934.51 0.8 934.81 ;
    END
  END sample_data[29]
  PIN sample_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 944.03 0.8 944.33 ;
    END
  END sample_data[2]
  PIN sample_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 937.23 0.8 937.53 ;
    END
  END sample_data[30]
  PIN sample_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 956.27 0.8 956.57 ;
    END
  END sample_data[31]
  PIN sample_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 946.75 0.8 947.05 ;
    END
  END sample_data[32]
  PIN sample_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 965.79 0.8 966.09 ;
    END
  END sample_data[33]
  PIN sample_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 935.87 0.8 936.17 ;
    END
  END sample_data[34]
  PIN sample_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 954.91 0.8 955.21 ;
    END
  END sample_data[35]
  PIN sample_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 926.35 0.8 926.65 ;
    END
  END sample_data[3]
  PIN sample_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 968.51 0.8 968.81 ;
    END
  END sample_data[4]
  PIN sample_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 920.91 0.8 921.21 ;
    END
  END sample_data[5]
  PIN sample_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 969.87 0.8 970.17 ;
    END
  END sample_data[6]
  PIN sample_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 942.67 0.8 942.97 ;
    END
  END sample_data[7]
  PIN sample_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 967.15 0.8 967.45 ;
    END
  END sample_data[8]
  PIN sample_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 933.15 0.8 933.45 ;
    END
  END sample_data[9]
  PIN sample_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 922.27 0.8 922.57 ;
    END
  END sample_ready
  PIN sample_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 939.95 0.8 940.25 ;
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
        RECT  2824.61 1831.68 2826.21 1834.88 ;
        RECT  0 1831.68 1.6 1834.88 ;
        RECT  0 1831.68 2826.21 1834.88 ;
        RECT  2824.61 1777.28 2826.21 1780.48 ;
        RECT  0 1777.28 1.6 1780.48 ;
        RECT  0 1777.28 2826.21 1780.48 ;
        RECT  2824.61 1722.88 2826.21 1726.08 ;
        RECT  0 1722.88 1.6 1726.08 ;
        RECT  0 1722.88 2826.21 1726.08 ;
        RECT  2824.61 1668.48 2826.21 1671.68 ;
        RECT  0 1668.48 1.6 1671.68 ;
        RECT  0 1668.48 2826.21 1671.68 ;
        RECT  2824.61 1614.08 2826.21 1617.28 ;
        RECT  0 1614.08 1.6 1617.28 ;
        RECT  0 1614.08 2826.21 1617.28 ;
        RECT  2824.61 1559.68 2826.21 1562.88 ;
        RECT  0 1559.68 1.6 1562.88 ;
        RECT  0 1559.68 2826.21 1562.88 ;
        RECT  2824.61 1505.28 2826.21 1508.48 ;
        RECT  0 1505.28 1.6 1508.48 ;
        RECT  0 1505.28 2826.21 1508.48 ;
        RECT  2824.61 1450.88 2826.21 1454.08 ;
        RECT  0 1450.88 1.6 1454.08 ;
        RECT  0 1450.88 2826.21 1454.08 ;
        RECT  2824.61 1396.48 2826.21 1399.68 ;
        RECT  0 1396.48 1.6 1399.68 ;
        RECT  0 1396.48 2826.21 1399.68 ;
        RECT  2824.61 1342.08 2826.21 1345.28 ;
        RECT  0 1342.08 1.6 1345.28 ;
        RECT  0 1342.08 2826.21 1345.28 ;
        RECT  2824.61 1287.68 2826.21 1290.88 ;
        RECT  0 1287.68 1.6 1290.88 ;
        RECT  0 1287.68 2826.21 1290.88 ;
        RECT  2824.61 1233.28 2826.21 1236.48 ;
        RECT  0 1233.28 1.6 1236.48 ;
        RECT  0 1233.28 2826.21 1236.48 ;
        RECT  2824.61 1178.88 2826.21 1182.08 ;
        RECT  0 1178.88 1.6 1182.08 ;
        RECT  0 1178.88 2826.21 1182.08 ;
        RECT  2824.61 1124.48 2826.21 1127.68 ;
        RECT  0 1124.48 1.6 1127.68 ;
        RECT  0 1124.48 2826.21 1127.68 ;
        RECT  2824.61 1070.08 2826.21 1073.28 ;
        RECT  0 1070.08 1.6 1073.28 ;
        RECT  0 1070.08 2826.21 1073.28 ;
        RECT  2824.61 1015.68 2826.21 1018.88 ;
        RECT  0 1015.68 1.6 1018.88 ;
        RECT  0 1015.68 2826.21 1018.88 ;
        RECT  2824.61 961.28 2826.21 964.48 ;
        RECT  0 961.28 1.6 964.48 ;
        RECT  0 961.28 2826.21 964.48 ;
        RECT  2824.61 906.88 2826.21 910.08 ;
        RECT  0 906.88 1.6 910.08 ;
        RECT  0 906.88 2826.21 910.08 ;
        RECT  2824.61 852.48 2826.21 855.68 ;
        RECT  0 852.48 1.6 855.68 ;
        RECT  0 852.48 2826.21 855.68 ;
        RECT  2824.61 798.08 2826.21 801.28 ;
        RECT  0 798.08 1.6 801.28 ;
        RECT  0 798.08 2826.21 801.28 ;
        RECT  2824.61 743.68 2826.21 746.88 ;
        RECT  0 743.68 1.6 746.88 ;
        RECT  0 743.68 2826.21 746.88 ;
        RECT  2824.61 689.28 2826.21 692.48 ;
        RECT  0 689.28 1.6 692.48 ;
        RECT  0 689.28 2826.21 692.48 ;
        RECT  2824.61 634.88 2826.21 638.08 ;
        RECT  0 634.88 1.6 638.08 ;
        RECT  0 634.88 2826.21 638.08 ;
        RECT  2824.61 580.48 2826.21 583.68 ;
        RECT  0 580.48 1.6 583.68 ;
        RECT  0 580.48 2826.21 583.68 ;
        RECT  2824.61 526.08 2826.21 529.28 ;
        RECT  0 526.08 1.6 529.28 ;
        RECT  0 526.08 2826.21 529.28 ;
        RECT  2824.61 471.68 2826.21 474.88 ;
        RECT  0 471.68 1.6 474.88 ;
        RECT  0 471.68 2826.21 474.88 ;
        RECT  2824.61 417.28 2826.21 420.48 ;
        RECT  0 417.28 1.6 420.48 ;
        RECT  0 417.28 2826.21 420.48 ;
        RECT  2824.61 362.88 2826.21 366.08 ;
        RECT  0 362.88 1.6 366.08 ;
        RECT  0 362.88 2826.21 366.08 ;
        RECT  2824.61 308.48 2826.21 311.68 ;
        RECT  0 308.48 1.6 311.68 ;
        RECT  0 308.48 2826.21 311.68 ;
        RECT  2824.61 254.08 2826.21 257.28 ;
        RECT  0 254.08 1.6 257.28 ;
        RECT  0 254.08 2826.21 257.28 ;
        RECT  2824.61 199.68 2826.21 202.88 ;
        RECT  0 199.68 1.6 202.88 ;
        RECT  0 199.68 2826.21 202.88 ;
        RECT  2824.61 145.28 2826.21 148.48 ;
        RECT  0 145.28 1.6 148.48 ;
        RECT  0 145.28 2826.21 148.48 ;
        RECT  2824.61 90.88 2826.21 94.08 ;
        RECT  0 90.88 1.6 94.08 ;
        RECT  0 90.88 2826.21 94.08 ;
        RECT  2824.61 36.48 2826.21 39.68 ;
        RECT  0 36.48 1.6 39.68 ;
        RECT  0 36.48 2826.21 39.68 ;
    END
  END VGND
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  230.12 31.5 2785.32 33.1 ;
        RECT  63.72 31.5 228.52 33.1 ;
        RECT  2824.61 1858.88 2826.21 1862.08 ;
        RECT  0 1858.88 1.6 1862.08 ;
        RECT  0 1858.88 2826.21 1862.08 ;
        RECT  2824.61 1804.48 2826.21 1807.68 ;
        RECT  0 1804.48 1.6 1807.68 ;
        RECT  0 1804.48 2826.21 1807.68 ;
        RECT  2824.61 1750.08 2826.21 1753.28 ;
        RECT  0 1750.08 1.6 1753.28 ;
        RECT  0 1750.08 2826.21 1753.28 ;
        RECT  2824.61 1695.68 2826.21 1698.88 ;
        RECT  0 1695.68 1.6 1698.88 ;
        RECT  0 1695.68 2826.21 1698.88 ;
        RECT  2824.61 1641.28 2826.21 1644.48 ;
        RECT  0 1641.28 1.6 1644.48 ;
        RECT  0 1641.28 2826.21 1644.48 ;
        RECT  2824.61 1586.88 2826.21 1590.08 ;
        RECT  0 1586.88 1.6 1590.08 ;
        RECT  0 1586.88 2826.21 1590.08 ;
        RECT  2824.61 1532.48 2826.21 1535.68 ;
        RECT  0 1532.48 1.6 1535.68 ;
        RECT  0 1532.48 2826.21 1535.68 ;
        RECT  2824.61 1478.08 2826.21 1481.28 ;
        RECT  0 1478.08 1.6 1481.28 ;
        RECT  0 1478.08 2826.21 1481.28 ;
        RECT  2824.61 1423.68 2826.21 1426.88 ;
        RECT  0 1423.68 1.6 1426.88 ;
        RECT  0 1423.68 2826.21 1426.88 ;
        RECT  2824.61 1369.28 2826.21 1372.48 ;
        RECT  0 1369.28 1.6 1372.48 ;
        RECT  0 1369.28 2826.21 1372.48 ;
        RECT  2824.61 1314.88 2826.21 1318.08 ;
        RECT  0 1314.88 1.6 1318.08 ;
        RECT  0 1314.88 2826.21 1318.08 ;
        RECT  2824.61 1260.48 2826.21 1263.68 ;
        RECT  0 1260.48 1.6 1263.68 ;
        RECT  0 1260.48 2826.21 1263.68 ;
        RECT  2824.61 1206.08 2826.21 1209.28 ;
        RECT  0 1206.08 1.6 1209.28 ;
        RECT  0 1206.08 2826.21 1209.28 ;
        RECT  2824.61 1151.68 2826.21 1154.88 ;
        RECT  0 1151.68 1.6 1154.88 ;
        RECT  0 1151.68 2826.21 1154.88 ;
        RECT  2824.61 1097.28 2826.21 1100.48 ;
        RECT  0 1097.28 1.6 1100.48 ;
        RECT  0 1097.28 2826.21 1100.48 ;
        RECT  2824.61 1042.88 2826.21 1046.08 ;
        RECT  0 1042.88 1.6 1046.08 ;
        RECT  0 1042.88 2826.21 1046.08 ;
        RECT  2824.61 988.48 2826.21 991.68 ;
        RECT  0 988.48 1.6 991.68 ;
        RECT  0 988.48 2826.21 991.68 ;
        RECT  2824.61 934.08 2826.21 937.28 ;
        RECT  0 934.08 1.6 937.28 ;
        RECT  0 934.08 2826.21 937.28 ;
        RECT  2824.61 879.68 2826.21 882.88 ;
        RECT  0 879.68 1.6 882.88 ;
        RECT  0 879.68 2826.21 882.88 ;
        RECT  2824.61 825.28 2826.21 828.48 ;
        RECT  0 825.28 1.6 828.48 ;
        RECT  0 825.28 2826.21 828.48 ;
        RECT  2824.61 770.88 2826.21 774.08 ;
        RECT  0 770.88 1.6 774.08 ;
        RECT  0 770.88 2826.21 774.08 ;
        RECT  2824.61 716.48 2826.21 719.68 ;
        RECT  0 716.48 1.6 719.68 ;
        RECT  0 716.48 2826.21 719.68 ;
        RECT  2824.61 662.08 2826.21 665.28 ;
        RECT  0 662.08 1.6 665.28 ;
        RECT  0 662.08 2826.21 665.28 ;
        RECT  2824.61 607.68 2826.21 610.88 ;
        RECT  0 607.68 1.6 610.88 ;
        RECT  0 607.68 2826.21 610.88 ;
        RECT  2824.61 553.28 2826.21 556.48 ;
        RECT  0 553.28 1.6 556.48 ;
        RECT  0 553.28 2826.21 556.48 ;
        RECT  2824.61 498.88 2826.21 502.08 ;
        RECT  0 498.88 1.6 502.08 ;
        RECT  0 498.88 2826.21 502.08 ;
        RECT  2824.61 444.48 2826.21 447.68 ;
        RECT  0 444.48 1.6 447.68 ;
        RECT  0 444.48 2826.21 447.68 ;
        RECT  2824.61 390.08 2826.21 393.28 ;
        RECT  0 390.08 1.6 393.28 ;
        RECT  0 390.08 2826.21 393.28 ;
        RECT  2824.61 335.68 2826.21 338.88 ;
        RECT  0 335.68 1.6 338.88 ;
        RECT  0 335.68 2826.21 338.88 ;
        RECT  2824.61 281.28 2826.21 284.48 ;
        RECT  0 281.28 1.6 284.48 ;
        RECT  0 281.28 2826.21 284.48 ;
        RECT  2824.61 226.88 2826.21 230.08 ;
        RECT  0 226.88 1.6 230.08 ;
        RECT  0 226.88 2826.21 230.08 ;
        RECT  2824.61 172.48 2826.21 175.68 ;
        RECT  0 172.48 1.6 175.68 ;
        RECT  0 172.48 2826.21 175.68 ;
        RECT  2824.61 118.08 2826.21 121.28 ;
        RECT  0 118.08 1.6 121.28 ;
        RECT  0 118.08 2826.21 121.28 ;
        RECT  2824.61 63.68 2826.21 66.88 ;
        RECT  0 63.68 1.6 66.88 ;
        RECT  0 63.68 2826.21 66.88 ;
    END
  END VPWR
  OBS
    LAYER nwell ;
     RECT  0 0 2826.21 1879.76 ;
    LAYER pwell ;
     RECT  0 0 2826.21 1879.76 ;
    LAYER li1 ;
     RECT  0 0 2826.21 1879.76 ;
    LAYER met1 ;
     RECT  0 0 2826.21 1879.76 ;
    LAYER met2 ;
     RECT  0 0 2826.21 1879.76 ;
    LAYER met3 ;
     RECT  0 0 2826.21 1879.76 ;
    LAYER met4 ;
     RECT  0 0 2826.21 1879.76 ;
    LAYER met5 ;
     RECT  63.72 31.5 228.52 33.1 ;
     RECT  230.12 31.5 2785.32 33.1 ;
     RECT  0 36.48 2826.21 39.68 ;
     RECT  0 63.68 2826.21 66.88 ;
     RECT  0 90.88 2826.21 94.08 ;
     RECT  0 118.08 2826.21 121.28 ;
     RECT  0 145.28 2826.21 148.48 ;
     RECT  0 172.48 2826.21 175.68 ;
     RECT  0 199.68 2826.21 202.88 ;
     RECT  0 226.88 2826.21 230.08 ;
     RECT  0 254.08 2826.21 257.28 ;
     RECT  0 281.28 2826.21 284.48 ;
     RECT  0 308.48 2826.21 311.68 ;
     RECT  0 335.68 2826.21 338.88 ;
     RECT  0 362.88 2826.21 366.08 ;
     RECT  0 390.08 2826.21 393.28 ;
     RECT  0 417.28 2826.21 420.48 ;
     RECT  0 444.48 2826.21 447.68 ;
     RECT  0 471.68 2826.21 474.88 ;
     RECT  0 498.88 2826.21 502.08 ;
     RECT  0 526.08 2826.21 529.28 ;
     RECT  0 553.28 2826.21 556.48 ;
     RECT  0 580.48 2826.21 583.68 ;
     RECT  0 607.68 2826.21 610.88 ;
     RECT  0 634.88 2826.21 638.08 ;
     RECT  0 662.08 2826.21 665.28 ;
     RECT  0 689.28 2826.21 692.48 ;
     RECT  0 716.48 2826.21 719.68 ;
     RECT  0 743.68 2826.21 746.88 ;
     RECT  0 770.88 2826.21 774.08 ;
     RECT  0 798.08 2826.21 801.28 ;
     RECT  0 825.28 2826.21 828.48 ;
     RECT  0 852.48 2826.21 855.68 ;
     RECT  0 879.68 2826.21 882.88 ;
     RECT  0 906.88 2826.21 910.08 ;
     RECT  0 934.08 2826.21 937.28 ;
     RECT  0 961.28 2826.21 964.48 ;
     RECT  0 988.48 2826.21 991.68 ;
     RECT  0 1015.68 2826.21 1018.88 ;
     RECT  0 1042.88 2826.21 1046.08 ;
     RECT  0 1070.08 2826.21 1073.28 ;
     RECT  0 1097.28 2826.21 1100.48 ;
     RECT  0 1124.48 2826.21 1127.68 ;
     RECT  0 1151.68 2826.21 1154.88 ;
     RECT  0 1178.88 2826.21 1182.08 ;
     RECT  0 1206.08 2826.21 1209.28 ;
     RECT  0 1233.28 2826.21 1236.48 ;
     RECT  0 1260.48 2826.21 1263.68 ;
     RECT  0 1287.68 2826.21 1290.88 ;
     RECT  0 1314.88 2826.21 1318.08 ;
     RECT  0 1342.08 2826.21 1345.28 ;
     RECT  0 1369.28 2826.21 1372.48 ;
     RECT  0 1396.48 2826.21 1399.68 ;
     RECT  0 1423.68 2826.21 1426.88 ;
     RECT  0 1450.88 2826.21 1454.08 ;
     RECT  0 1478.08 2826.21 1481.28 ;
     RECT  0 1505.28 2826.21 1508.48 ;
     RECT  0 1532.48 2826.21 1535.68 ;
     RECT  0 1559.68 2826.21 1562.88 ;
     RECT  0 1586.88 2826.21 1590.08 ;
     RECT  0 1614.08 2826.21 1617.28 ;
     RECT  0 1641.28 2826.21 1644.48 ;
     RECT  0 1668.48 2826.21 1671.68 ;
     RECT  0 1695.68 2826.21 1698.88 ;
     RECT  0 1722.88 2826.21 1726.08 ;
     RECT  0 1750.08 2826.21 1753.28 ;
     RECT  0 1777.28 2826.21 1780.48 ;
     RECT  0 1804.48 2826.21 1807.68 ;
     RECT  0 1831.68 2826.21 1834.88 ;
     RECT  36.52 1846.3 310.12 1849.5 ;
     RECT  311.72 1846.3 2758.12 1849.5 ;
     RECT  0 1858.88 2826.21 1862.08 ;
  END
END kottayam_abd
END LIBRARY
