# written by make handoff
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sicd
  FOREIGN sicd 0 0 ;
  CLASS BLOCK ;
  SIZE 240.192 BY 160.11 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.016 0 122.04 0.084 ;
    END
  END clk
  PIN renc_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 61.536 240.192 61.56 ;
    END
  END renc_tdata[0]
  PIN renc_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 61.44 240.192 61.464 ;
    END
  END renc_tdata[10]
  PIN renc_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 61.344 240.192 61.368 ;
    END
  END renc_tdata[11]
  PIN renc_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 61.248 240.192 61.272 ;
    END
  END renc_tdata[12]
  PIN renc_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 61.152 240.192 61.176 ;
    END
  END renc_tdata[13]
  PIN renc_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 61.056 240.192 61.08 ;
    END
  END renc_tdata[14]
  PIN renc_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 60.96 240.192 60.984 ;
    END
  END renc_tdata[15]
  PIN renc_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 60.864 240.192 60.888 ;
    END
  END renc_tdata[16]
  PIN renc_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 60.768 240.192 60.792 ;
    END
  END renc_tdata[17]
  PIN renc_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 60.672 240.192 60.696 ;
    END
  END renc_tdata[18]
  PIN renc_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 60.576 240.192 60.6 ;
    END
  END renc_tdata[19]
  PIN renc_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 60.48 240.192 60.504 ;
    END
  END renc_tdata[1]
  PIN renc_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 60.384 240.192 60.408 ;
    END
  END renc_tdata[20]
  PIN renc_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 60.288 240.192 60.312 ;
    END
  END renc_tdata[21]
  PIN renc_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 60.192 240.192 60.216 ;
    END
  END renc_tdata[22]
  PIN renc_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 60.096 240.192 60.12 ;
    END
  END renc_tdata[23]
  PIN renc_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 60 240.192 60.024 ;
    END
  END renc_tdata[24]
  PIN renc_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 59.904 240.192 59.928 ;
    END
  END renc_tdata[25]
  PIN renc_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 59.808 240.192 59.832 ;
    END
  END renc_tdata[26]
  PIN renc_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 59.712 240.192 59.736 ;
    END
  END renc_tdata[27]
  PIN renc_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 59.616 240.192 59.64 ;
    END
  END renc_tdata[28]
  PIN renc_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 59.52 240.192 59.544 ;
    END
  END renc_tdata[29]
  PIN renc_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 59.424 240.192 59.448 ;
    END
  END renc_tdata[2]
  PIN renc_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 59.328 240.192 59.352 ;
    END
  END renc_tdata[30]
  PIN renc_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 59.232 240.192 59.256 ;
    END
  END renc_tdata[31]
  PIN renc_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 59.136 240.192 59.16 ;
    END
  END renc_tdata[3]
  PIN renc_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 59.04 240.192 59.064 ;
    END
  END renc_tdata[4]
  PIN renc_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 58.944 240.192 58.968 ;
    END
  END renc_tdata[5]
  PIN renc_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 58.848 240.192 58.872 ;
    END
  END renc_tdata[6]
  PIN renc_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 58.752 240.192 58.776 ;
    END
  END renc_tdata[7]
  PIN renc_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 58.656 240.192 58.68 ;
    END
  END renc_tdata[8]
  PIN renc_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 58.56 240.192 58.584 ;
    END
  END renc_tdata[9]
  PIN renc_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 58.464 240.192 58.488 ;
    END
  END renc_tlast
  PIN renc_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 58.272 240.192 58.296 ;
    END
  END renc_tready
  PIN renc_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 58.176 240.192 58.2 ;
    END
  END renc_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.512 0 220.536 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.056 0 73.08 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.048 0 6.072 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.176 0 154.2 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.816 0 174.84 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.744 0 183.768 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.624 0 198.648 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.408 0 213.432 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.192 0 228.216 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.832 0 20.856 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.712 0 35.736 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.592 0 50.616 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.544 0 68.568 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.064 0 80.088 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.944 0 94.968 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.728 0 109.752 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.512 0 124.536 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.392 0 139.416 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12 0 12.024 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.152 0 157.176 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.96 0 168.984 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.8 0 184.824 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.008 0 199.032 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.6 0 213.624 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.384 0 228.408 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.592 0 26.616 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.992 0 41.016 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.496 0 50.52 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.28 0 65.304 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.52 0 83.544 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.264 0 99.288 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 0 115.608 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.08 0 130.104 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.248 0 145.272 0.084 ;
    END
  END scan_out[9]
  PIN smp_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.128 0.084 64.152 ;
    END
  END smp_tdata[0]
  PIN smp_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.104 0.084 67.128 ;
    END
  END smp_tdata[10]
  PIN smp_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.976 0.084 63 ;
    END
  END smp_tdata[11]
  PIN smp_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.456 0.084 63.48 ;
    END
  END smp_tdata[12]
  PIN smp_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.112 0.084 62.136 ;
    END
  END smp_tdata[13]
  PIN smp_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.936 0.084 63.96 ;
    END
  END smp_tdata[14]
  PIN smp_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.056 0.084 61.08 ;
    END
  END smp_tdata[15]
  PIN smp_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.152 0.084 61.176 ;
    END
  END smp_tdata[16]
  PIN smp_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.192 0.084 60.216 ;
    END
  END smp_tdata[17]
  PIN smp_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.728 0.084 61.752 ;
    END
  END smp_tdata[18]
  PIN smp_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.496 0.084 62.52 ;
    END
  END smp_tdata[19]
  PIN smp_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.872 0.084 55.896 ;
    END
  END smp_tdata[1]
  PIN smp_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.672 0.084 48.696 ;
    END
  END smp_tdata[20]
  PIN smp_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.192 0.084 48.216 ;
    END
  END smp_tdata[21]
  PIN smp_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.824 0.084 49.848 ;
    END
  END smp_tdata[22]
  PIN smp_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.168 0.084 63.192 ;
    END
  END smp_tdata[23]
  PIN smp_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.384 0.084 48.408 ;
    END
  END smp_tdata[24]
  PIN smp_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.288 0.084 48.312 ;
    END
  END smp_tdata[25]
  PIN smp_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.104 0.084 55.128 ;
    END
  END smp_tdata[26]
  PIN smp_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.936 0.084 51.96 ;
    END
  END smp_tdata[27]
  PIN smp_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.096 0.084 48.12 ;
    END
  END smp_tdata[28]
  PIN smp_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.576 0.084 48.6 ;
    END
  END smp_tdata[29]
  PIN smp_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.048 0.084 66.072 ;
    END
  END smp_tdata[2]
  PIN smp_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.888 0.084 57.912 ;
    END
  END smp_tdata[30]
  PIN smp_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.072 0.084 63.096 ;
    END
  END smp_tdata[31]
  PIN smp_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.36 0.084 63.384 ;
    END
  END smp_tdata[32]
  PIN smp_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.12 0.084 57.144 ;
    END
  END smp_tdata[33]
  PIN smp_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.4 0.084 62.424 ;
    END
  END smp_tdata[34]
  PIN smp_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.576 0.084 60.6 ;
    END
  END smp_tdata[35]
  PIN smp_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.984 0.084 70.008 ;
    END
  END smp_tdata[36]
  PIN smp_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.664 0.084 65.688 ;
    END
  END smp_tdata[37]
  PIN smp_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.624 0.084 66.648 ;
    END
  END smp_tdata[38]
  PIN smp_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.6 0.084 69.624 ;
    END
  END smp_tdata[39]
  PIN smp_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.84 0.084 63.864 ;
    END
  END smp_tdata[3]
  PIN smp_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.296 0.084 67.32 ;
    END
  END smp_tdata[40]
  PIN smp_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.416 0.084 64.44 ;
    END
  END smp_tdata[41]
  PIN smp_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.28 0.084 65.304 ;
    END
  END smp_tdata[42]
  PIN smp_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.64 0.084 68.664 ;
    END
  END smp_tdata[43]
  PIN smp_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.136 0.084 59.16 ;
    END
  END smp_tdata[44]
  PIN smp_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.632 0.084 61.656 ;
    END
  END smp_tdata[45]
  PIN smp_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.48 0.084 60.504 ;
    END
  END smp_tdata[46]
  PIN smp_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.248 0.084 61.272 ;
    END
  END smp_tdata[47]
  PIN smp_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.888 0.084 69.912 ;
    END
  END smp_tdata[48]
  PIN smp_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.992 0.084 65.016 ;
    END
  END smp_tdata[49]
  PIN smp_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.896 0.084 64.92 ;
    END
  END smp_tdata[4]
  PIN smp_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.272 0.084 70.296 ;
    END
  END smp_tdata[50]
  PIN smp_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.544 0.084 68.568 ;
    END
  END smp_tdata[51]
  PIN smp_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.464 0.084 70.488 ;
    END
  END smp_tdata[52]
  PIN smp_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.928 0.084 68.952 ;
    END
  END smp_tdata[53]
  PIN smp_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.368 0.084 70.392 ;
    END
  END smp_tdata[54]
  PIN smp_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.792 0.084 69.816 ;
    END
  END smp_tdata[55]
  PIN smp_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.776 0.084 67.8 ;
    END
  END smp_tdata[56]
  PIN smp_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.912 0.084 66.936 ;
    END
  END smp_tdata[57]
  PIN smp_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.952 0.084 65.976 ;
    END
  END smp_tdata[58]
  PIN smp_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.832 0.084 68.856 ;
    END
  END smp_tdata[59]
  PIN smp_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.744 0.084 63.768 ;
    END
  END smp_tdata[5]
  PIN smp_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.688 0.084 50.712 ;
    END
  END smp_tdata[60]
  PIN smp_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.24 0.084 54.264 ;
    END
  END smp_tdata[61]
  PIN smp_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.88 0.084 62.904 ;
    END
  END smp_tdata[62]
  PIN smp_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.744 0.084 51.768 ;
    END
  END smp_tdata[63]
  PIN smp_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.76 0.084 65.784 ;
    END
  END smp_tdata[6]
  PIN smp_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.512 0.084 64.536 ;
    END
  END smp_tdata[7]
  PIN smp_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.088 0.084 65.112 ;
    END
  END smp_tdata[8]
  PIN smp_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.856 0.084 65.88 ;
    END
  END smp_tdata[9]
  PIN smp_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.736 0.084 68.76 ;
    END
  END smp_tlast
  PIN smp_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.216 0.084 69.24 ;
    END
  END smp_tready
  PIN smp_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.312 0.084 69.336 ;
    END
  END smp_tuser
  PIN smp_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.12 0.084 69.144 ;
    END
  END smp_tvalid
  PIN soft_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 58.368 240.192 58.392 ;
    END
  END soft_tdata[0]
  PIN soft_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 58.08 240.192 58.104 ;
    END
  END soft_tdata[10]
  PIN soft_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 57.984 240.192 58.008 ;
    END
  END soft_tdata[11]
  PIN soft_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 57.888 240.192 57.912 ;
    END
  END soft_tdata[12]
  PIN soft_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 57.792 240.192 57.816 ;
    END
  END soft_tdata[13]
  PIN soft_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 57.696 240.192 57.72 ;
    END
  END soft_tdata[14]
  PIN soft_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 57.6 240.192 57.624 ;
    END
  END soft_tdata[15]
  PIN soft_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 57.504 240.192 57.528 ;
    END
  END soft_tdata[16]
  PIN soft_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 57.408 240.192 57.432 ;
    END
  END soft_tdata[17]
  PIN soft_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 57.312 240.192 57.336 ;
    END
  END soft_tdata[18]
  PIN soft_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 57.216 240.192 57.24 ;
    END
  END soft_tdata[19]
  PIN soft_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 57.12 240.192 57.144 ;
    END
  END soft_tdata[1]
  PIN soft_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 57.024 240.192 57.048 ;
    END
  END soft_tdata[20]
  PIN soft_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 56.928 240.192 56.952 ;
    END
  END soft_tdata[21]
  PIN soft_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 56.832 240.192 56.856 ;
    END
  END soft_tdata[22]
  PIN soft_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 56.736 240.192 56.76 ;
    END
  END soft_tdata[23]
  PIN soft_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 56.64 240.192 56.664 ;
    END
  END soft_tdata[24]
  PIN soft_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 56.544 240.192 56.568 ;
    END
  END soft_tdata[25]
  PIN soft_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 56.448 240.192 56.472 ;
    END
  END soft_tdata[26]
  PIN soft_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 56.352 240.192 56.376 ;
    END
  END soft_tdata[27]
  PIN soft_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 56.256 240.192 56.28 ;
    END
  END soft_tdata[28]
  PIN soft_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 56.16 240.192 56.184 ;
    END
  END soft_tdata[29]
  PIN soft_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 56.064 240.192 56.088 ;
    END
  END soft_tdata[2]
  PIN soft_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 55.968 240.192 55.992 ;
    END
  END soft_tdata[30]
  PIN soft_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 55.872 240.192 55.896 ;
    END
  END soft_tdata[31]
  PIN soft_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 55.776 240.192 55.8 ;
    END
  END soft_tdata[32]
  PIN soft_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 55.68 240.192 55.704 ;
    END
  END soft_tdata[33]
  PIN soft_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 55.584 240.192 55.608 ;
    END
  END soft_tdata[34]
  PIN soft_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 55.488 240.192 55.512 ;
    END
  END soft_tdata[35]
  PIN soft_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 55.392 240.192 55.416 ;
    END
  END soft_tdata[36]
  PIN soft_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 55.296 240.192 55.32 ;
    END
  END soft_tdata[37]
  PIN soft_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 55.2 240.192 55.224 ;
    END
  END soft_tdata[38]
  PIN soft_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 55.104 240.192 55.128 ;
    END
  END soft_tdata[39]
  PIN soft_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 55.008 240.192 55.032 ;
    END
  END soft_tdata[3]
  PIN soft_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 54.912 240.192 54.936 ;
    END
  END soft_tdata[40]
  PIN soft_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 54.816 240.192 54.84 ;
    END
  END soft_tdata[41]
  PIN soft_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 54.72 240.192 54.744 ;
    END
  END soft_tdata[42]
  PIN soft_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 54.624 240.192 54.648 ;
    END
  END soft_tdata[43]
  PIN soft_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 54.528 240.192 54.552 ;
    END
  END soft_tdata[44]
  PIN soft_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 54.432 240.192 54.456 ;
    END
  END soft_tdata[45]
  PIN soft_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 54.336 240.192 54.36 ;
    END
  END soft_tdata[46]
  PIN soft_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 54.24 240.192 54.264 ;
    END
  END soft_tdata[47]
  PIN soft_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 54.144 240.192 54.168 ;
    END
  END soft_tdata[48]
  PIN soft_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 54.048 240.192 54.072 ;
    END
  END soft_tdata[49]
  PIN soft_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 53.952 240.192 53.976 ;
    END
  END soft_tdata[4]
  PIN soft_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 53.856 240.192 53.88 ;
    END
  END soft_tdata[50]
  PIN soft_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 53.76 240.192 53.784 ;
    END
  END soft_tdata[51]
  PIN soft_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 53.664 240.192 53.688 ;
    END
  END soft_tdata[52]
  PIN soft_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 53.568 240.192 53.592 ;
    END
  END soft_tdata[53]
  PIN soft_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 53.472 240.192 53.496 ;
    END
  END soft_tdata[54]
  PIN soft_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 53.376 240.192 53.4 ;
    END
  END soft_tdata[55]
  PIN soft_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 53.28 240.192 53.304 ;
    END
  END soft_tdata[56]
  PIN soft_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 53.184 240.192 53.208 ;
    END
  END soft_tdata[57]
  PIN soft_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 53.088 240.192 53.112 ;
    END
  END soft_tdata[58]
  PIN soft_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 52.992 240.192 53.016 ;
    END
  END soft_tdata[59]
  PIN soft_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 52.896 240.192 52.92 ;
    END
  END soft_tdata[5]
  PIN soft_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 52.8 240.192 52.824 ;
    END
  END soft_tdata[60]
  PIN soft_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 52.704 240.192 52.728 ;
    END
  END soft_tdata[61]
  PIN soft_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 52.608 240.192 52.632 ;
    END
  END soft_tdata[62]
  PIN soft_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 52.512 240.192 52.536 ;
    END
  END soft_tdata[63]
  PIN soft_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 52.416 240.192 52.44 ;
    END
  END soft_tdata[6]
  PIN soft_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 52.32 240.192 52.344 ;
    END
  END soft_tdata[7]
  PIN soft_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 52.224 240.192 52.248 ;
    END
  END soft_tdata[8]
  PIN soft_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 52.128 240.192 52.152 ;
    END
  END soft_tdata[9]
  PIN soft_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 52.032 240.192 52.056 ;
    END
  END soft_tlast
  PIN soft_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 51.936 240.192 51.96 ;
    END
  END soft_tready
  PIN soft_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 51.84 240.192 51.864 ;
    END
  END soft_tuser[0]
  PIN soft_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 51.744 240.192 51.768 ;
    END
  END soft_tuser[1]
  PIN soft_tuser[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 51.648 240.192 51.672 ;
    END
  END soft_tuser[2]
  PIN soft_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  240.108 51.552 240.192 51.576 ;
    END
  END soft_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  233.46 1.611 235.06 158.499 ;
        RECT  201.06 1.611 202.66 158.499 ;
        RECT  168.66 1.611 170.26 158.499 ;
        RECT  136.26 1.611 137.86 158.499 ;
        RECT  103.86 1.611 105.46 158.499 ;
        RECT  71.46 1.611 73.06 158.499 ;
        RECT  39.06 1.611 40.66 158.499 ;
        RECT  6.66 1.611 8.26 158.499 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  230.26 1.611 231.86 158.499 ;
        RECT  197.86 1.611 199.46 158.499 ;
        RECT  165.46 1.611 167.06 158.499 ;
        RECT  133.06 1.611 134.66 158.499 ;
        RECT  100.66 1.611 102.26 158.499 ;
        RECT  68.26 1.611 69.86 158.499 ;
        RECT  35.86 1.611 37.46 158.499 ;
        RECT  3.46 1.611 5.06 158.499 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 240.192 160.11 ;
    LAYER LVTP ;
     RECT  0 0 240.192 160.11 ;
    LAYER RVTN ;
     RECT  0 0 240.192 160.11 ;
    LAYER RVTP ;
     RECT  0 0 240.192 160.11 ;
    LAYER SLVTN ;
     RECT  0 0 240.192 160.11 ;
    LAYER SLVTP ;
     RECT  0 0 240.192 160.11 ;
    LAYER M1 ;
     RECT  0 0 240.192 160.11 ;
    LAYER M2 ;
     RECT  0 0 240.192 160.11 ;
    LAYER M3 ;
     RECT  0 0 240.192 160.11 ;
    LAYER M4 ;
     RECT  0 0 240.192 160.11 ;
    LAYER M5 ;
     RECT  0 0 240.192 160.11 ;
    LAYER M6 ;
     RECT  0 0 240.192 160.11 ;
    LAYER M7 ;
     RECT  0 0 240.192 160.11 ;
    LAYER M8 ;
     RECT  0 0 240.192 160.11 ;
    LAYER M9 ;
     RECT  0 0 240.192 160.11 ;
  END
END sicd
END LIBRARY
