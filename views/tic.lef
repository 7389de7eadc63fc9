# tic abstract, written by scripts/timing_views.tcl from 6_final.odb
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tic
  FOREIGN tic 0 0 ;
  CLASS BLOCK ;
  SIZE 111.888 BY 156.87 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.92 0 55.944 0.4 ;
    END
  END clk
  PIN dac_alarm[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.864 0 60.888 0.4 ;
    END
  END dac_alarm[0]
  PIN dac_alarm[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.552 0 63.576 0.4 ;
    END
  END dac_alarm[1]
  PIN dac_alarm[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.24 0 66.264 0.4 ;
    END
  END dac_alarm[2]
  PIN dac_alarm[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.928 0 68.952 0.4 ;
    END
  END dac_alarm[3]
  PIN dac_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.112 0 74.136 0.4 ;
    END
  END dac_data[0]
  PIN dac_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.632 0 79.656 0.4 ;
    END
  END dac_data[10]
  PIN dac_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.208 0 80.232 0.4 ;
    END
  END dac_data[11]
  PIN dac_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.736 0 80.76 0.4 ;
    END
  END dac_data[12]
  PIN dac_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.312 0 81.336 0.4 ;
    END
  END dac_data[13]
  PIN dac_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.84 0 81.864 0.4 ;
    END
  END dac_data[14]
  PIN dac_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.416 0 82.44 0.4 ;
    END
  END dac_data[15]
  PIN dac_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.944 0 82.968 0.4 ;
    END
  END dac_data[16]
  PIN dac_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.52 0 83.544 0.4 ;
    END
  END dac_data[17]
  PIN dac_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.048 0 84.072 0.4 ;
    END
  END dac_data[18]
  PIN dac_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.624 0 84.648 0.4 ;
    END
  END dac_data[19]
  PIN dac_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.688 0 74.712 0.4 ;
    END
  END dac_data[1]
  PIN dac_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.152 0 85.176 0.4 ;
    END
  END dac_data[20]
  PIN dac_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.728 0 85.752 0.4 ;
    END
  END dac_data[21]
  PIN dac_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.256 0 86.28 0.4 ;
    END
  END dac_data[22]
  PIN dac_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.832 0 86.856 0.4 ;
    END
  END dac_data[23]
  PIN dac_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.36 0 87.384 0.4 ;
    END
  END dac_data[24]
  PIN dac_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.936 0 87.96 0.4 ;
    END
  END dac_data[25]
  PIN dac_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.464 0 88.488 0.4 ;
    END
  END dac_data[26]
  PIN dac_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.04 0 89.064 0.4 ;
    END
  END dac_data[27]
  PIN dac_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.568 0 89.592 0.4 ;
    END
  END dac_data[28]
  PIN dac_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.144 0 90.168 0.4 ;
    END
  END dac_data[29]
  PIN dac_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.216 0 75.24 0.4 ;
    END
  END dac_data[2]
  PIN dac_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.672 0 90.696 0.4 ;
    END
  END dac_data[30]
  PIN dac_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.248 0 91.272 0.4 ;
    END
  END dac_data[31]
  PIN dac_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.776 0 91.8 0.4 ;
    END
  END dac_data[32]
  PIN dac_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.352 0 92.376 0.4 ;
    END
  END dac_data[33]
  PIN dac_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.88 0 92.904 0.4 ;
    END
  END dac_data[34]
  PIN dac_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.456 0 93.48 0.4 ;
    END
  END dac_data[35]
  PIN dac_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.984 0 94.008 0.4 ;
    END
  END dac_data[36]
  PIN dac_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.56 0 94.584 0.4 ;
    END
  END dac_data[37]
  PIN dac_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.088 0 95.112 0.4 ;
    END
  END dac_data[38]
  PIN dac_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.664 0 95.688 0.4 ;
    END
  END dac_data[39]
  PIN dac_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.792 0 75.816 0.4 ;
    END
  END dac_data[3]
  PIN dac_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.192 0 96.216 0.4 ;
    END
  END dac_data[40]
  PIN dac_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.768 0 96.792 0.4 ;
    END
  END dac_data[41]
  PIN dac_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.296 0 97.32 0.4 ;
    END
  END dac_data[42]
  PIN dac_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.872 0 97.896 0.4 ;
    END
  END dac_data[43]
  PIN dac_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.4 0 98.424 0.4 ;
    END
  END dac_data[44]
  PIN dac_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.976 0 99 0.4 ;
    END
  END dac_data[45]
  PIN dac_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.504 0 99.528 0.4 ;
    END
  END dac_data[46]
  PIN dac_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.08 0 100.104 0.4 ;
    END
  END dac_data[47]
  PIN dac_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.608 0 100.632 0.4 ;
    END
  END dac_data[48]
  PIN dac_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.184 0 101.208 0.4 ;
    END
  END dac_data[49]
  PIN dac_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.32 0 76.344 0.4 ;
    END
  END dac_data[4]
  PIN dac_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.712 0 101.736 0.4 ;
    END
  END dac_data[50]
  PIN dac_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.288 0 102.312 0.4 ;
    END
  END dac_data[51]
  PIN dac_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.816 0 102.84 0.4 ;
    END
  END dac_data[52]
  PIN dac_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.392 0 103.416 0.4 ;
    END
  END dac_data[53]
  PIN dac_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.92 0 103.944 0.4 ;
    END
  END dac_data[54]
  PIN dac_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.496 0 104.52 0.4 ;
    END
  END dac_data[55]
  PIN dac_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.024 0 105.048 0.4 ;
    END
  END dac_data[56]
  PIN dac_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.6 0 105.624 0.4 ;
    END
  END dac_data[57]
  PIN dac_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.128 0 106.152 0.4 ;
    END
  END dac_data[58]
  PIN dac_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.704 0 106.728 0.4 ;
    END
  END dac_data[59]
  PIN dac_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.896 0 76.92 0.4 ;
    END
  END dac_data[5]
  PIN dac_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.232 0 107.256 0.4 ;
    END
  END dac_data[60]
  PIN dac_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.808 0 107.832 0.4 ;
    END
  END dac_data[61]
  PIN dac_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.336 0 108.36 0.4 ;
    END
  END dac_data[62]
  PIN dac_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.912 0 108.936 0.4 ;
    END
  END dac_data[63]
  PIN dac_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.424 0 77.448 0.4 ;
    END
  END dac_data[6]
  PIN dac_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78 0 78.024 0.4 ;
    END
  END dac_data[7]
  PIN dac_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.528 0 78.552 0.4 ;
    END
  END dac_data[8]
  PIN dac_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.104 0 79.128 0.4 ;
    END
  END dac_data[9]
  PIN dac_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.44 0 109.464 0.4 ;
    END
  END dac_valid
  PIN east_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 135.648 111.888 135.672 ;
    END
  END east_frame
  PIN east_obs_chain[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 137.376 111.888 137.4 ;
    END
  END east_obs_chain[0]
  PIN east_obs_chain[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 136.8 111.888 136.824 ;
    END
  END east_obs_chain[1]
  PIN east_obs_chain[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 136.224 111.888 136.248 ;
    END
  END east_obs_chain[2]
  PIN east_obs_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 154.416 111.888 154.44 ;
    END
  END east_obs_data[0]
  PIN east_obs_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 148.56 111.888 148.584 ;
    END
  END east_obs_data[10]
  PIN east_obs_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 147.936 111.888 147.96 ;
    END
  END east_obs_data[11]
  PIN east_obs_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 147.36 111.888 147.384 ;
    END
  END east_obs_data[12]
  PIN east_obs_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 146.784 111.888 146.808 ;
    END
  END east_obs_data[13]
  PIN east_obs_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 146.208 111.888 146.232 ;
    END
  END east_obs_data[14]
  PIN east_obs_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 145.584 111.888 145.608 ;
    END
  END east_obs_data[15]
  PIN east_obs_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 145.008 111.888 145.032 ;
    END
  END east_obs_data[16]
  PIN east_obs_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 144.432 111.888 144.456 ;
    END
  END east_obs_data[17]
  PIN east_obs_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 143.856 111.888 143.88 ;
    END
  END east_obs_data[18]
  PIN east_obs_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 143.28 111.888 143.304 ;
    END
  END east_obs_data[19]
  PIN east_obs_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 153.84 111.888 153.864 ;
    END
  END east_obs_data[1]
  PIN east_obs_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 142.656 111.888 142.68 ;
    END
  END east_obs_data[20]
  PIN east_obs_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 142.08 111.888 142.104 ;
    END
  END east_obs_data[21]
  PIN east_obs_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 141.504 111.888 141.528 ;
    END
  END east_obs_data[22]
  PIN east_obs_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 140.928 111.888 140.952 ;
    END
  END east_obs_data[23]
  PIN east_obs_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 140.304 111.888 140.328 ;
    END
  END east_obs_data[24]
  PIN east_obs_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 139.728 111.888 139.752 ;
    END
  END east_obs_data[25]
  PIN east_obs_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 139.152 111.888 139.176 ;
    END
  END east_obs_data[26]
  PIN east_obs_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 138.576 111.888 138.6 ;
    END
  END east_obs_data[27]
  PIN east_obs_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 153.216 111.888 153.24 ;
    END
  END east_obs_data[2]
  PIN east_obs_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 152.64 111.888 152.664 ;
    END
  END east_obs_data[3]
  PIN east_obs_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 152.064 111.888 152.088 ;
    END
  END east_obs_data[4]
  PIN east_obs_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 151.488 111.888 151.512 ;
    END
  END east_obs_data[5]
  PIN east_obs_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 150.864 111.888 150.888 ;
    END
  END east_obs_data[6]
  PIN east_obs_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 150.288 111.888 150.312 ;
    END
  END east_obs_data[7]
  PIN east_obs_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 149.712 111.888 149.736 ;
    END
  END east_obs_data[8]
  PIN east_obs_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 149.136 111.888 149.16 ;
    END
  END east_obs_data[9]
  PIN east_obs_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 138 111.888 138.024 ;
    END
  END east_obs_valid
  PIN east_pkt_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 135.024 111.888 135.048 ;
    END
  END east_pkt_data[0]
  PIN east_pkt_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 129.168 111.888 129.192 ;
    END
  END east_pkt_data[10]
  PIN east_pkt_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 128.592 111.888 128.616 ;
    END
  END east_pkt_data[11]
  PIN east_pkt_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 128.016 111.888 128.04 ;
    END
  END east_pkt_data[12]
  PIN east_pkt_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 127.392 111.888 127.416 ;
    END
  END east_pkt_data[13]
  PIN east_pkt_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 126.816 111.888 126.84 ;
    END
  END east_pkt_data[14]
  PIN east_pkt_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 126.24 111.888 126.264 ;
    END
  END east_pkt_data[15]
  PIN east_pkt_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 134.448 111.888 134.472 ;
    END
  END east_pkt_data[1]
  PIN east_pkt_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 133.872 111.888 133.896 ;
    END
  END east_pkt_data[2]
  PIN east_pkt_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 133.296 111.888 133.32 ;
    END
  END east_pkt_data[3]
  PIN east_pkt_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 132.672 111.888 132.696 ;
    END
  END east_pkt_data[4]
  PIN east_pkt_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 132.096 111.888 132.12 ;
    END
  END east_pkt_data[5]
  PIN east_pkt_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 131.52 111.888 131.544 ;
    END
  END east_pkt_data[6]
  PIN east_pkt_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 130.944 111.888 130.968 ;
    END
  END east_pkt_data[7]
  PIN east_pkt_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 130.368 111.888 130.392 ;
    END
  END east_pkt_data[8]
  PIN east_pkt_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 129.744 111.888 129.768 ;
    END
  END east_pkt_data[9]
  PIN east_pkt_end
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 125.088 111.888 125.112 ;
    END
  END east_pkt_end
  PIN east_pkt_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 125.664 111.888 125.688 ;
    END
  END east_pkt_start
  PIN east_pkt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  111.488 124.464 111.888 124.488 ;
    END
  END east_pkt_valid
  PIN instance_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.008 156.47 7.032 156.87 ;
    END
  END instance_id[0]
  PIN instance_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.272 156.47 10.296 156.87 ;
    END
  END instance_id[1]
  PIN instance_id[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.488 156.47 13.512 156.87 ;
    END
  END instance_id[2]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.792 156.47 3.816 156.87 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.752 156.47 16.776 156.87 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.968 156.47 19.992 156.87 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.496 156.47 26.52 156.87 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.976 156.47 33 156.87 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.456 156.47 39.48 156.87 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.936 156.47 45.96 156.87 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.416 156.47 52.44 156.87 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.944 156.47 58.968 156.87 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.424 156.47 65.448 156.87 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.232 156.47 23.256 156.87 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.712 156.47 29.736 156.87 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.192 156.47 36.216 156.87 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.72 156.47 42.744 156.87 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.2 156.47 49.224 156.87 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.68 156.47 55.704 156.87 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.16 156.47 62.184 156.87 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.64 156.47 68.664 156.87 ;
    END
  END scan_out[7]
  PIN up_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.112 156.47 74.136 156.87 ;
    END
  END up_data[0]
  PIN up_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.632 156.47 79.656 156.87 ;
    END
  END up_data[10]
  PIN up_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.208 156.47 80.232 156.87 ;
    END
  END up_data[11]
  PIN up_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.736 156.47 80.76 156.87 ;
    END
  END up_data[12]
  PIN up_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.312 156.47 81.336 156.87 ;
    END
  END up_data[13]
  PIN up_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.84 156.47 81.864 156.87 ;
    END
  END up_data[14]
  PIN up_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.416 156.47 82.44 156.87 ;
    END
  END up_data[15]
  PIN up_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.944 156.47 82.968 156.87 ;
    END
  END up_data[16]
  PIN up_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.52 156.47 83.544 156.87 ;
    END
  END up_data[17]
  PIN up_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.048 156.47 84.072 156.87 ;
    END
  END up_data[18]
  PIN up_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.624 156.47 84.648 156.87 ;
    END
  END up_data[19]
  PIN up_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.688 156.47 74.712 156.87 ;
    END
  END up_data[1]
  PIN up_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.152 156.47 85.176 156.87 ;
    END
  END up_data[20]
  PIN up_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.728 156.47 85.752 156.87 ;
    END
  END up_data[21]
  PIN up_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.256 156.47 86.28 156.87 ;
    END
  END up_data[22]
  PIN up_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.832 156.47 86.856 156.87 ;
    END
  END up_data[23]
  PIN up_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.36 156.47 87.384 156.87 ;
    END
  END up_data[24]
  PIN up_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.936 156.47 87.96 156.87 ;
    END
  END up_data[25]
  PIN up_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.464 156.47 88.488 156.87 ;
    END
  END up_data[26]
  PIN up_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.04 156.47 89.064 156.87 ;
    END
  END up_data[27]
  PIN up_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.568 156.47 89.592 156.87 ;
    END
  END up_data[28]
  PIN up_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.144 156.47 90.168 156.87 ;
    END
  END up_data[29]
  PIN up_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.216 156.47 75.24 156.87 ;
    END
  END up_data[2]
  PIN up_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.672 156.47 90.696 156.87 ;
    END
  END up_data[30]
  PIN up_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.248 156.47 91.272 156.87 ;
    END
  END up_data[31]
  PIN up_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.776 156.47 91.8 156.87 ;
    END
  END up_data[32]
  PIN up_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.352 156.47 92.376 156.87 ;
    END
  END up_data[33]
  PIN up_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.88 156.47 92.904 156.87 ;
    END
  END up_data[34]
  PIN up_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.456 156.47 93.48 156.87 ;
    END
  END up_data[35]
  PIN up_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.984 156.47 94.008 156.87 ;
    END
  END up_data[36]
  PIN up_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.56 156.47 94.584 156.87 ;
    END
  END up_data[37]
  PIN up_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.088 156.47 95.112 156.87 ;
    END
  END up_data[38]
  PIN up_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.664 156.47 95.688 156.87 ;
    END
  END up_data[39]
  PIN up_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.792 156.47 75.816 156.87 ;
    END
  END up_data[3]
  PIN up_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.192 156.47 96.216 156.87 ;
    END
  END up_data[40]
  PIN up_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.768 156.47 96.792 156.87 ;
    END
  END up_data[41]
  PIN up_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.296 156.47 97.32 156.87 ;
    END
  END up_data[42]
  PIN up_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.872 156.47 97.896 156.87 ;
    END
  END up_data[43]
  PIN up_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.4 156.47 98.424 156.87 ;
    END
  END up_data[44]
  PIN up_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.976 156.47 99 156.87 ;
    END
  END up_data[45]
  PIN up_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.504 156.47 99.528 156.87 ;
    END
  END up_data[46]
  PIN up_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.08 156.47 100.104 156.87 ;
    END
  END up_data[47]
  PIN up_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.608 156.47 100.632 156.87 ;
    END
  END up_data[48]
  PIN up_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.184 156.47 101.208 156.87 ;
    END
  END up_data[49]
  PIN up_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.32 156.47 76.344 156.87 ;
    END
  END up_data[4]
  PIN up_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.712 156.47 101.736 156.87 ;
    END
  END up_data[50]
  PIN up_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.288 156.47 102.312 156.87 ;
    END
  END up_data[51]
  PIN up_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.816 156.47 102.84 156.87 ;
    END
  END up_data[52]
  PIN up_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.392 156.47 103.416 156.87 ;
    END
  END up_data[53]
  PIN up_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.92 156.47 103.944 156.87 ;
    END
  END up_data[54]
  PIN up_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.496 156.47 104.52 156.87 ;
    END
  END up_data[55]
  PIN up_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.024 156.47 105.048 156.87 ;
    END
  END up_data[56]
  PIN up_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.6 156.47 105.624 156.87 ;
    END
  END up_data[57]
  PIN up_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.128 156.47 106.152 156.87 ;
    END
  END up_data[58]
  PIN up_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.704 156.47 106.728 156.87 ;
    END
  END up_data[59]
  PIN up_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.896 156.47 76.92 156.87 ;
    END
  END up_data[5]
  PIN up_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.232 156.47 107.256 156.87 ;
    END
  END up_data[60]
  PIN up_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.808 156.47 107.832 156.87 ;
    END
  END up_data[61]
  PIN up_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.336 156.47 108.36 156.87 ;
    END
  END up_data[62]
  PIN up_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.912 156.47 108.936 156.87 ;
    END
  END up_data[63]
  PIN up_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.424 156.47 77.448 156.87 ;
    END
  END up_data[6]
  PIN up_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78 156.47 78.024 156.87 ;
    END
  END up_data[7]
  PIN up_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.528 156.47 78.552 156.87 ;
    END
  END up_data[8]
  PIN up_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.104 156.47 79.128 156.87 ;
    END
  END up_data[9]
  PIN up_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.44 156.47 109.464 156.87 ;
    END
  END up_valid
  PIN west_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.648 0.4 135.672 ;
    END
  END west_frame
  PIN west_obs_chain[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.376 0.4 137.4 ;
    END
  END west_obs_chain[0]
  PIN west_obs_chain[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 136.8 0.4 136.824 ;
    END
  END west_obs_chain[1]
  PIN west_obs_chain[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 136.224 0.4 136.248 ;
    END
  END west_obs_chain[2]
  PIN west_obs_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 154.416 0.4 154.44 ;
    END
  END west_obs_data[0]
  PIN west_obs_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 148.56 0.4 148.584 ;
    END
  END west_obs_data[10]
  PIN west_obs_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 147.936 0.4 147.96 ;
    END
  END west_obs_data[11]
  PIN west_obs_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 147.36 0.4 147.384 ;
    END
  END west_obs_data[12]
  PIN west_obs_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 146.784 0.4 146.808 ;
    END
  END west_obs_data[13]
  PIN west_obs_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 146.208 0.4 146.232 ;
    END
  END west_obs_data[14]
  PIN west_obs_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 145.584 0.4 145.608 ;
    END
  END west_obs_data[15]
  PIN west_obs_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 145.008 0.4 145.032 ;
    END
  END west_obs_data[16]
  PIN west_obs_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 144.432 0.4 144.456 ;
    END
  END west_obs_data[17]
  PIN west_obs_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 143.856 0.4 143.88 ;
    END
  END west_obs_data[18]
  PIN west_obs_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 143.28 0.4 143.304 ;
    END
  END west_obs_data[19]
  PIN west_obs_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 153.84 0.4 153.864 ;
    END
  END west_obs_data[1]
  PIN west_obs_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 142.656 0.4 142.68 ;
    END
  END west_obs_data[20]
  PIN west_obs_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 142.08 0.4 142.104 ;
    END
  END west_obs_data[21]
  PIN west_obs_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 141.504 0.4 141.528 ;
    END
  END west_obs_data[22]
  PIN west_obs_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.928 0.4 140.952 ;
    END
  END west_obs_data[23]
  PIN west_obs_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.304 0.4 140.328 ;
    END
  END west_obs_data[24]
  PIN west_obs_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 139.728 0.4 139.752 ;
    END
  END west_obs_data[25]
  PIN west_obs_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 139.152 0.4 139.176 ;
    END
  END west_obs_data[26]
  PIN west_obs_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.576 0.4 138.6 ;
    END
  END west_obs_data[27]
  PIN west_obs_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 153.216 0.4 153.24 ;
    END
  END west_obs_data[2]
  PIN west_obs_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 152.64 0.4 152.664 ;
    END
  END west_obs_data[3]
  PIN west_obs_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 152.064 0.4 152.088 ;
    END
  END west_obs_data[4]
  PIN west_obs_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 151.488 0.4 151.512 ;
    END
  END west_obs_data[5]
  PIN west_obs_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 150.864 0.4 150.888 ;
    END
  END west_obs_data[6]
  PIN west_obs_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 150.288 0.4 150.312 ;
    END
  END west_obs_data[7]
  PIN west_obs_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 149.712 0.4 149.736 ;
    END
  END west_obs_data[8]
  PIN west_obs_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 149.136 0.4 149.16 ;
    END
  END west_obs_data[9]
  PIN west_obs_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138 0.4 138.024 ;
    END
  END west_obs_valid
  PIN west_pkt_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.024 0.4 135.048 ;
    END
  END west_pkt_data[0]
  PIN west_pkt_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.168 0.4 129.192 ;
    END
  END west_pkt_data[10]
  PIN west_pkt_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.592 0.4 128.616 ;
    END
  END west_pkt_data[11]
  PIN west_pkt_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.016 0.4 128.04 ;
    END
  END west_pkt_data[12]
  PIN west_pkt_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.392 0.4 127.416 ;
    END
  END west_pkt_data[13]
  PIN west_pkt_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.816 0.4 126.84 ;
    END
  END west_pkt_data[14]
  PIN west_pkt_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.24 0.4 126.264 ;
    END
  END west_pkt_data[15]
  PIN west_pkt_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 134.448 0.4 134.472 ;
    END
  END west_pkt_data[1]
  PIN west_pkt_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.872 0.4 133.896 ;
    END
  END west_pkt_data[2]
  PIN west_pkt_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.296 0.4 133.32 ;
    END
  END west_pkt_data[3]
  PIN west_pkt_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.672 0.4 132.696 ;
    END
  END west_pkt_data[4]
  PIN west_pkt_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.096 0.4 132.12 ;
    END
  END west_pkt_data[5]
  PIN west_pkt_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.52 0.4 131.544 ;
    END
  END west_pkt_data[6]
  PIN west_pkt_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.944 0.4 130.968 ;
    END
  END west_pkt_data[7]
  PIN west_pkt_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.368 0.4 130.392 ;
    END
  END west_pkt_data[8]
  PIN west_pkt_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.744 0.4 129.768 ;
    END
  END west_pkt_data[9]
  PIN west_pkt_end
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.088 0.4 125.112 ;
    END
  END west_pkt_end
  PIN west_pkt_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.664 0.4 125.688 ;
    END
  END west_pkt_start
  PIN west_pkt_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.464 0.4 124.488 ;
    END
  END west_pkt_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  101.088 2.151 101.632 154.719 ;
        RECT  90.288 2.151 90.832 154.719 ;
        RECT  79.488 2.151 80.032 154.719 ;
        RECT  68.688 2.151 69.232 154.719 ;
        RECT  57.888 2.151 58.432 154.719 ;
        RECT  47.088 2.151 47.632 154.719 ;
        RECT  36.288 2.151 36.832 154.719 ;
        RECT  25.488 2.151 26.032 154.719 ;
        RECT  14.688 2.151 15.232 154.719 ;
        RECT  3.888 2.151 4.432 154.719 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  102.112 2.151 102.656 154.719 ;
        RECT  91.312 2.151 91.856 154.719 ;
        RECT  80.512 2.151 81.056 154.719 ;
        RECT  69.712 2.151 70.256 154.719 ;
        RECT  58.912 2.151 59.456 154.719 ;
        RECT  48.112 2.151 48.656 154.719 ;
        RECT  37.312 2.151 37.856 154.719 ;
        RECT  26.512 2.151 27.056 154.719 ;
        RECT  15.712 2.151 16.256 154.719 ;
        RECT  4.912 2.151 5.456 154.719 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 111.888 156.87 ;
    LAYER LVTP ;
     RECT  0 0 111.888 156.87 ;
    LAYER RVTN ;
     RECT  0 0 111.888 156.87 ;
    LAYER RVTP ;
     RECT  0 0 111.888 156.87 ;
    LAYER SLVTN ;
     RECT  0 0 111.888 156.87 ;
    LAYER SLVTP ;
     RECT  0 0 111.888 156.87 ;
    LAYER M1 ;
     RECT  0 0 111.888 156.87 ;
    LAYER M2 ;
     RECT  0 0 111.888 156.87 ;
    LAYER M3 ;
     RECT  0 0 111.888 156.87 ;
    LAYER M4 ;
     RECT  0 0 111.888 156.87 ;
    LAYER M5 ;
     RECT  0 0 111.888 156.87 ;
    LAYER M6 ;
     RECT  0 0 111.888 156.87 ;
    LAYER M7 ;
     RECT  0 0 111.888 156.87 ;
  END
END tic
END LIBRARY
