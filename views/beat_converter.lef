# ------------------------------------------------------------------
# beat_converter.lef          Converter abstract, from make_converter_views.py
# ------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO beat_converter
  CLASS BLOCK ;
  FOREIGN beat_converter 0 0 ;
  ORIGIN 0 0 ;
  SIZE 720 BY 360 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.32 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 359.85 359 360.15 360 ;
    END
  END clk
  PIN sample_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 339.69 359 339.99 360 ;
    END
  END sample_data[0]
  PIN sample_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 342.57 359 342.87 360 ;
    END
  END sample_data[1]
  PIN sample_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 345.45 359 345.75 360 ;
    END
  END sample_data[2]
  PIN sample_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 348.33 359 348.63 360 ;
    END
  END sample_data[3]
  PIN sample_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 351.21 359 351.51 360 ;
    END
  END sample_data[4]
  PIN sample_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 354.09 359 354.39 360 ;
    END
  END sample_data[5]
  PIN sample_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 365.61 359 365.91 360 ;
    END
  END sample_data[6]
  PIN sample_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 368.49 359 368.79 360 ;
    END
  END sample_data[7]
  PIN sample_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 371.37 359 371.67 360 ;
    END
  END sample_data[8]
  PIN sample_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 374.25 359 374.55 360 ;
    END
  END sample_data[9]
  PIN sample_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 377.13 359 377.43 360 ;
    END
  END sample_data[10]
  PIN sample_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 380.01 359 380.31 360 ;
    END
  END sample_data[11]
  PIN sample_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 56.01 359 56.31 360 ;
    END
  END sample_data[12]
  PIN sample_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 58.89 359 59.19 360 ;
    END
  END sample_data[13]
  PIN sample_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 61.77 359 62.07 360 ;
    END
  END sample_data[14]
  PIN sample_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 64.65 359 64.95 360 ;
    END
  END sample_data[15]
  PIN sample_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 67.53 359 67.83 360 ;
    END
  END sample_data[16]
  PIN sample_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 70.41 359 70.71 360 ;
    END
  END sample_data[17]
  PIN sample_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 73.29 359 73.59 360 ;
    END
  END sample_data[18]
  PIN sample_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 76.17 359 76.47 360 ;
    END
  END sample_data[19]
  PIN sample_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 79.05 359 79.35 360 ;
    END
  END sample_data[20]
  PIN sample_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 81.93 359 82.23 360 ;
    END
  END sample_data[21]
  PIN sample_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 84.81 359 85.11 360 ;
    END
  END sample_data[22]
  PIN sample_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 87.69 359 87.99 360 ;
    END
  END sample_data[23]
  PIN sample_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 200.01 359 200.31 360 ;
    END
  END sample_data[24]
  PIN sample_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 202.89 359 203.19 360 ;
    END
  END sample_data[25]
  PIN sample_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 205.77 359 206.07 360 ;
    END
  END sample_data[26]
  PIN sample_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 208.65 359 208.95 360 ;
    END
  END sample_data[27]
  PIN sample_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 211.53 359 211.83 360 ;
    END
  END sample_data[28]
  PIN sample_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 214.41 359 214.71 360 ;
    END
  END sample_data[29]
  PIN sample_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 217.29 359 217.59 360 ;
    END
  END sample_data[30]
  PIN sample_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 220.17 359 220.47 360 ;
    END
  END sample_data[31]
  PIN sample_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 223.05 359 223.35 360 ;
    END
  END sample_data[32]
  PIN sample_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 225.93 359 226.23 360 ;
    END
  END sample_data[33]
  PIN sample_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 228.81 359 229.11 360 ;
    END
  END sample_data[34]
  PIN sample_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 231.69 359 231.99 360 ;
    END
  END sample_data[35]
  PIN sample_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 488.01 359 488.31 360 ;
    END
  END sample_data[36]
  PIN sample_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 490.89 359 491.19 360 ;
    END
  END sample_data[37]
  PIN sample_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 493.77 359 494.07 360 ;
    END
  END sample_data[38]
  PIN sample_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 496.65 359 496.95 360 ;
    END
  END sample_data[39]
  PIN sample_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 499.53 359 499.83 360 ;
    END
  END sample_data[40]
  PIN sample_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 502.41 359 502.71 360 ;
    END
  END sample_data[41]
  PIN sample_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 505.29 359 505.59 360 ;
    END
  END sample_data[42]
  PIN sample_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 508.17 359 508.47 360 ;
    END
  END sample_data[43]
  PIN sample_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 511.05 359 511.35 360 ;
    END
  END sample_data[44]
  PIN sample_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 513.93 359 514.23 360 ;
    END
  END sample_data[45]
  PIN sample_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 516.81 359 517.11 360 ;
    END
  END sample_data[46]
  PIN sample_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 519.69 359 519.99 360 ;
    END
  END sample_data[47]
  PIN sample_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 632.01 359 632.31 360 ;
    END
  END sample_data[48]
  PIN sample_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 634.89 359 635.19 360 ;
    END
  END sample_data[49]
  PIN sample_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 637.77 359 638.07 360 ;
    END
  END sample_data[50]
  PIN sample_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 640.65 359 640.95 360 ;
    END
  END sample_data[51]
  PIN sample_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 643.53 359 643.83 360 ;
    END
  END sample_data[52]
  PIN sample_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 646.41 359 646.71 360 ;
    END
  END sample_data[53]
  PIN sample_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 649.29 359 649.59 360 ;
    END
  END sample_data[54]
  PIN sample_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 652.17 359 652.47 360 ;
    END
  END sample_data[55]
  PIN sample_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 655.05 359 655.35 360 ;
    END
  END sample_data[56]
  PIN sample_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 657.93 359 658.23 360 ;
    END
  END sample_data[57]
  PIN sample_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 660.81 359 661.11 360 ;
    END
  END sample_data[58]
  PIN sample_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.41 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 663.69 359 663.99 360 ;
    END
  END sample_data[59]
  PIN beat_p[0]
    DIRECTION INPUT ;
    USE ANALOG ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.32 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 358.41 0 358.71 1 ;
    END
  END beat_p[0]
  PIN beat_p[1]
    DIRECTION INPUT ;
    USE ANALOG ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.32 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 310.41 0 310.71 1 ;
    END
  END beat_p[1]
  PIN beat_p[2]
    DIRECTION INPUT ;
    USE ANALOG ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.32 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 334.41 0 334.71 1 ;
    END
  END beat_p[2]
  PIN beat_p[3]
    DIRECTION INPUT ;
    USE ANALOG ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.32 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 382.41 0 382.71 1 ;
    END
  END beat_p[3]
  PIN beat_p[4]
    DIRECTION INPUT ;
    USE ANALOG ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.32 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 406.41 0 406.71 1 ;
    END
  END beat_p[4]
  PIN beat_n[0]
    DIRECTION INPUT ;
    USE ANALOG ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.32 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 361.29 0 361.59 1 ;
    END
  END beat_n[0]
  PIN beat_n[1]
    DIRECTION INPUT ;
    USE ANALOG ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.32 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 313.29 0 313.59 1 ;
    END
  END beat_n[1]
  PIN beat_n[2]
    DIRECTION INPUT ;
    USE ANALOG ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.32 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 337.29 0 337.59 1 ;
    END
  END beat_n[2]
  PIN beat_n[3]
    DIRECTION INPUT ;
    USE ANALOG ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.32 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 385.29 0 385.59 1 ;
    END
  END beat_n[3]
  PIN beat_n[4]
    DIRECTION INPUT ;
    USE ANALOG ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.32 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 409.29 0 409.59 1 ;
    END
  END beat_n[4]
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 180 0 220 10 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 500 0 540 10 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 100 0 140 10 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 580 0 620 10 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 720 360 ;
    LAYER Metal2 ;
      RECT 0 0 310.2 1.21 ;
      RECT 310.92 0 313.08 1.21 ;
      RECT 313.8 0 334.2 1.21 ;
      RECT 334.92 0 337.08 1.21 ;
      RECT 337.8 0 358.2 1.21 ;
      RECT 358.92 0 361.08 1.21 ;
      RECT 361.8 0 382.2 1.21 ;
      RECT 382.92 0 385.08 1.21 ;
      RECT 385.8 0 406.2 1.21 ;
      RECT 406.92 0 409.08 1.21 ;
      RECT 409.8 0 720 1.21 ;
      RECT 0 1.21 720 358.79 ;
      RECT 0 358.79 55.8 360 ;
      RECT 56.52 358.79 58.68 360 ;
      RECT 59.4 358.79 61.56 360 ;
      RECT 62.28 358.79 64.44 360 ;
      RECT 65.16 358.79 67.32 360 ;
      RECT 68.04 358.79 70.2 360 ;
      RECT 70.92 358.79 73.08 360 ;
      RECT 73.8 358.79 75.96 360 ;
      RECT 76.68 358.79 78.84 360 ;
      RECT 79.56 358.79 81.72 360 ;
      RECT 82.44 358.79 84.6 360 ;
      RECT 85.32 358.79 87.48 360 ;
      RECT 88.2 358.79 199.8 360 ;
      RECT 200.52 358.79 202.68 360 ;
      RECT 203.4 358.79 205.56 360 ;
      RECT 206.28 358.79 208.44 360 ;
      RECT 209.16 358.79 211.32 360 ;
      RECT 212.04 358.79 214.2 360 ;
      RECT 214.92 358.79 217.08 360 ;
      RECT 217.8 358.79 219.96 360 ;
      RECT 220.68 358.79 222.84 360 ;
      RECT 223.56 358.79 225.72 360 ;
      RECT 226.44 358.79 228.6 360 ;
      RECT 229.32 358.79 231.48 360 ;
      RECT 232.2 358.79 339.48 360 ;
      RECT 340.2 358.79 342.36 360 ;
      RECT 343.08 358.79 345.24 360 ;
      RECT 345.96 358.79 348.12 360 ;
      RECT 348.84 358.79 351 360 ;
      RECT 351.72 358.79 353.88 360 ;
      RECT 354.6 358.79 359.64 360 ;
      RECT 360.36 358.79 365.4 360 ;
      RECT 366.12 358.79 368.28 360 ;
      RECT 369 358.79 371.16 360 ;
      RECT 371.88 358.79 374.04 360 ;
      RECT 374.76 358.79 376.92 360 ;
      RECT 377.64 358.79 379.8 360 ;
      RECT 380.52 358.79 487.8 360 ;
      RECT 488.52 358.79 490.68 360 ;
      RECT 491.4 358.79 493.56 360 ;
      RECT 494.28 358.79 496.44 360 ;
      RECT 497.16 358.79 499.32 360 ;
      RECT 500.04 358.79 502.2 360 ;
      RECT 502.92 358.79 505.08 360 ;
      RECT 505.8 358.79 507.96 360 ;
      RECT 508.68 358.79 510.84 360 ;
      RECT 511.56 358.79 513.72 360 ;
      RECT 514.44 358.79 516.6 360 ;
      RECT 517.32 358.79 519.48 360 ;
      RECT 520.2 358.79 631.8 360 ;
      RECT 632.52 358.79 634.68 360 ;
      RECT 635.4 358.79 637.56 360 ;
      RECT 638.28 358.79 640.44 360 ;
      RECT 641.16 358.79 643.32 360 ;
      RECT 644.04 358.79 646.2 360 ;
      RECT 646.92 358.79 649.08 360 ;
      RECT 649.8 358.79 651.96 360 ;
      RECT 652.68 358.79 654.84 360 ;
      RECT 655.56 358.79 657.72 360 ;
      RECT 658.44 358.79 660.6 360 ;
      RECT 661.32 358.79 663.48 360 ;
      RECT 664.2 358.79 720 360 ;
    LAYER Metal3 ;
      RECT 0 0 720 360 ;
    LAYER Metal4 ;
      RECT 0 0 720 360 ;
    LAYER Metal5 ;
      RECT 0 0 720 360 ;
    LAYER TopMetal1 ;
      RECT 0 0 98.36 11.64 ;
      RECT 141.64 0 178.36 11.64 ;
      RECT 221.64 0 498.36 11.64 ;
      RECT 541.64 0 578.36 11.64 ;
      RECT 621.64 0 720 11.64 ;
      RECT 0 11.64 720 360 ;
    LAYER TopMetal2 ;
      RECT 0 0 720 360 ;
  END
END beat_converter

END LIBRARY
