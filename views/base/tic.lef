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
  SIZE 108.432 BY 151.74 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.192 0 54.216 0.4 ;
    END
  END clk
  PIN dac_alarm[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.992 0 59.016 0.4 ;
    END
  END dac_alarm[0]
  PIN dac_alarm[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.584 0 61.608 0.4 ;
    END
  END dac_alarm[1]
  PIN dac_alarm[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.176 0 64.2 0.4 ;
    END
  END dac_alarm[2]
  PIN dac_alarm[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.768 0 66.792 0.4 ;
    END
  END dac_alarm[3]
  PIN dac_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.808 0 71.832 0.4 ;
    END
  END dac_data[0]
  PIN dac_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.184 0 77.208 0.4 ;
    END
  END dac_data[10]
  PIN dac_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.712 0 77.736 0.4 ;
    END
  END dac_data[11]
  PIN dac_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.24 0 78.264 0.4 ;
    END
  END dac_data[12]
  PIN dac_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.768 0 78.792 0.4 ;
    END
  END dac_data[13]
  PIN dac_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.296 0 79.32 0.4 ;
    END
  END dac_data[14]
  PIN dac_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.824 0 79.848 0.4 ;
    END
  END dac_data[15]
  PIN dac_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.352 0 80.376 0.4 ;
    END
  END dac_data[16]
  PIN dac_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.88 0 80.904 0.4 ;
    END
  END dac_data[17]
  PIN dac_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.456 0 81.48 0.4 ;
    END
  END dac_data[18]
  PIN dac_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.984 0 82.008 0.4 ;
    END
  END dac_data[19]
  PIN dac_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.336 0 72.36 0.4 ;
    END
  END dac_data[1]
  PIN dac_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.512 0 82.536 0.4 ;
    END
  END dac_data[20]
  PIN dac_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.04 0 83.064 0.4 ;
    END
  END dac_data[21]
  PIN dac_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.568 0 83.592 0.4 ;
    END
  END dac_data[22]
  PIN dac_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.096 0 84.12 0.4 ;
    END
  END dac_data[23]
  PIN dac_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.624 0 84.648 0.4 ;
    END
  END dac_data[24]
  PIN dac_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.152 0 85.176 0.4 ;
    END
  END dac_data[25]
  PIN dac_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.728 0 85.752 0.4 ;
    END
  END dac_data[26]
  PIN dac_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.256 0 86.28 0.4 ;
    END
  END dac_data[27]
  PIN dac_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.784 0 86.808 0.4 ;
    END
  END dac_data[28]
  PIN dac_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.312 0 87.336 0.4 ;
    END
  END dac_data[29]
  PIN dac_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.912 0 72.936 0.4 ;
    END
  END dac_data[2]
  PIN dac_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.84 0 87.864 0.4 ;
    END
  END dac_data[30]
  PIN dac_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.368 0 88.392 0.4 ;
    END
  END dac_data[31]
  PIN dac_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.896 0 88.92 0.4 ;
    END
  END dac_data[32]
  PIN dac_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.424 0 89.448 0.4 ;
    END
  END dac_data[33]
  PIN dac_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.952 0 89.976 0.4 ;
    END
  END dac_data[34]
  PIN dac_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.528 0 90.552 0.4 ;
    END
  END dac_data[35]
  PIN dac_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.056 0 91.08 0.4 ;
    END
  END dac_data[36]
  PIN dac_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.584 0 91.608 0.4 ;
    END
  END dac_data[37]
  PIN dac_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.112 0 92.136 0.4 ;
    END
  END dac_data[38]
  PIN dac_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.64 0 92.664 0.4 ;
    END
  END dac_data[39]
  PIN dac_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.44 0 73.464 0.4 ;
    END
  END dac_data[3]
  PIN dac_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.168 0 93.192 0.4 ;
    END
  END dac_data[40]
  PIN dac_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.696 0 93.72 0.4 ;
    END
  END dac_data[41]
  PIN dac_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.224 0 94.248 0.4 ;
    END
  END dac_data[42]
  PIN dac_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.8 0 94.824 0.4 ;
    END
  END dac_data[43]
  PIN dac_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.328 0 95.352 0.4 ;
    END
  END dac_data[44]
  PIN dac_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.856 0 95.88 0.4 ;
    END
  END dac_data[45]
  PIN dac_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.384 0 96.408 0.4 ;
    END
  END dac_data[46]
  PIN dac_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.912 0 96.936 0.4 ;
    END
  END dac_data[47]
  PIN dac_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.44 0 97.464 0.4 ;
    END
  END dac_data[48]
  PIN dac_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.968 0 97.992 0.4 ;
    END
  END dac_data[49]
  PIN dac_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.968 0 73.992 0.4 ;
    END
  END dac_data[4]
  PIN dac_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.496 0 98.52 0.4 ;
    END
  END dac_data[50]
  PIN dac_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.072 0 99.096 0.4 ;
    END
  END dac_data[51]
  PIN dac_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.6 0 99.624 0.4 ;
    END
  END dac_data[52]
  PIN dac_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.128 0 100.152 0.4 ;
    END
  END dac_data[53]
  PIN dac_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.656 0 100.68 0.4 ;
    END
  END dac_data[54]
  PIN dac_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.184 0 101.208 0.4 ;
    END
  END dac_data[55]
  PIN dac_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.712 0 101.736 0.4 ;
    END
  END dac_data[56]
  PIN dac_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.24 0 102.264 0.4 ;
    END
  END dac_data[57]
  PIN dac_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.768 0 102.792 0.4 ;
    END
  END dac_data[58]
  PIN dac_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.344 0 103.368 0.4 ;
    END
  END dac_data[59]
  PIN dac_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.496 0 74.52 0.4 ;
    END
  END dac_data[5]
  PIN dac_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.872 0 103.896 0.4 ;
    END
  END dac_data[60]
  PIN dac_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.4 0 104.424 0.4 ;
    END
  END dac_data[61]
  PIN dac_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.928 0 104.952 0.4 ;
    END
  END dac_data[62]
  PIN dac_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.456 0 105.48 0.4 ;
    END
  END dac_data[63]
  PIN dac_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.024 0 75.048 0.4 ;
    END
  END dac_data[6]
  PIN dac_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.552 0 75.576 0.4 ;
    END
  END dac_data[7]
  PIN dac_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.08 0 76.104 0.4 ;
    END
  END dac_data[8]
  PIN dac_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.608 0 76.632 0.4 ;
    END
  END dac_data[9]
  PIN dac_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.984 0 106.008 0.4 ;
    END
  END dac_valid
  PIN east_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 131.136 108.432 131.16 ;
    END
  END east_frame
  PIN east_obs_chain[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 132.864 108.432 132.888 ;
    END
  END east_obs_chain[0]
  PIN east_obs_chain[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 132.288 108.432 132.312 ;
    END
  END east_obs_chain[1]
  PIN east_obs_chain[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 131.712 108.432 131.736 ;
    END
  END east_obs_chain[2]
  PIN east_obs_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 149.28 108.432 149.304 ;
    END
  END east_obs_data[0]
  PIN east_obs_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 143.616 108.432 143.64 ;
    END
  END east_obs_data[10]
  PIN east_obs_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 143.04 108.432 143.064 ;
    END
  END east_obs_data[11]
  PIN east_obs_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 142.464 108.432 142.488 ;
    END
  END east_obs_data[12]
  PIN east_obs_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 141.936 108.432 141.96 ;
    END
  END east_obs_data[13]
  PIN east_obs_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 141.36 108.432 141.384 ;
    END
  END east_obs_data[14]
  PIN east_obs_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 140.784 108.432 140.808 ;
    END
  END east_obs_data[15]
  PIN east_obs_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 140.208 108.432 140.232 ;
    END
  END east_obs_data[16]
  PIN east_obs_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 139.632 108.432 139.656 ;
    END
  END east_obs_data[17]
  PIN east_obs_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 139.056 108.432 139.08 ;
    END
  END east_obs_data[18]
  PIN east_obs_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 138.528 108.432 138.552 ;
    END
  END east_obs_data[19]
  PIN east_obs_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 148.704 108.432 148.728 ;
    END
  END east_obs_data[1]
  PIN east_obs_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 137.952 108.432 137.976 ;
    END
  END east_obs_data[20]
  PIN east_obs_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 137.376 108.432 137.4 ;
    END
  END east_obs_data[21]
  PIN east_obs_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 136.8 108.432 136.824 ;
    END
  END east_obs_data[22]
  PIN east_obs_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 136.224 108.432 136.248 ;
    END
  END east_obs_data[23]
  PIN east_obs_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 135.696 108.432 135.72 ;
    END
  END east_obs_data[24]
  PIN east_obs_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 135.12 108.432 135.144 ;
    END
  END east_obs_data[25]
  PIN east_obs_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 134.544 108.432 134.568 ;
    END
  END east_obs_data[26]
  PIN east_obs_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 133.968 108.432 133.992 ;
    END
  END east_obs_data[27]
  PIN east_obs_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 148.128 108.432 148.152 ;
    END
  END east_obs_data[2]
  PIN east_obs_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 147.6 108.432 147.624 ;
    END
  END east_obs_data[3]
  PIN east_obs_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 147.024 108.432 147.048 ;
    END
  END east_obs_data[4]
  PIN east_obs_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 146.448 108.432 146.472 ;
    END
  END east_obs_data[5]
  PIN east_obs_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 145.872 108.432 145.896 ;
    END
  END east_obs_data[6]
  PIN east_obs_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 145.296 108.432 145.32 ;
    END
  END east_obs_data[7]
  PIN east_obs_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 144.768 108.432 144.792 ;
    END
  END east_obs_data[8]
  PIN east_obs_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 144.192 108.432 144.216 ;
    END
  END east_obs_data[9]
  PIN east_obs_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 133.392 108.432 133.416 ;
    END
  END east_obs_valid
  PIN east_pkt_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 130.56 108.432 130.584 ;
    END
  END east_pkt_data[0]
  PIN east_pkt_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 124.896 108.432 124.92 ;
    END
  END east_pkt_data[10]
  PIN east_pkt_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 124.32 108.432 124.344 ;
    END
  END east_pkt_data[11]
  PIN east_pkt_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 123.792 108.432 123.816 ;
    END
  END east_pkt_data[12]
  PIN east_pkt_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 123.216 108.432 123.24 ;
    END
  END east_pkt_data[13]
  PIN east_pkt_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 122.64 108.432 122.664 ;
    END
  END east_pkt_data[14]
  PIN east_pkt_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 122.064 108.432 122.088 ;
    END
  END east_pkt_data[15]
  PIN east_pkt_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 129.984 108.432 130.008 ;
    END
  END east_pkt_data[1]
  PIN east_pkt_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 129.456 108.432 129.48 ;
    END
  END east_pkt_data[2]
  PIN east_pkt_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 128.88 108.432 128.904 ;
    END
  END east_pkt_data[3]
  PIN east_pkt_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 128.304 108.432 128.328 ;
    END
  END east_pkt_data[4]
  PIN east_pkt_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 127.728 108.432 127.752 ;
    END
  END east_pkt_data[5]
  PIN east_pkt_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 127.152 108.432 127.176 ;
    END
  END east_pkt_data[6]
  PIN east_pkt_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 126.624 108.432 126.648 ;
    END
  END east_pkt_data[7]
  PIN east_pkt_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 126.048 108.432 126.072 ;
    END
  END east_pkt_data[8]
  PIN east_pkt_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 125.472 108.432 125.496 ;
    END
  END east_pkt_data[9]
  PIN east_pkt_end
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 120.912 108.432 120.936 ;
    END
  END east_pkt_end
  PIN east_pkt_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 121.488 108.432 121.512 ;
    END
  END east_pkt_start
  PIN east_pkt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.032 120.384 108.432 120.408 ;
    END
  END east_pkt_valid
  PIN instance_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.864 151.34 6.888 151.74 ;
    END
  END instance_id[0]
  PIN instance_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.984 151.34 10.008 151.74 ;
    END
  END instance_id[1]
  PIN instance_id[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.152 151.34 13.176 151.74 ;
    END
  END instance_id[2]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.696 151.34 3.72 151.74 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.272 151.34 16.296 151.74 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.44 151.34 19.464 151.74 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.68 151.34 25.704 151.74 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.968 151.34 31.992 151.74 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.256 151.34 38.28 151.74 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.544 151.34 44.568 151.74 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.832 151.34 50.856 151.74 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.12 151.34 57.144 151.74 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.36 151.34 63.384 151.74 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.56 151.34 22.584 151.74 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.848 151.34 28.872 151.74 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.136 151.34 35.16 151.74 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.376 151.34 41.4 151.74 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.664 151.34 47.688 151.74 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.952 151.34 53.976 151.74 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.24 151.34 60.264 151.74 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.528 151.34 66.552 151.74 ;
    END
  END scan_out[7]
  PIN up_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.808 151.34 71.832 151.74 ;
    END
  END up_data[0]
  PIN up_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.184 151.34 77.208 151.74 ;
    END
  END up_data[10]
  PIN up_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.712 151.34 77.736 151.74 ;
    END
  END up_data[11]
  PIN up_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.24 151.34 78.264 151.74 ;
    END
  END up_data[12]
  PIN up_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.768 151.34 78.792 151.74 ;
    END
  END up_data[13]
  PIN up_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.296 151.34 79.32 151.74 ;
    END
  END up_data[14]
  PIN up_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.824 151.34 79.848 151.74 ;
    END
  END up_data[15]
  PIN up_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.352 151.34 80.376 151.74 ;
    END
  END up_data[16]
  PIN up_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.88 151.34 80.904 151.74 ;
    END
  END up_data[17]
  PIN up_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.456 151.34 81.48 151.74 ;
    END
  END up_data[18]
  PIN up_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.984 151.34 82.008 151.74 ;
    END
  END up_data[19]
  PIN up_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.336 151.34 72.36 151.74 ;
    END
  END up_data[1]
  PIN up_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.512 151.34 82.536 151.74 ;
    END
  END up_data[20]
  PIN up_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.04 151.34 83.064 151.74 ;
    END
  END up_data[21]
  PIN up_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.568 151.34 83.592 151.74 ;
    END
  END up_data[22]
  PIN up_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.096 151.34 84.12 151.74 ;
    END
  END up_data[23]
  PIN up_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.624 151.34 84.648 151.74 ;
    END
  END up_data[24]
  PIN up_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.152 151.34 85.176 151.74 ;
    END
  END up_data[25]
  PIN up_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.728 151.34 85.752 151.74 ;
    END
  END up_data[26]
  PIN up_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.256 151.34 86.28 151.74 ;
    END
  END up_data[27]
  PIN up_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.784 151.34 86.808 151.74 ;
    END
  END up_data[28]
  PIN up_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.312 151.34 87.336 151.74 ;
    END
  END up_data[29]
  PIN up_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.912 151.34 72.936 151.74 ;
    END
  END up_data[2]
  PIN up_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.84 151.34 87.864 151.74 ;
    END
  END up_data[30]
  PIN up_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.368 151.34 88.392 151.74 ;
    END
  END up_data[31]
  PIN up_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.896 151.34 88.92 151.74 ;
    END
  END up_data[32]
  PIN up_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.424 151.34 89.448 151.74 ;
    END
  END up_data[33]
  PIN up_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.952 151.34 89.976 151.74 ;
    END
  END up_data[34]
  PIN up_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.528 151.34 90.552 151.74 ;
    END
  END up_data[35]
  PIN up_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.056 151.34 91.08 151.74 ;
    END
  END up_data[36]
  PIN up_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.584 151.34 91.608 151.74 ;
    END
  END up_data[37]
  PIN up_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.112 151.34 92.136 151.74 ;
    END
  END up_data[38]
  PIN up_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.64 151.34 92.664 151.74 ;
    END
  END up_data[39]
  PIN up_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.44 151.34 73.464 151.74 ;
    END
  END up_data[3]
  PIN up_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.168 151.34 93.192 151.74 ;
    END
  END up_data[40]
  PIN up_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.696 151.34 93.72 151.74 ;
    END
  END up_data[41]
  PIN up_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.224 151.34 94.248 151.74 ;
    END
  END up_data[42]
  PIN up_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.8 151.34 94.824 151.74 ;
    END
  END up_data[43]
  PIN up_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.328 151.34 95.352 151.74 ;
    END
  END up_data[44]
  PIN up_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.856 151.34 95.88 151.74 ;
    END
  END up_data[45]
  PIN up_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.384 151.34 96.408 151.74 ;
    END
  END up_data[46]
  PIN up_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.912 151.34 96.936 151.74 ;
    END
  END up_data[47]
  PIN up_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.44 151.34 97.464 151.74 ;
    END
  END up_data[48]
  PIN up_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.968 151.34 97.992 151.74 ;
    END
  END up_data[49]
  PIN up_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.968 151.34 73.992 151.74 ;
    END
  END up_data[4]
  PIN up_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.496 151.34 98.52 151.74 ;
    END
  END up_data[50]
  PIN up_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.072 151.34 99.096 151.74 ;
    END
  END up_data[51]
  PIN up_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.6 151.34 99.624 151.74 ;
    END
  END up_data[52]
  PIN up_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.128 151.34 100.152 151.74 ;
    END
  END up_data[53]
  PIN up_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.656 151.34 100.68 151.74 ;
    END
  END up_data[54]
  PIN up_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.184 151.34 101.208 151.74 ;
    END
  END up_data[55]
  PIN up_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.712 151.34 101.736 151.74 ;
    END
  END up_data[56]
  PIN up_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.24 151.34 102.264 151.74 ;
    END
  END up_data[57]
  PIN up_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.768 151.34 102.792 151.74 ;
    END
  END up_data[58]
  PIN up_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.344 151.34 103.368 151.74 ;
    END
  END up_data[59]
  PIN up_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.496 151.34 74.52 151.74 ;
    END
  END up_data[5]
  PIN up_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.872 151.34 103.896 151.74 ;
    END
  END up_data[60]
  PIN up_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.4 151.34 104.424 151.74 ;
    END
  END up_data[61]
  PIN up_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.928 151.34 104.952 151.74 ;
    END
  END up_data[62]
  PIN up_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.456 151.34 105.48 151.74 ;
    END
  END up_data[63]
  PIN up_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.024 151.34 75.048 151.74 ;
    END
  END up_data[6]
  PIN up_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.552 151.34 75.576 151.74 ;
    END
  END up_data[7]
  PIN up_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.08 151.34 76.104 151.74 ;
    END
  END up_data[8]
  PIN up_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.608 151.34 76.632 151.74 ;
    END
  END up_data[9]
  PIN up_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.984 151.34 106.008 151.74 ;
    END
  END up_valid
  PIN west_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.136 0.4 131.16 ;
    END
  END west_frame
  PIN west_obs_chain[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.864 0.4 132.888 ;
    END
  END west_obs_chain[0]
  PIN west_obs_chain[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.288 0.4 132.312 ;
    END
  END west_obs_chain[1]
  PIN west_obs_chain[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.712 0.4 131.736 ;
    END
  END west_obs_chain[2]
  PIN west_obs_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 149.28 0.4 149.304 ;
    END
  END west_obs_data[0]
  PIN west_obs_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 143.616 0.4 143.64 ;
    END
  END west_obs_data[10]
  PIN west_obs_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 143.04 0.4 143.064 ;
    END
  END west_obs_data[11]
  PIN west_obs_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 142.464 0.4 142.488 ;
    END
  END west_obs_data[12]
  PIN west_obs_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 141.936 0.4 141.96 ;
    END
  END west_obs_data[13]
  PIN west_obs_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 141.36 0.4 141.384 ;
    END
  END west_obs_data[14]
  PIN west_obs_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.784 0.4 140.808 ;
    END
  END west_obs_data[15]
  PIN west_obs_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.208 0.4 140.232 ;
    END
  END west_obs_data[16]
  PIN west_obs_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 139.632 0.4 139.656 ;
    END
  END west_obs_data[17]
  PIN west_obs_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 139.056 0.4 139.08 ;
    END
  END west_obs_data[18]
  PIN west_obs_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.528 0.4 138.552 ;
    END
  END west_obs_data[19]
  PIN west_obs_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 148.704 0.4 148.728 ;
    END
  END west_obs_data[1]
  PIN west_obs_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.952 0.4 137.976 ;
    END
  END west_obs_data[20]
  PIN west_obs_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.376 0.4 137.4 ;
    END
  END west_obs_data[21]
  PIN west_obs_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 136.8 0.4 136.824 ;
    END
  END west_obs_data[22]
  PIN west_obs_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 136.224 0.4 136.248 ;
    END
  END west_obs_data[23]
  PIN west_obs_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.696 0.4 135.72 ;
    END
  END west_obs_data[24]
  PIN west_obs_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.12 0.4 135.144 ;
    END
  END west_obs_data[25]
  PIN west_obs_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 134.544 0.4 134.568 ;
    END
  END west_obs_data[26]
  PIN west_obs_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.968 0.4 133.992 ;
    END
  END west_obs_data[27]
  PIN west_obs_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 148.128 0.4 148.152 ;
    END
  END west_obs_data[2]
  PIN west_obs_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 147.6 0.4 147.624 ;
    END
  END west_obs_data[3]
  PIN west_obs_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 147.024 0.4 147.048 ;
    END
  END west_obs_data[4]
  PIN west_obs_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 146.448 0.4 146.472 ;
    END
  END west_obs_data[5]
  PIN west_obs_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 145.872 0.4 145.896 ;
    END
  END west_obs_data[6]
  PIN west_obs_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 145.296 0.4 145.32 ;
    END
  END west_obs_data[7]
  PIN west_obs_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 144.768 0.4 144.792 ;
    END
  END west_obs_data[8]
  PIN west_obs_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 144.192 0.4 144.216 ;
    END
  END west_obs_data[9]
  PIN west_obs_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.392 0.4 133.416 ;
    END
  END west_obs_valid
  PIN west_pkt_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.56 0.4 130.584 ;
    END
  END west_pkt_data[0]
  PIN west_pkt_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.896 0.4 124.92 ;
    END
  END west_pkt_data[10]
  PIN west_pkt_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.32 0.4 124.344 ;
    END
  END west_pkt_data[11]
  PIN west_pkt_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.792 0.4 123.816 ;
    END
  END west_pkt_data[12]
  PIN west_pkt_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.216 0.4 123.24 ;
    END
  END west_pkt_data[13]
  PIN west_pkt_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.64 0.4 122.664 ;
    END
  END west_pkt_data[14]
  PIN west_pkt_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.064 0.4 122.088 ;
    END
  END west_pkt_data[15]
  PIN west_pkt_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.984 0.4 130.008 ;
    END
  END west_pkt_data[1]
  PIN west_pkt_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.456 0.4 129.48 ;
    END
  END west_pkt_data[2]
  PIN west_pkt_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.88 0.4 128.904 ;
    END
  END west_pkt_data[3]
  PIN west_pkt_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.304 0.4 128.328 ;
    END
  END west_pkt_data[4]
  PIN west_pkt_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.728 0.4 127.752 ;
    END
  END west_pkt_data[5]
  PIN west_pkt_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.152 0.4 127.176 ;
    END
  END west_pkt_data[6]
  PIN west_pkt_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.624 0.4 126.648 ;
    END
  END west_pkt_data[7]
  PIN west_pkt_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.048 0.4 126.072 ;
    END
  END west_pkt_data[8]
  PIN west_pkt_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.472 0.4 125.496 ;
    END
  END west_pkt_data[9]
  PIN west_pkt_end
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.912 0.4 120.936 ;
    END
  END west_pkt_end
  PIN west_pkt_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.488 0.4 121.512 ;
    END
  END west_pkt_start
  PIN west_pkt_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.384 0.4 120.408 ;
    END
  END west_pkt_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  101.088 2.151 101.632 149.589 ;
        RECT  90.288 2.151 90.832 149.589 ;
        RECT  79.488 2.151 80.032 149.589 ;
        RECT  68.688 2.151 69.232 149.589 ;
        RECT  57.888 2.151 58.432 149.589 ;
        RECT  47.088 2.151 47.632 149.589 ;
        RECT  36.288 2.151 36.832 149.589 ;
        RECT  25.488 2.151 26.032 149.589 ;
        RECT  14.688 2.151 15.232 149.589 ;
        RECT  3.888 2.151 4.432 149.589 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  102.112 2.151 102.656 149.589 ;
        RECT  91.312 2.151 91.856 149.589 ;
        RECT  80.512 2.151 81.056 149.589 ;
        RECT  69.712 2.151 70.256 149.589 ;
        RECT  58.912 2.151 59.456 149.589 ;
        RECT  48.112 2.151 48.656 149.589 ;
        RECT  37.312 2.151 37.856 149.589 ;
        RECT  26.512 2.151 27.056 149.589 ;
        RECT  15.712 2.151 16.256 149.589 ;
        RECT  4.912 2.151 5.456 149.589 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 108.432 151.74 ;
    LAYER LVTP ;
     RECT  0 0 108.432 151.74 ;
    LAYER RVTN ;
     RECT  0 0 108.432 151.74 ;
    LAYER RVTP ;
     RECT  0 0 108.432 151.74 ;
    LAYER SLVTN ;
     RECT  0 0 108.432 151.74 ;
    LAYER SLVTP ;
     RECT  0 0 108.432 151.74 ;
    LAYER M1 ;
     RECT  0 0 108.432 151.74 ;
    LAYER M2 ;
     RECT  0 0 108.432 151.74 ;
    LAYER M3 ;
     RECT  0 0 108.432 151.74 ;
    LAYER M4 ;
     RECT  0 0 108.432 151.74 ;
    LAYER M5 ;
     RECT  0 0 108.432 151.74 ;
    LAYER M6 ;
     RECT  0 0 108.432 151.74 ;
    LAYER M7 ;
     RECT  0 0 108.432 151.74 ;
  END
END tic
END LIBRARY
