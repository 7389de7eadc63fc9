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
  SIZE 104.544 BY 146.61 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.272 0 52.296 0.4 ;
    END
  END clk
  PIN dac_alarm[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.832 0 56.856 0.4 ;
    END
  END dac_alarm[0]
  PIN dac_alarm[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.376 0 59.4 0.4 ;
    END
  END dac_alarm[1]
  PIN dac_alarm[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.872 0 61.896 0.4 ;
    END
  END dac_alarm[2]
  PIN dac_alarm[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.368 0 64.392 0.4 ;
    END
  END dac_alarm[3]
  PIN dac_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.216 0 69.24 0.4 ;
    END
  END dac_data[0]
  PIN dac_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.352 0 74.376 0.4 ;
    END
  END dac_data[10]
  PIN dac_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.88 0 74.904 0.4 ;
    END
  END dac_data[11]
  PIN dac_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.408 0 75.432 0.4 ;
    END
  END dac_data[12]
  PIN dac_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.888 0 75.912 0.4 ;
    END
  END dac_data[13]
  PIN dac_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.416 0 76.44 0.4 ;
    END
  END dac_data[14]
  PIN dac_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.944 0 76.968 0.4 ;
    END
  END dac_data[15]
  PIN dac_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.424 0 77.448 0.4 ;
    END
  END dac_data[16]
  PIN dac_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.952 0 77.976 0.4 ;
    END
  END dac_data[17]
  PIN dac_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.48 0 78.504 0.4 ;
    END
  END dac_data[18]
  PIN dac_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.008 0 79.032 0.4 ;
    END
  END dac_data[19]
  PIN dac_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.744 0 69.768 0.4 ;
    END
  END dac_data[1]
  PIN dac_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.488 0 79.512 0.4 ;
    END
  END dac_data[20]
  PIN dac_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.016 0 80.04 0.4 ;
    END
  END dac_data[21]
  PIN dac_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.544 0 80.568 0.4 ;
    END
  END dac_data[22]
  PIN dac_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.024 0 81.048 0.4 ;
    END
  END dac_data[23]
  PIN dac_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.552 0 81.576 0.4 ;
    END
  END dac_data[24]
  PIN dac_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.08 0 82.104 0.4 ;
    END
  END dac_data[25]
  PIN dac_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.608 0 82.632 0.4 ;
    END
  END dac_data[26]
  PIN dac_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.088 0 83.112 0.4 ;
    END
  END dac_data[27]
  PIN dac_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.616 0 83.64 0.4 ;
    END
  END dac_data[28]
  PIN dac_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.144 0 84.168 0.4 ;
    END
  END dac_data[29]
  PIN dac_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.272 0 70.296 0.4 ;
    END
  END dac_data[2]
  PIN dac_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.624 0 84.648 0.4 ;
    END
  END dac_data[30]
  PIN dac_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.152 0 85.176 0.4 ;
    END
  END dac_data[31]
  PIN dac_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.68 0 85.704 0.4 ;
    END
  END dac_data[32]
  PIN dac_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.16 0 86.184 0.4 ;
    END
  END dac_data[33]
  PIN dac_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.688 0 86.712 0.4 ;
    END
  END dac_data[34]
  PIN dac_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.216 0 87.24 0.4 ;
    END
  END dac_data[35]
  PIN dac_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.744 0 87.768 0.4 ;
    END
  END dac_data[36]
  PIN dac_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.224 0 88.248 0.4 ;
    END
  END dac_data[37]
  PIN dac_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.752 0 88.776 0.4 ;
    END
  END dac_data[38]
  PIN dac_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.28 0 89.304 0.4 ;
    END
  END dac_data[39]
  PIN dac_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.752 0 70.776 0.4 ;
    END
  END dac_data[3]
  PIN dac_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.76 0 89.784 0.4 ;
    END
  END dac_data[40]
  PIN dac_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.288 0 90.312 0.4 ;
    END
  END dac_data[41]
  PIN dac_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.816 0 90.84 0.4 ;
    END
  END dac_data[42]
  PIN dac_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.344 0 91.368 0.4 ;
    END
  END dac_data[43]
  PIN dac_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.824 0 91.848 0.4 ;
    END
  END dac_data[44]
  PIN dac_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.352 0 92.376 0.4 ;
    END
  END dac_data[45]
  PIN dac_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.88 0 92.904 0.4 ;
    END
  END dac_data[46]
  PIN dac_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.36 0 93.384 0.4 ;
    END
  END dac_data[47]
  PIN dac_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.888 0 93.912 0.4 ;
    END
  END dac_data[48]
  PIN dac_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.416 0 94.44 0.4 ;
    END
  END dac_data[49]
  PIN dac_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.28 0 71.304 0.4 ;
    END
  END dac_data[4]
  PIN dac_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.896 0 94.92 0.4 ;
    END
  END dac_data[50]
  PIN dac_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.424 0 95.448 0.4 ;
    END
  END dac_data[51]
  PIN dac_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.952 0 95.976 0.4 ;
    END
  END dac_data[52]
  PIN dac_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.48 0 96.504 0.4 ;
    END
  END dac_data[53]
  PIN dac_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.96 0 96.984 0.4 ;
    END
  END dac_data[54]
  PIN dac_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.488 0 97.512 0.4 ;
    END
  END dac_data[55]
  PIN dac_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.016 0 98.04 0.4 ;
    END
  END dac_data[56]
  PIN dac_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.496 0 98.52 0.4 ;
    END
  END dac_data[57]
  PIN dac_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.024 0 99.048 0.4 ;
    END
  END dac_data[58]
  PIN dac_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.552 0 99.576 0.4 ;
    END
  END dac_data[59]
  PIN dac_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.808 0 71.832 0.4 ;
    END
  END dac_data[5]
  PIN dac_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.08 0 100.104 0.4 ;
    END
  END dac_data[60]
  PIN dac_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.56 0 100.584 0.4 ;
    END
  END dac_data[61]
  PIN dac_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.088 0 101.112 0.4 ;
    END
  END dac_data[62]
  PIN dac_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.616 0 101.64 0.4 ;
    END
  END dac_data[63]
  PIN dac_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.288 0 72.312 0.4 ;
    END
  END dac_data[6]
  PIN dac_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.816 0 72.84 0.4 ;
    END
  END dac_data[7]
  PIN dac_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.344 0 73.368 0.4 ;
    END
  END dac_data[8]
  PIN dac_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.824 0 73.848 0.4 ;
    END
  END dac_data[9]
  PIN dac_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.096 0 102.12 0.4 ;
    END
  END dac_valid
  PIN east_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 126.672 104.544 126.696 ;
    END
  END east_frame
  PIN east_obs_chain[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 128.304 104.544 128.328 ;
    END
  END east_obs_chain[0]
  PIN east_obs_chain[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 127.728 104.544 127.752 ;
    END
  END east_obs_chain[1]
  PIN east_obs_chain[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 127.2 104.544 127.224 ;
    END
  END east_obs_chain[2]
  PIN east_obs_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 144.144 104.544 144.168 ;
    END
  END east_obs_data[0]
  PIN east_obs_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 138.672 104.544 138.696 ;
    END
  END east_obs_data[10]
  PIN east_obs_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 138.144 104.544 138.168 ;
    END
  END east_obs_data[11]
  PIN east_obs_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 137.616 104.544 137.64 ;
    END
  END east_obs_data[12]
  PIN east_obs_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 137.04 104.544 137.064 ;
    END
  END east_obs_data[13]
  PIN east_obs_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 136.512 104.544 136.536 ;
    END
  END east_obs_data[14]
  PIN east_obs_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 135.936 104.544 135.96 ;
    END
  END east_obs_data[15]
  PIN east_obs_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 135.408 104.544 135.432 ;
    END
  END east_obs_data[16]
  PIN east_obs_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 134.88 104.544 134.904 ;
    END
  END east_obs_data[17]
  PIN east_obs_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 134.304 104.544 134.328 ;
    END
  END east_obs_data[18]
  PIN east_obs_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 133.776 104.544 133.8 ;
    END
  END east_obs_data[19]
  PIN east_obs_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 143.616 104.544 143.64 ;
    END
  END east_obs_data[1]
  PIN east_obs_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 133.2 104.544 133.224 ;
    END
  END east_obs_data[20]
  PIN east_obs_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 132.672 104.544 132.696 ;
    END
  END east_obs_data[21]
  PIN east_obs_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 132.144 104.544 132.168 ;
    END
  END east_obs_data[22]
  PIN east_obs_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 131.568 104.544 131.592 ;
    END
  END east_obs_data[23]
  PIN east_obs_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 131.04 104.544 131.064 ;
    END
  END east_obs_data[24]
  PIN east_obs_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 130.464 104.544 130.488 ;
    END
  END east_obs_data[25]
  PIN east_obs_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 129.936 104.544 129.96 ;
    END
  END east_obs_data[26]
  PIN east_obs_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 129.408 104.544 129.432 ;
    END
  END east_obs_data[27]
  PIN east_obs_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 143.088 104.544 143.112 ;
    END
  END east_obs_data[2]
  PIN east_obs_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 142.512 104.544 142.536 ;
    END
  END east_obs_data[3]
  PIN east_obs_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 141.984 104.544 142.008 ;
    END
  END east_obs_data[4]
  PIN east_obs_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 141.408 104.544 141.432 ;
    END
  END east_obs_data[5]
  PIN east_obs_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 140.88 104.544 140.904 ;
    END
  END east_obs_data[6]
  PIN east_obs_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 140.352 104.544 140.376 ;
    END
  END east_obs_data[7]
  PIN east_obs_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 139.776 104.544 139.8 ;
    END
  END east_obs_data[8]
  PIN east_obs_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 139.248 104.544 139.272 ;
    END
  END east_obs_data[9]
  PIN east_obs_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 128.832 104.544 128.856 ;
    END
  END east_obs_valid
  PIN east_pkt_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 126.096 104.544 126.12 ;
    END
  END east_pkt_data[0]
  PIN east_pkt_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 120.624 104.544 120.648 ;
    END
  END east_pkt_data[10]
  PIN east_pkt_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 120.096 104.544 120.12 ;
    END
  END east_pkt_data[11]
  PIN east_pkt_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 119.52 104.544 119.544 ;
    END
  END east_pkt_data[12]
  PIN east_pkt_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 118.992 104.544 119.016 ;
    END
  END east_pkt_data[13]
  PIN east_pkt_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 118.464 104.544 118.488 ;
    END
  END east_pkt_data[14]
  PIN east_pkt_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 117.888 104.544 117.912 ;
    END
  END east_pkt_data[15]
  PIN east_pkt_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 125.568 104.544 125.592 ;
    END
  END east_pkt_data[1]
  PIN east_pkt_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 124.992 104.544 125.016 ;
    END
  END east_pkt_data[2]
  PIN east_pkt_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 124.464 104.544 124.488 ;
    END
  END east_pkt_data[3]
  PIN east_pkt_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 123.936 104.544 123.96 ;
    END
  END east_pkt_data[4]
  PIN east_pkt_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 123.36 104.544 123.384 ;
    END
  END east_pkt_data[5]
  PIN east_pkt_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 122.832 104.544 122.856 ;
    END
  END east_pkt_data[6]
  PIN east_pkt_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 122.256 104.544 122.28 ;
    END
  END east_pkt_data[7]
  PIN east_pkt_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 121.728 104.544 121.752 ;
    END
  END east_pkt_data[8]
  PIN east_pkt_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 121.2 104.544 121.224 ;
    END
  END east_pkt_data[9]
  PIN east_pkt_end
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 116.784 104.544 116.808 ;
    END
  END east_pkt_end
  PIN east_pkt_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 117.36 104.544 117.384 ;
    END
  END east_pkt_start
  PIN east_pkt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  104.144 116.256 104.544 116.28 ;
    END
  END east_pkt_valid
  PIN instance_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.672 146.21 6.696 146.61 ;
    END
  END instance_id[0]
  PIN instance_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.696 146.21 9.72 146.61 ;
    END
  END instance_id[1]
  PIN instance_id[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.72 146.21 12.744 146.61 ;
    END
  END instance_id[2]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.648 146.21 3.672 146.61 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.744 146.21 15.768 146.61 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.768 146.21 18.792 146.61 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.816 146.21 24.84 146.61 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.864 146.21 30.888 146.61 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.912 146.21 36.936 146.61 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.96 146.21 42.984 146.61 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.008 146.21 49.032 146.61 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.056 146.21 55.08 146.61 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.104 146.21 61.128 146.61 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.792 146.21 21.816 146.61 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.84 146.21 27.864 146.61 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.888 146.21 33.912 146.61 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.936 146.21 39.96 146.61 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.984 146.21 46.008 146.61 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.032 146.21 52.056 146.61 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.08 146.21 58.104 146.61 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.128 146.21 64.152 146.61 ;
    END
  END scan_out[7]
  PIN up_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.216 146.21 69.24 146.61 ;
    END
  END up_data[0]
  PIN up_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.352 146.21 74.376 146.61 ;
    END
  END up_data[10]
  PIN up_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.88 146.21 74.904 146.61 ;
    END
  END up_data[11]
  PIN up_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.408 146.21 75.432 146.61 ;
    END
  END up_data[12]
  PIN up_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.888 146.21 75.912 146.61 ;
    END
  END up_data[13]
  PIN up_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.416 146.21 76.44 146.61 ;
    END
  END up_data[14]
  PIN up_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.944 146.21 76.968 146.61 ;
    END
  END up_data[15]
  PIN up_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.424 146.21 77.448 146.61 ;
    END
  END up_data[16]
  PIN up_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.952 146.21 77.976 146.61 ;
    END
  END up_data[17]
  PIN up_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.48 146.21 78.504 146.61 ;
    END
  END up_data[18]
  PIN up_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.008 146.21 79.032 146.61 ;
    END
  END up_data[19]
  PIN up_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.744 146.21 69.768 146.61 ;
    END
  END up_data[1]
  PIN up_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.488 146.21 79.512 146.61 ;
    END
  END up_data[20]
  PIN up_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.016 146.21 80.04 146.61 ;
    END
  END up_data[21]
  PIN up_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.544 146.21 80.568 146.61 ;
    END
  END up_data[22]
  PIN up_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.024 146.21 81.048 146.61 ;
    END
  END up_data[23]
  PIN up_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.552 146.21 81.576 146.61 ;
    END
  END up_data[24]
  PIN up_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.08 146.21 82.104 146.61 ;
    END
  END up_data[25]
  PIN up_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.608 146.21 82.632 146.61 ;
    END
  END up_data[26]
  PIN up_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.088 146.21 83.112 146.61 ;
    END
  END up_data[27]
  PIN up_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.616 146.21 83.64 146.61 ;
    END
  END up_data[28]
  PIN up_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.144 146.21 84.168 146.61 ;
    END
  END up_data[29]
  PIN up_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.272 146.21 70.296 146.61 ;
    END
  END up_data[2]
  PIN up_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.624 146.21 84.648 146.61 ;
    END
  END up_data[30]
  PIN up_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.152 146.21 85.176 146.61 ;
    END
  END up_data[31]
  PIN up_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.68 146.21 85.704 146.61 ;
    END
  END up_data[32]
  PIN up_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.16 146.21 86.184 146.61 ;
    END
  END up_data[33]
  PIN up_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.688 146.21 86.712 146.61 ;
    END
  END up_data[34]
  PIN up_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.216 146.21 87.24 146.61 ;
    END
  END up_data[35]
  PIN up_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.744 146.21 87.768 146.61 ;
    END
  END up_data[36]
  PIN up_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.224 146.21 88.248 146.61 ;
    END
  END up_data[37]
  PIN up_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.752 146.21 88.776 146.61 ;
    END
  END up_data[38]
  PIN up_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.28 146.21 89.304 146.61 ;
    END
  END up_data[39]
  PIN up_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.752 146.21 70.776 146.61 ;
    END
  END up_data[3]
  PIN up_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.76 146.21 89.784 146.61 ;
    END
  END up_data[40]
  PIN up_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.288 146.21 90.312 146.61 ;
    END
  END up_data[41]
  PIN up_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.816 146.21 90.84 146.61 ;
    END
  END up_data[42]
  PIN up_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.344 146.21 91.368 146.61 ;
    END
  END up_data[43]
  PIN up_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.824 146.21 91.848 146.61 ;
    END
  END up_data[44]
  PIN up_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.352 146.21 92.376 146.61 ;
    END
  END up_data[45]
  PIN up_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.88 146.21 92.904 146.61 ;
    END
  END up_data[46]
  PIN up_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.36 146.21 93.384 146.61 ;
    END
  END up_data[47]
  PIN up_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.888 146.21 93.912 146.61 ;
    END
  END up_data[48]
  PIN up_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.416 146.21 94.44 146.61 ;
    END
  END up_data[49]
  PIN up_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.28 146.21 71.304 146.61 ;
    END
  END up_data[4]
  PIN up_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.896 146.21 94.92 146.61 ;
    END
  END up_data[50]
  PIN up_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.424 146.21 95.448 146.61 ;
    END
  END up_data[51]
  PIN up_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.952 146.21 95.976 146.61 ;
    END
  END up_data[52]
  PIN up_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.48 146.21 96.504 146.61 ;
    END
  END up_data[53]
  PIN up_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.96 146.21 96.984 146.61 ;
    END
  END up_data[54]
  PIN up_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.488 146.21 97.512 146.61 ;
    END
  END up_data[55]
  PIN up_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.016 146.21 98.04 146.61 ;
    END
  END up_data[56]
  PIN up_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.496 146.21 98.52 146.61 ;
    END
  END up_data[57]
  PIN up_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.024 146.21 99.048 146.61 ;
    END
  END up_data[58]
  PIN up_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.552 146.21 99.576 146.61 ;
    END
  END up_data[59]
  PIN up_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.808 146.21 71.832 146.61 ;
    END
  END up_data[5]
  PIN up_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.08 146.21 100.104 146.61 ;
    END
  END up_data[60]
  PIN up_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.56 146.21 100.584 146.61 ;
    END
  END up_data[61]
  PIN up_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.088 146.21 101.112 146.61 ;
    END
  END up_data[62]
  PIN up_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.616 146.21 101.64 146.61 ;
    END
  END up_data[63]
  PIN up_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.288 146.21 72.312 146.61 ;
    END
  END up_data[6]
  PIN up_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.816 146.21 72.84 146.61 ;
    END
  END up_data[7]
  PIN up_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.344 146.21 73.368 146.61 ;
    END
  END up_data[8]
  PIN up_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.824 146.21 73.848 146.61 ;
    END
  END up_data[9]
  PIN up_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.096 146.21 102.12 146.61 ;
    END
  END up_valid
  PIN west_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.672 0.4 126.696 ;
    END
  END west_frame
  PIN west_obs_chain[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.304 0.4 128.328 ;
    END
  END west_obs_chain[0]
  PIN west_obs_chain[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.728 0.4 127.752 ;
    END
  END west_obs_chain[1]
  PIN west_obs_chain[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.2 0.4 127.224 ;
    END
  END west_obs_chain[2]
  PIN west_obs_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 144.144 0.4 144.168 ;
    END
  END west_obs_data[0]
  PIN west_obs_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.672 0.4 138.696 ;
    END
  END west_obs_data[10]
  PIN west_obs_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.144 0.4 138.168 ;
    END
  END west_obs_data[11]
  PIN west_obs_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.616 0.4 137.64 ;
    END
  END west_obs_data[12]
  PIN west_obs_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.04 0.4 137.064 ;
    END
  END west_obs_data[13]
  PIN west_obs_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 136.512 0.4 136.536 ;
    END
  END west_obs_data[14]
  PIN west_obs_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.936 0.4 135.96 ;
    END
  END west_obs_data[15]
  PIN west_obs_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.408 0.4 135.432 ;
    END
  END west_obs_data[16]
  PIN west_obs_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 134.88 0.4 134.904 ;
    END
  END west_obs_data[17]
  PIN west_obs_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 134.304 0.4 134.328 ;
    END
  END west_obs_data[18]
  PIN west_obs_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.776 0.4 133.8 ;
    END
  END west_obs_data[19]
  PIN west_obs_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 143.616 0.4 143.64 ;
    END
  END west_obs_data[1]
  PIN west_obs_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.2 0.4 133.224 ;
    END
  END west_obs_data[20]
  PIN west_obs_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.672 0.4 132.696 ;
    END
  END west_obs_data[21]
  PIN west_obs_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.144 0.4 132.168 ;
    END
  END west_obs_data[22]
  PIN west_obs_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.568 0.4 131.592 ;
    END
  END west_obs_data[23]
  PIN west_obs_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.04 0.4 131.064 ;
    END
  END west_obs_data[24]
  PIN west_obs_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.464 0.4 130.488 ;
    END
  END west_obs_data[25]
  PIN west_obs_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.936 0.4 129.96 ;
    END
  END west_obs_data[26]
  PIN west_obs_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.408 0.4 129.432 ;
    END
  END west_obs_data[27]
  PIN west_obs_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 143.088 0.4 143.112 ;
    END
  END west_obs_data[2]
  PIN west_obs_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 142.512 0.4 142.536 ;
    END
  END west_obs_data[3]
  PIN west_obs_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 141.984 0.4 142.008 ;
    END
  END west_obs_data[4]
  PIN west_obs_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 141.408 0.4 141.432 ;
    END
  END west_obs_data[5]
  PIN west_obs_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.88 0.4 140.904 ;
    END
  END west_obs_data[6]
  PIN west_obs_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.352 0.4 140.376 ;
    END
  END west_obs_data[7]
  PIN west_obs_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 139.776 0.4 139.8 ;
    END
  END west_obs_data[8]
  PIN west_obs_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 139.248 0.4 139.272 ;
    END
  END west_obs_data[9]
  PIN west_obs_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.832 0.4 128.856 ;
    END
  END west_obs_valid
  PIN west_pkt_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.096 0.4 126.12 ;
    END
  END west_pkt_data[0]
  PIN west_pkt_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.624 0.4 120.648 ;
    END
  END west_pkt_data[10]
  PIN west_pkt_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.096 0.4 120.12 ;
    END
  END west_pkt_data[11]
  PIN west_pkt_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.52 0.4 119.544 ;
    END
  END west_pkt_data[12]
  PIN west_pkt_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.992 0.4 119.016 ;
    END
  END west_pkt_data[13]
  PIN west_pkt_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.464 0.4 118.488 ;
    END
  END west_pkt_data[14]
  PIN west_pkt_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.888 0.4 117.912 ;
    END
  END west_pkt_data[15]
  PIN west_pkt_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.568 0.4 125.592 ;
    END
  END west_pkt_data[1]
  PIN west_pkt_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.992 0.4 125.016 ;
    END
  END west_pkt_data[2]
  PIN west_pkt_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.464 0.4 124.488 ;
    END
  END west_pkt_data[3]
  PIN west_pkt_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.936 0.4 123.96 ;
    END
  END west_pkt_data[4]
  PIN west_pkt_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.36 0.4 123.384 ;
    END
  END west_pkt_data[5]
  PIN west_pkt_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.832 0.4 122.856 ;
    END
  END west_pkt_data[6]
  PIN west_pkt_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.256 0.4 122.28 ;
    END
  END west_pkt_data[7]
  PIN west_pkt_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.728 0.4 121.752 ;
    END
  END west_pkt_data[8]
  PIN west_pkt_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.2 0.4 121.224 ;
    END
  END west_pkt_data[9]
  PIN west_pkt_end
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.784 0.4 116.808 ;
    END
  END west_pkt_end
  PIN west_pkt_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.36 0.4 117.384 ;
    END
  END west_pkt_start
  PIN west_pkt_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.256 0.4 116.28 ;
    END
  END west_pkt_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  101.088 2.151 101.632 144.459 ;
        RECT  90.288 2.151 90.832 144.459 ;
        RECT  79.488 2.151 80.032 144.459 ;
        RECT  68.688 2.151 69.232 144.459 ;
        RECT  57.888 2.151 58.432 144.459 ;
        RECT  47.088 2.151 47.632 144.459 ;
        RECT  36.288 2.151 36.832 144.459 ;
        RECT  25.488 2.151 26.032 144.459 ;
        RECT  14.688 2.151 15.232 144.459 ;
        RECT  3.888 2.151 4.432 144.459 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  102.112 2.151 102.656 144.459 ;
        RECT  91.312 2.151 91.856 144.459 ;
        RECT  80.512 2.151 81.056 144.459 ;
        RECT  69.712 2.151 70.256 144.459 ;
        RECT  58.912 2.151 59.456 144.459 ;
        RECT  48.112 2.151 48.656 144.459 ;
        RECT  37.312 2.151 37.856 144.459 ;
        RECT  26.512 2.151 27.056 144.459 ;
        RECT  15.712 2.151 16.256 144.459 ;
        RECT  4.912 2.151 5.456 144.459 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 104.544 146.61 ;
    LAYER LVTP ;
     RECT  0 0 104.544 146.61 ;
    LAYER RVTN ;
     RECT  0 0 104.544 146.61 ;
    LAYER RVTP ;
     RECT  0 0 104.544 146.61 ;
    LAYER SLVTN ;
     RECT  0 0 104.544 146.61 ;
    LAYER SLVTP ;
     RECT  0 0 104.544 146.61 ;
    LAYER M1 ;
     RECT  0 0 104.544 146.61 ;
    LAYER M2 ;
     RECT  0 0 104.544 146.61 ;
    LAYER M3 ;
     RECT  0 0 104.544 146.61 ;
    LAYER M4 ;
     RECT  0 0 104.544 146.61 ;
    LAYER M5 ;
     RECT  0 0 104.544 146.61 ;
    LAYER M6 ;
     RECT  0 0 104.544 146.61 ;
    LAYER M7 ;
     RECT  0 0 104.544 146.61 ;
  END
END tic
END LIBRARY
