# sac abstract, written by write_abstract_lef -bloat_occupied_layers and
# flow/views_abstract.tcl, which widens the obstructions on M1 M2 M3 M4 M5 M6 M7 to the die,
# from the final database of run route-6
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sac
  FOREIGN sac 0 0 ;
  CLASS BLOCK ;
  SIZE 265.14 BY 132.57 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.968 0 97.992 0.096 ;
    END
  END clk_core
  PIN clk_reg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.44 0 139.464 0.096 ;
    END
  END clk_reg
  PIN obj_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.24 0 24.264 0.096 ;
    END
  END obj_data[0]
  PIN obj_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.76 0 35.784 0.096 ;
    END
  END obj_data[10]
  PIN obj_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.912 0 36.936 0.096 ;
    END
  END obj_data[11]
  PIN obj_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.064 0 38.088 0.096 ;
    END
  END obj_data[12]
  PIN obj_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.216 0 39.24 0.096 ;
    END
  END obj_data[13]
  PIN obj_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.368 0 40.392 0.096 ;
    END
  END obj_data[14]
  PIN obj_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.52 0 41.544 0.096 ;
    END
  END obj_data[15]
  PIN obj_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.672 0 42.696 0.096 ;
    END
  END obj_data[16]
  PIN obj_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.824 0 43.848 0.096 ;
    END
  END obj_data[17]
  PIN obj_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.976 0 45 0.096 ;
    END
  END obj_data[18]
  PIN obj_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.128 0 46.152 0.096 ;
    END
  END obj_data[19]
  PIN obj_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.392 0 25.416 0.096 ;
    END
  END obj_data[1]
  PIN obj_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.28 0 47.304 0.096 ;
    END
  END obj_data[20]
  PIN obj_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.432 0 48.456 0.096 ;
    END
  END obj_data[21]
  PIN obj_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.584 0 49.608 0.096 ;
    END
  END obj_data[22]
  PIN obj_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.736 0 50.76 0.096 ;
    END
  END obj_data[23]
  PIN obj_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.888 0 51.912 0.096 ;
    END
  END obj_data[24]
  PIN obj_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.04 0 53.064 0.096 ;
    END
  END obj_data[25]
  PIN obj_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.192 0 54.216 0.096 ;
    END
  END obj_data[26]
  PIN obj_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.344 0 55.368 0.096 ;
    END
  END obj_data[27]
  PIN obj_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.496 0 56.52 0.096 ;
    END
  END obj_data[28]
  PIN obj_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.648 0 57.672 0.096 ;
    END
  END obj_data[29]
  PIN obj_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.544 0 26.568 0.096 ;
    END
  END obj_data[2]
  PIN obj_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.8 0 58.824 0.096 ;
    END
  END obj_data[30]
  PIN obj_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.952 0 59.976 0.096 ;
    END
  END obj_data[31]
  PIN obj_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.104 0 61.128 0.096 ;
    END
  END obj_data[32]
  PIN obj_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.256 0 62.28 0.096 ;
    END
  END obj_data[33]
  PIN obj_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.408 0 63.432 0.096 ;
    END
  END obj_data[34]
  PIN obj_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.56 0 64.584 0.096 ;
    END
  END obj_data[35]
  PIN obj_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.712 0 65.736 0.096 ;
    END
  END obj_data[36]
  PIN obj_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.864 0 66.888 0.096 ;
    END
  END obj_data[37]
  PIN obj_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.016 0 68.04 0.096 ;
    END
  END obj_data[38]
  PIN obj_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.168 0 69.192 0.096 ;
    END
  END obj_data[39]
  PIN obj_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.696 0 27.72 0.096 ;
    END
  END obj_data[3]
  PIN obj_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.32 0 70.344 0.096 ;
    END
  END obj_data[40]
  PIN obj_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.472 0 71.496 0.096 ;
    END
  END obj_data[41]
  PIN obj_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.624 0 72.648 0.096 ;
    END
  END obj_data[42]
  PIN obj_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.776 0 73.8 0.096 ;
    END
  END obj_data[43]
  PIN obj_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.928 0 74.952 0.096 ;
    END
  END obj_data[44]
  PIN obj_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.08 0 76.104 0.096 ;
    END
  END obj_data[45]
  PIN obj_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.232 0 77.256 0.096 ;
    END
  END obj_data[46]
  PIN obj_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.384 0 78.408 0.096 ;
    END
  END obj_data[47]
  PIN obj_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.536 0 79.56 0.096 ;
    END
  END obj_data[48]
  PIN obj_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.688 0 80.712 0.096 ;
    END
  END obj_data[49]
  PIN obj_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.848 0 28.872 0.096 ;
    END
  END obj_data[4]
  PIN obj_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.84 0 81.864 0.096 ;
    END
  END obj_data[50]
  PIN obj_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.992 0 83.016 0.096 ;
    END
  END obj_data[51]
  PIN obj_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.144 0 84.168 0.096 ;
    END
  END obj_data[52]
  PIN obj_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.296 0 85.32 0.096 ;
    END
  END obj_data[53]
  PIN obj_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.448 0 86.472 0.096 ;
    END
  END obj_data[54]
  PIN obj_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.6 0 87.624 0.096 ;
    END
  END obj_data[55]
  PIN obj_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.752 0 88.776 0.096 ;
    END
  END obj_data[56]
  PIN obj_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.904 0 89.928 0.096 ;
    END
  END obj_data[57]
  PIN obj_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.056 0 91.08 0.096 ;
    END
  END obj_data[58]
  PIN obj_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.208 0 92.232 0.096 ;
    END
  END obj_data[59]
  PIN obj_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30 0 30.024 0.096 ;
    END
  END obj_data[5]
  PIN obj_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.36 0 93.384 0.096 ;
    END
  END obj_data[60]
  PIN obj_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.512 0 94.536 0.096 ;
    END
  END obj_data[61]
  PIN obj_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.664 0 95.688 0.096 ;
    END
  END obj_data[62]
  PIN obj_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.816 0 96.84 0.096 ;
    END
  END obj_data[63]
  PIN obj_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.152 0 31.176 0.096 ;
    END
  END obj_data[6]
  PIN obj_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.304 0 32.328 0.096 ;
    END
  END obj_data[7]
  PIN obj_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.456 0 33.48 0.096 ;
    END
  END obj_data[8]
  PIN obj_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.608 0 34.632 0.096 ;
    END
  END obj_data[9]
  PIN obj_end
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.264 0 9.288 0.096 ;
    END
  END obj_end
  PIN obj_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.112 0 8.136 0.096 ;
    END
  END obj_start
  PIN obj_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.416 0 10.44 0.096 ;
    END
  END obj_tag[0]
  PIN obj_tag[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.936 0 21.96 0.096 ;
    END
  END obj_tag[10]
  PIN obj_tag[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.088 0 23.112 0.096 ;
    END
  END obj_tag[11]
  PIN obj_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.568 0 11.592 0.096 ;
    END
  END obj_tag[1]
  PIN obj_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.72 0 12.744 0.096 ;
    END
  END obj_tag[2]
  PIN obj_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.872 0 13.896 0.096 ;
    END
  END obj_tag[3]
  PIN obj_tag[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.024 0 15.048 0.096 ;
    END
  END obj_tag[4]
  PIN obj_tag[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.176 0 16.2 0.096 ;
    END
  END obj_tag[5]
  PIN obj_tag[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.328 0 17.352 0.096 ;
    END
  END obj_tag[6]
  PIN obj_tag[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.48 0 18.504 0.096 ;
    END
  END obj_tag[7]
  PIN obj_tag[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.632 0 19.656 0.096 ;
    END
  END obj_tag[8]
  PIN obj_tag[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.784 0 20.808 0.096 ;
    END
  END obj_tag[9]
  PIN obj_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.96 0 6.984 0.096 ;
    END
  END obj_valid
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.344 0 199.368 0.096 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.048 0 144.072 0.096 ;
    END
  END reg_addr[0]
  PIN reg_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.568 0 155.592 0.096 ;
    END
  END reg_addr[10]
  PIN reg_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.72 0 156.744 0.096 ;
    END
  END reg_addr[11]
  PIN reg_addr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.872 0 157.896 0.096 ;
    END
  END reg_addr[12]
  PIN reg_addr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.024 0 159.048 0.096 ;
    END
  END reg_addr[13]
  PIN reg_addr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.176 0 160.2 0.096 ;
    END
  END reg_addr[14]
  PIN reg_addr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.328 0 161.352 0.096 ;
    END
  END reg_addr[15]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.2 0 145.224 0.096 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.352 0 146.376 0.096 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.504 0 147.528 0.096 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.656 0 148.68 0.096 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.808 0 149.832 0.096 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.96 0 150.984 0.096 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.112 0 152.136 0.096 ;
    END
  END reg_addr[7]
  PIN reg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.264 0 153.288 0.096 ;
    END
  END reg_addr[8]
  PIN reg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.416 0 154.44 0.096 ;
    END
  END reg_addr[9]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.496 0 200.52 0.096 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.016 0 212.04 0.096 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.168 0 213.192 0.096 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.32 0 214.344 0.096 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.472 0 215.496 0.096 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.624 0 216.648 0.096 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  217.776 0 217.8 0.096 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.928 0 218.952 0.096 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.08 0 220.104 0.096 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.232 0 221.256 0.096 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.384 0 222.408 0.096 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.648 0 201.672 0.096 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  223.536 0 223.56 0.096 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  224.688 0 224.712 0.096 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  225.84 0 225.864 0.096 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.992 0 227.016 0.096 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.144 0 228.168 0.096 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  229.296 0 229.32 0.096 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  230.448 0 230.472 0.096 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  231.6 0 231.624 0.096 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.752 0 232.776 0.096 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  233.904 0 233.928 0.096 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.8 0 202.824 0.096 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.056 0 235.08 0.096 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.208 0 236.232 0.096 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.952 0 203.976 0.096 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.104 0 205.128 0.096 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.256 0 206.28 0.096 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.408 0 207.432 0.096 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.56 0 208.584 0.096 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.712 0 209.736 0.096 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.864 0 210.888 0.096 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.744 0 141.768 0.096 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.48 0 162.504 0.096 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174 0 174.024 0.096 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.152 0 175.176 0.096 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.304 0 176.328 0.096 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.456 0 177.48 0.096 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.608 0 178.632 0.096 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.76 0 179.784 0.096 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.912 0 180.936 0.096 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.064 0 182.088 0.096 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.216 0 183.24 0.096 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.368 0 184.392 0.096 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.632 0 163.656 0.096 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.52 0 185.544 0.096 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.672 0 186.696 0.096 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.824 0 187.848 0.096 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.976 0 189 0.096 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.128 0 190.152 0.096 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.28 0 191.304 0.096 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.432 0 192.456 0.096 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.584 0 193.608 0.096 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.736 0 194.76 0.096 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.888 0 195.912 0.096 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.784 0 164.808 0.096 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.04 0 197.064 0.096 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.192 0 198.216 0.096 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.936 0 165.96 0.096 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.088 0 167.112 0.096 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.24 0 168.264 0.096 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.392 0 169.416 0.096 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.544 0 170.568 0.096 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.696 0 171.72 0.096 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.848 0 172.872 0.096 ;
    END
  END reg_wdata[9]
  PIN reg_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.896 0 142.92 0.096 ;
    END
  END reg_we
  PIN res_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.424 0 101.448 0.096 ;
    END
  END res_error
  PIN res_score[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.4 0 116.424 0.096 ;
    END
  END res_score[0]
  PIN res_score[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.92 0 127.944 0.096 ;
    END
  END res_score[10]
  PIN res_score[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.072 0 129.096 0.096 ;
    END
  END res_score[11]
  PIN res_score[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.224 0 130.248 0.096 ;
    END
  END res_score[12]
  PIN res_score[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.376 0 131.4 0.096 ;
    END
  END res_score[13]
  PIN res_score[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.528 0 132.552 0.096 ;
    END
  END res_score[14]
  PIN res_score[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.68 0 133.704 0.096 ;
    END
  END res_score[15]
  PIN res_score[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.552 0 117.576 0.096 ;
    END
  END res_score[1]
  PIN res_score[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.704 0 118.728 0.096 ;
    END
  END res_score[2]
  PIN res_score[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.856 0 119.88 0.096 ;
    END
  END res_score[3]
  PIN res_score[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.008 0 121.032 0.096 ;
    END
  END res_score[4]
  PIN res_score[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.16 0 122.184 0.096 ;
    END
  END res_score[5]
  PIN res_score[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.312 0 123.336 0.096 ;
    END
  END res_score[6]
  PIN res_score[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.464 0 124.488 0.096 ;
    END
  END res_score[7]
  PIN res_score[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.616 0 125.64 0.096 ;
    END
  END res_score[8]
  PIN res_score[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.768 0 126.792 0.096 ;
    END
  END res_score[9]
  PIN res_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.576 0 102.6 0.096 ;
    END
  END res_tag[0]
  PIN res_tag[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.096 0 114.12 0.096 ;
    END
  END res_tag[10]
  PIN res_tag[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.248 0 115.272 0.096 ;
    END
  END res_tag[11]
  PIN res_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.728 0 103.752 0.096 ;
    END
  END res_tag[1]
  PIN res_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.88 0 104.904 0.096 ;
    END
  END res_tag[2]
  PIN res_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.032 0 106.056 0.096 ;
    END
  END res_tag[3]
  PIN res_tag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.184 0 107.208 0.096 ;
    END
  END res_tag[4]
  PIN res_tag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.336 0 108.36 0.096 ;
    END
  END res_tag[5]
  PIN res_tag[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.488 0 109.512 0.096 ;
    END
  END res_tag[6]
  PIN res_tag[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.64 0 110.664 0.096 ;
    END
  END res_tag[7]
  PIN res_tag[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.792 0 111.816 0.096 ;
    END
  END res_tag[8]
  PIN res_tag[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.944 0 112.968 0.096 ;
    END
  END res_tag[9]
  PIN res_trig[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.832 0 134.856 0.096 ;
    END
  END res_trig[0]
  PIN res_trig[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.984 0 136.008 0.096 ;
    END
  END res_trig[1]
  PIN res_trig[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.136 0 137.16 0.096 ;
    END
  END res_trig[2]
  PIN res_trig[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.288 0 138.312 0.096 ;
    END
  END res_trig[3]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.272 0 100.296 0.096 ;
    END
  END res_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.12 0 99.144 0.096 ;
    END
  END rst_core_n
  PIN rst_reg_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.592 0 140.616 0.096 ;
    END
  END rst_reg_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  237.36 0 237.384 0.096 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.512 0 238.536 0.096 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.664 0 239.688 0.096 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.816 0 240.84 0.096 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.968 0 241.992 0.096 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.12 0 243.144 0.096 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  244.272 0 244.296 0.096 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  245.424 0 245.448 0.096 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.576 0 246.6 0.096 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.728 0 247.752 0.096 ;
    END
  END scan_in[8]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  248.88 0 248.904 0.096 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250.032 0 250.056 0.096 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  251.184 0 251.208 0.096 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  252.336 0 252.36 0.096 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  253.488 0 253.512 0.096 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  254.64 0 254.664 0.096 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  255.792 0 255.816 0.096 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  256.944 0 256.968 0.096 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  258.096 0 258.12 0.096 ;
    END
  END scan_out[8]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  261.76 2.12 262.96 130.419 ;
        RECT  256.36 2.12 257.56 130.419 ;
        RECT  250.96 2.12 252.16 130.419 ;
        RECT  245.56 2.12 246.76 130.419 ;
        RECT  240.16 2.12 241.36 130.419 ;
        RECT  234.76 2.12 235.96 130.419 ;
        RECT  229.36 2.12 230.56 130.419 ;
        RECT  223.96 2.12 225.16 130.419 ;
        RECT  218.56 2.12 219.76 130.419 ;
        RECT  213.16 2.12 214.36 130.419 ;
        RECT  207.76 2.12 208.96 130.419 ;
        RECT  202.36 2.12 203.56 130.419 ;
        RECT  196.96 2.12 198.16 130.419 ;
        RECT  191.56 2.12 192.76 130.419 ;
        RECT  186.16 2.12 187.36 130.419 ;
        RECT  180.76 2.12 181.96 130.419 ;
        RECT  175.36 2.12 176.56 130.419 ;
        RECT  169.96 2.12 171.16 130.419 ;
        RECT  164.56 2.12 165.76 130.419 ;
        RECT  159.16 2.12 160.36 130.419 ;
        RECT  153.76 2.12 154.96 130.419 ;
        RECT  148.36 2.12 149.56 130.419 ;
        RECT  142.96 2.12 144.16 130.419 ;
        RECT  137.56 2.12 138.76 130.419 ;
        RECT  132.16 2.12 133.36 130.419 ;
        RECT  126.76 2.12 127.96 130.419 ;
        RECT  121.36 2.12 122.56 130.419 ;
        RECT  115.96 2.12 117.16 130.419 ;
        RECT  110.56 2.12 111.76 130.419 ;
        RECT  105.16 2.12 106.36 130.419 ;
        RECT  99.76 2.12 100.96 130.419 ;
        RECT  94.36 2.12 95.56 130.419 ;
        RECT  88.96 2.12 90.16 130.419 ;
        RECT  83.56 2.12 84.76 130.419 ;
        RECT  78.16 2.12 79.36 130.419 ;
        RECT  72.76 2.12 73.96 130.419 ;
        RECT  67.36 2.12 68.56 130.419 ;
        RECT  61.96 2.12 63.16 130.419 ;
        RECT  56.56 2.12 57.76 130.419 ;
        RECT  51.16 2.12 52.36 130.419 ;
        RECT  45.76 2.12 46.96 130.419 ;
        RECT  40.36 2.12 41.56 130.419 ;
        RECT  34.96 2.12 36.16 130.419 ;
        RECT  29.56 2.12 30.76 130.419 ;
        RECT  24.16 2.12 25.36 130.419 ;
        RECT  18.76 2.12 19.96 130.419 ;
        RECT  13.36 2.12 14.56 130.419 ;
        RECT  7.96 2.12 9.16 130.419 ;
        RECT  2.56 2.12 3.76 130.419 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  259.06 2.151 260.26 130.419 ;
        RECT  253.66 2.151 254.86 130.419 ;
        RECT  248.26 2.151 249.46 130.419 ;
        RECT  242.86 2.151 244.06 130.419 ;
        RECT  237.46 2.151 238.66 130.419 ;
        RECT  232.06 2.151 233.26 130.419 ;
        RECT  226.66 2.151 227.86 130.45 ;
        RECT  221.26 2.151 222.46 130.45 ;
        RECT  215.86 2.151 217.06 130.45 ;
        RECT  210.46 2.151 211.66 130.45 ;
        RECT  205.06 2.151 206.26 130.45 ;
        RECT  199.66 2.151 200.86 130.45 ;
        RECT  194.26 2.151 195.46 130.45 ;
        RECT  188.86 2.151 190.06 130.45 ;
        RECT  183.46 2.151 184.66 130.45 ;
        RECT  178.06 2.151 179.26 130.45 ;
        RECT  172.66 2.151 173.86 130.45 ;
        RECT  167.26 2.151 168.46 130.45 ;
        RECT  161.86 2.151 163.06 130.45 ;
        RECT  156.46 2.151 157.66 130.45 ;
        RECT  151.06 2.151 152.26 130.45 ;
        RECT  145.66 2.151 146.86 130.45 ;
        RECT  140.26 2.151 141.46 130.45 ;
        RECT  134.86 2.151 136.06 130.45 ;
        RECT  129.46 2.151 130.66 130.45 ;
        RECT  124.06 2.151 125.26 130.45 ;
        RECT  118.66 2.151 119.86 130.45 ;
        RECT  113.26 2.151 114.46 130.45 ;
        RECT  107.86 2.151 109.06 130.45 ;
        RECT  102.46 2.151 103.66 130.45 ;
        RECT  97.06 2.151 98.26 130.45 ;
        RECT  91.66 2.151 92.86 130.45 ;
        RECT  86.26 2.151 87.46 130.45 ;
        RECT  80.86 2.151 82.06 130.45 ;
        RECT  75.46 2.151 76.66 130.45 ;
        RECT  70.06 2.151 71.26 130.45 ;
        RECT  64.66 2.151 65.86 130.45 ;
        RECT  59.26 2.151 60.46 130.45 ;
        RECT  53.86 2.151 55.06 130.45 ;
        RECT  48.46 2.151 49.66 130.45 ;
        RECT  43.06 2.151 44.26 130.45 ;
        RECT  37.66 2.151 38.86 130.45 ;
        RECT  32.26 2.151 33.46 130.419 ;
        RECT  26.86 2.151 28.06 130.419 ;
        RECT  21.46 2.151 22.66 130.419 ;
        RECT  16.06 2.151 17.26 130.419 ;
        RECT  10.66 2.151 11.86 130.419 ;
        RECT  5.26 2.151 6.46 130.419 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  1.18 0 263.96 130.45 ;
    LAYER LVTP ;
     RECT  1.18 0 263.96 130.45 ;
    LAYER RVTN ;
     RECT  1.18 0 263.96 130.45 ;
    LAYER RVTP ;
     RECT  1.18 0 263.96 130.45 ;
    LAYER SLVTN ;
     RECT  1.18 0 263.96 130.45 ;
    LAYER SLVTP ;
     RECT  1.18 0 263.96 130.45 ;
    LAYER M1 ;
     RECT  0 0 265.14 132.57 ;
    LAYER M2 ;
     RECT  0 0 265.14 132.57 ;
    LAYER M3 ;
     RECT  0 0 265.14 132.57 ;
    LAYER M4 ;
     RECT  0 0 265.14 132.57 ;
    LAYER M5 ;
     RECT  0 0 265.14 132.57 ;
    LAYER M6 ;
     RECT  0 0 265.14 132.57 ;
    LAYER M7 ;
     RECT  0 0 265.14 132.57 ;
    LAYER M8 ;
     RECT  1.18 0 263.96 130.45 ;
    LAYER M9 ;
     RECT  1.18 0 263.96 130.45 ;
  END
END sac
END LIBRARY
