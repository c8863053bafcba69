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
  SIZE 244.242 BY 162.81 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.032 0 124.056 0.084 ;
    END
  END clk
  PIN renc_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 64.224 244.242 64.248 ;
    END
  END renc_tdata[0]
  PIN renc_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 59.904 244.242 59.928 ;
    END
  END renc_tdata[10]
  PIN renc_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 62.016 244.242 62.04 ;
    END
  END renc_tdata[11]
  PIN renc_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 64.128 244.242 64.152 ;
    END
  END renc_tdata[12]
  PIN renc_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 64.032 244.242 64.056 ;
    END
  END renc_tdata[13]
  PIN renc_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 63.936 244.242 63.96 ;
    END
  END renc_tdata[14]
  PIN renc_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 63.84 244.242 63.864 ;
    END
  END renc_tdata[15]
  PIN renc_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 63.744 244.242 63.768 ;
    END
  END renc_tdata[16]
  PIN renc_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 63.648 244.242 63.672 ;
    END
  END renc_tdata[17]
  PIN renc_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 63.552 244.242 63.576 ;
    END
  END renc_tdata[18]
  PIN renc_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 63.456 244.242 63.48 ;
    END
  END renc_tdata[19]
  PIN renc_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 63.36 244.242 63.384 ;
    END
  END renc_tdata[1]
  PIN renc_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 63.264 244.242 63.288 ;
    END
  END renc_tdata[20]
  PIN renc_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 63.168 244.242 63.192 ;
    END
  END renc_tdata[21]
  PIN renc_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 63.072 244.242 63.096 ;
    END
  END renc_tdata[22]
  PIN renc_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 62.976 244.242 63 ;
    END
  END renc_tdata[23]
  PIN renc_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 62.88 244.242 62.904 ;
    END
  END renc_tdata[24]
  PIN renc_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 62.784 244.242 62.808 ;
    END
  END renc_tdata[25]
  PIN renc_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 62.688 244.242 62.712 ;
    END
  END renc_tdata[26]
  PIN renc_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 62.592 244.242 62.616 ;
    END
  END renc_tdata[27]
  PIN renc_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 62.496 244.242 62.52 ;
    END
  END renc_tdata[28]
  PIN renc_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 62.4 244.242 62.424 ;
    END
  END renc_tdata[29]
  PIN renc_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 62.304 244.242 62.328 ;
    END
  END renc_tdata[2]
  PIN renc_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 62.208 244.242 62.232 ;
    END
  END renc_tdata[30]
  PIN renc_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 62.112 244.242 62.136 ;
    END
  END renc_tdata[31]
  PIN renc_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 61.92 244.242 61.944 ;
    END
  END renc_tdata[3]
  PIN renc_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 61.824 244.242 61.848 ;
    END
  END renc_tdata[4]
  PIN renc_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 61.728 244.242 61.752 ;
    END
  END renc_tdata[5]
  PIN renc_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 61.632 244.242 61.656 ;
    END
  END renc_tdata[6]
  PIN renc_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 61.536 244.242 61.56 ;
    END
  END renc_tdata[7]
  PIN renc_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 61.248 244.242 61.272 ;
    END
  END renc_tdata[8]
  PIN renc_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 59.52 244.242 59.544 ;
    END
  END renc_tdata[9]
  PIN renc_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 61.44 244.242 61.464 ;
    END
  END renc_tlast
  PIN renc_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 59.712 244.242 59.736 ;
    END
  END renc_tready
  PIN renc_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 59.616 244.242 59.64 ;
    END
  END renc_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.008 0 187.032 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.264 0 39.288 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.144 0 6.168 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.768 0 156.792 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.84 0 171.864 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.912 0 186.936 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.984 0 202.008 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.912 0 222.936 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.224 0 232.248 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.216 0 21.24 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.144 0 42.168 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.36 0 51.384 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.432 0 66.456 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.504 0 81.528 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.576 0 96.6 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.648 0 111.672 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.72 0 126.744 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.792 0 141.816 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.096 0 12.12 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.824 0 157.848 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.416 0 172.44 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.392 0 187.416 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.04 0 203.064 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  217.056 0 217.08 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.128 0 232.152 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.072 0 27.096 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.288 0 36.312 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.216 0 57.24 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.384 0 72.408 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.36 0 87.384 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.432 0 102.456 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.928 0 116.952 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.232 0 131.256 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.648 0 147.672 0.084 ;
    END
  END scan_out[9]
  PIN smp_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.64 0.084 68.664 ;
    END
  END smp_tdata[0]
  PIN smp_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.392 0.084 67.416 ;
    END
  END smp_tdata[10]
  PIN smp_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.488 0.084 67.512 ;
    END
  END smp_tdata[11]
  PIN smp_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.296 0.084 67.32 ;
    END
  END smp_tdata[12]
  PIN smp_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.776 0.084 67.8 ;
    END
  END smp_tdata[13]
  PIN smp_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.152 0.084 73.176 ;
    END
  END smp_tdata[14]
  PIN smp_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.272 0.084 70.296 ;
    END
  END smp_tdata[15]
  PIN smp_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.368 0.084 70.392 ;
    END
  END smp_tdata[16]
  PIN smp_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.576 0.084 72.6 ;
    END
  END smp_tdata[17]
  PIN smp_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.056 0.084 73.08 ;
    END
  END smp_tdata[18]
  PIN smp_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.584 0.084 67.608 ;
    END
  END smp_tdata[19]
  PIN smp_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.16 0.084 68.184 ;
    END
  END smp_tdata[1]
  PIN smp_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.96 0.084 72.984 ;
    END
  END smp_tdata[20]
  PIN smp_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.2 0.084 67.224 ;
    END
  END smp_tdata[21]
  PIN smp_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.864 0.084 72.888 ;
    END
  END smp_tdata[22]
  PIN smp_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.712 0.084 71.736 ;
    END
  END smp_tdata[23]
  PIN smp_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.792 0.084 69.816 ;
    END
  END smp_tdata[24]
  PIN smp_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.768 0.084 72.792 ;
    END
  END smp_tdata[25]
  PIN smp_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.672 0.084 72.696 ;
    END
  END smp_tdata[26]
  PIN smp_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.48 0.084 72.504 ;
    END
  END smp_tdata[27]
  PIN smp_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.384 0.084 72.408 ;
    END
  END smp_tdata[28]
  PIN smp_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.288 0.084 72.312 ;
    END
  END smp_tdata[29]
  PIN smp_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.104 0.084 67.128 ;
    END
  END smp_tdata[2]
  PIN smp_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.192 0.084 72.216 ;
    END
  END smp_tdata[30]
  PIN smp_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.064 0.084 68.088 ;
    END
  END smp_tdata[31]
  PIN smp_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.096 0.084 72.12 ;
    END
  END smp_tdata[32]
  PIN smp_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72 0.084 72.024 ;
    END
  END smp_tdata[33]
  PIN smp_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.904 0.084 71.928 ;
    END
  END smp_tdata[34]
  PIN smp_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.808 0.084 71.832 ;
    END
  END smp_tdata[35]
  PIN smp_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.656 0.084 70.68 ;
    END
  END smp_tdata[36]
  PIN smp_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.848 0.084 70.872 ;
    END
  END smp_tdata[37]
  PIN smp_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.888 0.084 69.912 ;
    END
  END smp_tdata[38]
  PIN smp_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.136 0.084 71.16 ;
    END
  END smp_tdata[39]
  PIN smp_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.352 0.084 68.376 ;
    END
  END smp_tdata[3]
  PIN smp_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.752 0.084 70.776 ;
    END
  END smp_tdata[40]
  PIN smp_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.176 0.084 70.2 ;
    END
  END smp_tdata[41]
  PIN smp_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.04 0.084 71.064 ;
    END
  END smp_tdata[42]
  PIN smp_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.616 0.084 71.64 ;
    END
  END smp_tdata[43]
  PIN smp_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.944 0.084 70.968 ;
    END
  END smp_tdata[44]
  PIN smp_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.696 0.084 69.72 ;
    END
  END smp_tdata[45]
  PIN smp_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.52 0.084 71.544 ;
    END
  END smp_tdata[46]
  PIN smp_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.424 0.084 71.448 ;
    END
  END smp_tdata[47]
  PIN smp_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.328 0.084 71.352 ;
    END
  END smp_tdata[48]
  PIN smp_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.232 0.084 71.256 ;
    END
  END smp_tdata[49]
  PIN smp_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.008 0.084 67.032 ;
    END
  END smp_tdata[4]
  PIN smp_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.56 0.084 70.584 ;
    END
  END smp_tdata[50]
  PIN smp_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.464 0.084 70.488 ;
    END
  END smp_tdata[51]
  PIN smp_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.08 0.084 70.104 ;
    END
  END smp_tdata[52]
  PIN smp_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.984 0.084 70.008 ;
    END
  END smp_tdata[53]
  PIN smp_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.6 0.084 69.624 ;
    END
  END smp_tdata[54]
  PIN smp_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.504 0.084 69.528 ;
    END
  END smp_tdata[55]
  PIN smp_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.408 0.084 69.432 ;
    END
  END smp_tdata[56]
  PIN smp_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.312 0.084 69.336 ;
    END
  END smp_tdata[57]
  PIN smp_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.216 0.084 69.24 ;
    END
  END smp_tdata[58]
  PIN smp_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.12 0.084 69.144 ;
    END
  END smp_tdata[59]
  PIN smp_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.024 0.084 69.048 ;
    END
  END smp_tdata[5]
  PIN smp_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.928 0.084 68.952 ;
    END
  END smp_tdata[60]
  PIN smp_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.832 0.084 68.856 ;
    END
  END smp_tdata[61]
  PIN smp_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.736 0.084 68.76 ;
    END
  END smp_tdata[62]
  PIN smp_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.544 0.084 68.568 ;
    END
  END smp_tdata[63]
  PIN smp_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.448 0.084 68.472 ;
    END
  END smp_tdata[6]
  PIN smp_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.256 0.084 68.28 ;
    END
  END smp_tdata[7]
  PIN smp_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.968 0.084 67.992 ;
    END
  END smp_tdata[8]
  PIN smp_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.872 0.084 67.896 ;
    END
  END smp_tdata[9]
  PIN smp_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.68 0.084 67.704 ;
    END
  END smp_tlast
  PIN smp_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.912 0.084 66.936 ;
    END
  END smp_tready
  PIN smp_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.816 0.084 66.84 ;
    END
  END smp_tuser
  PIN smp_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.72 0.084 66.744 ;
    END
  END smp_tvalid
  PIN soft_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 58.56 244.242 58.584 ;
    END
  END soft_tdata[0]
  PIN soft_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 59.424 244.242 59.448 ;
    END
  END soft_tdata[10]
  PIN soft_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 59.328 244.242 59.352 ;
    END
  END soft_tdata[11]
  PIN soft_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 59.232 244.242 59.256 ;
    END
  END soft_tdata[12]
  PIN soft_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 61.344 244.242 61.368 ;
    END
  END soft_tdata[13]
  PIN soft_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 59.136 244.242 59.16 ;
    END
  END soft_tdata[14]
  PIN soft_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 58.848 244.242 58.872 ;
    END
  END soft_tdata[15]
  PIN soft_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 58.752 244.242 58.776 ;
    END
  END soft_tdata[16]
  PIN soft_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 59.04 244.242 59.064 ;
    END
  END soft_tdata[17]
  PIN soft_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 58.464 244.242 58.488 ;
    END
  END soft_tdata[18]
  PIN soft_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 58.368 244.242 58.392 ;
    END
  END soft_tdata[19]
  PIN soft_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 58.272 244.242 58.296 ;
    END
  END soft_tdata[1]
  PIN soft_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 61.152 244.242 61.176 ;
    END
  END soft_tdata[20]
  PIN soft_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 61.056 244.242 61.08 ;
    END
  END soft_tdata[21]
  PIN soft_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 58.944 244.242 58.968 ;
    END
  END soft_tdata[22]
  PIN soft_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 58.656 244.242 58.68 ;
    END
  END soft_tdata[23]
  PIN soft_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 58.176 244.242 58.2 ;
    END
  END soft_tdata[24]
  PIN soft_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 58.08 244.242 58.104 ;
    END
  END soft_tdata[25]
  PIN soft_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 60.768 244.242 60.792 ;
    END
  END soft_tdata[26]
  PIN soft_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 60.672 244.242 60.696 ;
    END
  END soft_tdata[27]
  PIN soft_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 57.984 244.242 58.008 ;
    END
  END soft_tdata[28]
  PIN soft_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 57.888 244.242 57.912 ;
    END
  END soft_tdata[29]
  PIN soft_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 57.792 244.242 57.816 ;
    END
  END soft_tdata[2]
  PIN soft_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 57.696 244.242 57.72 ;
    END
  END soft_tdata[30]
  PIN soft_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 60.96 244.242 60.984 ;
    END
  END soft_tdata[31]
  PIN soft_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 60.864 244.242 60.888 ;
    END
  END soft_tdata[32]
  PIN soft_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 60.576 244.242 60.6 ;
    END
  END soft_tdata[33]
  PIN soft_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 60.48 244.242 60.504 ;
    END
  END soft_tdata[34]
  PIN soft_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 60.384 244.242 60.408 ;
    END
  END soft_tdata[35]
  PIN soft_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 60.288 244.242 60.312 ;
    END
  END soft_tdata[36]
  PIN soft_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 60.192 244.242 60.216 ;
    END
  END soft_tdata[37]
  PIN soft_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 60.096 244.242 60.12 ;
    END
  END soft_tdata[38]
  PIN soft_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 60 244.242 60.024 ;
    END
  END soft_tdata[39]
  PIN soft_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 59.808 244.242 59.832 ;
    END
  END soft_tdata[3]
  PIN soft_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 57.6 244.242 57.624 ;
    END
  END soft_tdata[40]
  PIN soft_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 57.504 244.242 57.528 ;
    END
  END soft_tdata[41]
  PIN soft_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 57.408 244.242 57.432 ;
    END
  END soft_tdata[42]
  PIN soft_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 57.312 244.242 57.336 ;
    END
  END soft_tdata[43]
  PIN soft_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 57.216 244.242 57.24 ;
    END
  END soft_tdata[44]
  PIN soft_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 57.12 244.242 57.144 ;
    END
  END soft_tdata[45]
  PIN soft_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 57.024 244.242 57.048 ;
    END
  END soft_tdata[46]
  PIN soft_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 56.928 244.242 56.952 ;
    END
  END soft_tdata[47]
  PIN soft_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 56.832 244.242 56.856 ;
    END
  END soft_tdata[48]
  PIN soft_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 56.736 244.242 56.76 ;
    END
  END soft_tdata[49]
  PIN soft_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 56.64 244.242 56.664 ;
    END
  END soft_tdata[4]
  PIN soft_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 56.544 244.242 56.568 ;
    END
  END soft_tdata[50]
  PIN soft_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 56.448 244.242 56.472 ;
    END
  END soft_tdata[51]
  PIN soft_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 56.352 244.242 56.376 ;
    END
  END soft_tdata[52]
  PIN soft_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 56.256 244.242 56.28 ;
    END
  END soft_tdata[53]
  PIN soft_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 56.16 244.242 56.184 ;
    END
  END soft_tdata[54]
  PIN soft_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 56.064 244.242 56.088 ;
    END
  END soft_tdata[55]
  PIN soft_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 55.968 244.242 55.992 ;
    END
  END soft_tdata[56]
  PIN soft_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 55.872 244.242 55.896 ;
    END
  END soft_tdata[57]
  PIN soft_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 55.776 244.242 55.8 ;
    END
  END soft_tdata[58]
  PIN soft_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 55.68 244.242 55.704 ;
    END
  END soft_tdata[59]
  PIN soft_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 55.584 244.242 55.608 ;
    END
  END soft_tdata[5]
  PIN soft_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 55.488 244.242 55.512 ;
    END
  END soft_tdata[60]
  PIN soft_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 55.392 244.242 55.416 ;
    END
  END soft_tdata[61]
  PIN soft_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 55.296 244.242 55.32 ;
    END
  END soft_tdata[62]
  PIN soft_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 55.2 244.242 55.224 ;
    END
  END soft_tdata[63]
  PIN soft_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 55.104 244.242 55.128 ;
    END
  END soft_tdata[6]
  PIN soft_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 55.008 244.242 55.032 ;
    END
  END soft_tdata[7]
  PIN soft_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 54.912 244.242 54.936 ;
    END
  END soft_tdata[8]
  PIN soft_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 54.816 244.242 54.84 ;
    END
  END soft_tdata[9]
  PIN soft_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 54.72 244.242 54.744 ;
    END
  END soft_tlast
  PIN soft_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 54.624 244.242 54.648 ;
    END
  END soft_tready
  PIN soft_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 54.528 244.242 54.552 ;
    END
  END soft_tuser[0]
  PIN soft_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 54.432 244.242 54.456 ;
    END
  END soft_tuser[1]
  PIN soft_tuser[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 54.336 244.242 54.36 ;
    END
  END soft_tuser[2]
  PIN soft_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.158 54.24 244.242 54.264 ;
    END
  END soft_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  238.82 1.611 240.42 161.199 ;
        RECT  206.42 1.611 208.02 161.199 ;
        RECT  174.02 1.611 175.62 161.199 ;
        RECT  141.62 1.611 143.22 161.199 ;
        RECT  109.22 1.611 110.82 161.199 ;
        RECT  76.82 1.611 78.42 161.199 ;
        RECT  44.42 1.611 46.02 161.199 ;
        RECT  12.02 1.611 13.62 161.199 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  235.62 1.611 237.22 161.199 ;
        RECT  203.22 1.611 204.82 161.199 ;
        RECT  170.82 1.611 172.42 161.199 ;
        RECT  138.42 1.611 140.02 161.199 ;
        RECT  106.02 1.611 107.62 161.199 ;
        RECT  73.62 1.611 75.22 161.199 ;
        RECT  41.22 1.611 42.82 161.199 ;
        RECT  8.82 1.611 10.42 161.199 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 244.242 162.81 ;
    LAYER LVTP ;
     RECT  0 0 244.242 162.81 ;
    LAYER SLVTN ;
     RECT  0 0 244.242 162.81 ;
    LAYER SLVTP ;
     RECT  0 0 244.242 162.81 ;
    LAYER M1 ;
     RECT  0 0 244.242 162.81 ;
    LAYER M2 ;
     RECT  0 0 244.242 162.81 ;
    LAYER M3 ;
     RECT  0 0 244.242 162.81 ;
    LAYER M4 ;
     RECT  0 0 244.242 162.81 ;
    LAYER M5 ;
     RECT  0 0 244.242 162.81 ;
    LAYER M6 ;
     RECT  0 0 244.242 162.81 ;
    LAYER M7 ;
     RECT  0 0 244.242 162.81 ;
    LAYER M8 ;
     RECT  0 0 244.242 162.81 ;
    LAYER M9 ;
     RECT  0 0 244.242 162.81 ;
  END
END sicd
END LIBRARY
