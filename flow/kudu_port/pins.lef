# outline and pins of kudu_port from the release 1.4 build (commit 2bd354e), written by scripts/lef_compare.py --write; the floorplan places the pins from it
MACRO kudu_port
  FOREIGN kudu_port 0 0 ;
  CLASS BLOCK ;
  SIZE 101.196 BY 58.86 ;
  PIN busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  48.384 0 48.402 0.037 ;
    END
  END busy
  PIN cfg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  17.856 0 17.874 0.037 ;
    END
  END cfg_addr[0]
  PIN cfg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  17.928 0 17.946 0.037 ;
    END
  END cfg_addr[1]
  PIN cfg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18 0 18.018 0.037 ;
    END
  END cfg_addr[2]
  PIN cfg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.072 0 18.09 0.037 ;
    END
  END cfg_addr[3]
  PIN cfg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.144 0 18.162 0.037 ;
    END
  END cfg_addr[4]
  PIN cfg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.216 0 18.234 0.037 ;
    END
  END cfg_addr[5]
  PIN cfg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.592 0 20.61 0.037 ;
    END
  END cfg_rdata[0]
  PIN cfg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.312 0 21.33 0.037 ;
    END
  END cfg_rdata[10]
  PIN cfg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.384 0 21.402 0.037 ;
    END
  END cfg_rdata[11]
  PIN cfg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.456 0 21.474 0.037 ;
    END
  END cfg_rdata[12]
  PIN cfg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.528 0 21.546 0.037 ;
    END
  END cfg_rdata[13]
  PIN cfg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.6 0 21.618 0.037 ;
    END
  END cfg_rdata[14]
  PIN cfg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.672 0 21.69 0.037 ;
    END
  END cfg_rdata[15]
  PIN cfg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.744 0 21.762 0.037 ;
    END
  END cfg_rdata[16]
  PIN cfg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.816 0 21.834 0.037 ;
    END
  END cfg_rdata[17]
  PIN cfg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.888 0 21.906 0.037 ;
    END
  END cfg_rdata[18]
  PIN cfg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.96 0 21.978 0.037 ;
    END
  END cfg_rdata[19]
  PIN cfg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.664 0 20.682 0.037 ;
    END
  END cfg_rdata[1]
  PIN cfg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.032 0 22.05 0.037 ;
    END
  END cfg_rdata[20]
  PIN cfg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.104 0 22.122 0.037 ;
    END
  END cfg_rdata[21]
  PIN cfg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.176 0 22.194 0.037 ;
    END
  END cfg_rdata[22]
  PIN cfg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.248 0 22.266 0.037 ;
    END
  END cfg_rdata[23]
  PIN cfg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.32 0 22.338 0.037 ;
    END
  END cfg_rdata[24]
  PIN cfg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.392 0 22.41 0.037 ;
    END
  END cfg_rdata[25]
  PIN cfg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.464 0 22.482 0.037 ;
    END
  END cfg_rdata[26]
  PIN cfg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.536 0 22.554 0.037 ;
    END
  END cfg_rdata[27]
  PIN cfg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.608 0 22.626 0.037 ;
    END
  END cfg_rdata[28]
  PIN cfg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.68 0 22.698 0.037 ;
    END
  END cfg_rdata[29]
  PIN cfg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.736 0 20.754 0.037 ;
    END
  END cfg_rdata[2]
  PIN cfg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.752 0 22.77 0.037 ;
    END
  END cfg_rdata[30]
  PIN cfg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.824 0 22.842 0.037 ;
    END
  END cfg_rdata[31]
  PIN cfg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.808 0 20.826 0.037 ;
    END
  END cfg_rdata[3]
  PIN cfg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.88 0 20.898 0.037 ;
    END
  END cfg_rdata[4]
  PIN cfg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.952 0 20.97 0.037 ;
    END
  END cfg_rdata[5]
  PIN cfg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.024 0 21.042 0.037 ;
    END
  END cfg_rdata[6]
  PIN cfg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.096 0 21.114 0.037 ;
    END
  END cfg_rdata[7]
  PIN cfg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.168 0 21.186 0.037 ;
    END
  END cfg_rdata[8]
  PIN cfg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.24 0 21.258 0.037 ;
    END
  END cfg_rdata[9]
  PIN cfg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  17.712 0 17.73 0.037 ;
    END
  END cfg_valid
  PIN cfg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.288 0 18.306 0.037 ;
    END
  END cfg_wdata[0]
  PIN cfg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.008 0 19.026 0.037 ;
    END
  END cfg_wdata[10]
  PIN cfg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.08 0 19.098 0.037 ;
    END
  END cfg_wdata[11]
  PIN cfg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.152 0 19.17 0.037 ;
    END
  END cfg_wdata[12]
  PIN cfg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.224 0 19.242 0.037 ;
    END
  END cfg_wdata[13]
  PIN cfg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.296 0 19.314 0.037 ;
    END
  END cfg_wdata[14]
  PIN cfg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.368 0 19.386 0.037 ;
    END
  END cfg_wdata[15]
  PIN cfg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.44 0 19.458 0.037 ;
    END
  END cfg_wdata[16]
  PIN cfg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.512 0 19.53 0.037 ;
    END
  END cfg_wdata[17]
  PIN cfg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.584 0 19.602 0.037 ;
    END
  END cfg_wdata[18]
  PIN cfg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.656 0 19.674 0.037 ;
    END
  END cfg_wdata[19]
  PIN cfg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.36 0 18.378 0.037 ;
    END
  END cfg_wdata[1]
  PIN cfg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.728 0 19.746 0.037 ;
    END
  END cfg_wdata[20]
  PIN cfg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.8 0 19.818 0.037 ;
    END
  END cfg_wdata[21]
  PIN cfg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.872 0 19.89 0.037 ;
    END
  END cfg_wdata[22]
  PIN cfg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.944 0 19.962 0.037 ;
    END
  END cfg_wdata[23]
  PIN cfg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.016 0 20.034 0.037 ;
    END
  END cfg_wdata[24]
  PIN cfg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.088 0 20.106 0.037 ;
    END
  END cfg_wdata[25]
  PIN cfg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.16 0 20.178 0.037 ;
    END
  END cfg_wdata[26]
  PIN cfg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.232 0 20.25 0.037 ;
    END
  END cfg_wdata[27]
  PIN cfg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.304 0 20.322 0.037 ;
    END
  END cfg_wdata[28]
  PIN cfg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.376 0 20.394 0.037 ;
    END
  END cfg_wdata[29]
  PIN cfg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.432 0 18.45 0.037 ;
    END
  END cfg_wdata[2]
  PIN cfg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.448 0 20.466 0.037 ;
    END
  END cfg_wdata[30]
  PIN cfg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.52 0 20.538 0.037 ;
    END
  END cfg_wdata[31]
  PIN cfg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.504 0 18.522 0.037 ;
    END
  END cfg_wdata[3]
  PIN cfg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.576 0 18.594 0.037 ;
    END
  END cfg_wdata[4]
  PIN cfg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.648 0 18.666 0.037 ;
    END
  END cfg_wdata[5]
  PIN cfg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.72 0 18.738 0.037 ;
    END
  END cfg_wdata[6]
  PIN cfg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.792 0 18.81 0.037 ;
    END
  END cfg_wdata[7]
  PIN cfg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.864 0 18.882 0.037 ;
    END
  END cfg_wdata[8]
  PIN cfg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.936 0 18.954 0.037 ;
    END
  END cfg_wdata[9]
  PIN cfg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  17.784 0 17.802 0.037 ;
    END
  END cfg_write
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  51.552 0 51.57 0.037 ;
    END
  END core_clk
  PIN core_reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  48.312 0 48.33 0.037 ;
    END
  END core_reset
  PIN ing_desc[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.384 58.823 30.402 58.86 ;
    END
  END ing_desc[0]
  PIN ing_desc[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.104 58.823 31.122 58.86 ;
    END
  END ing_desc[10]
  PIN ing_desc[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.176 58.823 31.194 58.86 ;
    END
  END ing_desc[11]
  PIN ing_desc[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.248 58.823 31.266 58.86 ;
    END
  END ing_desc[12]
  PIN ing_desc[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.32 58.823 31.338 58.86 ;
    END
  END ing_desc[13]
  PIN ing_desc[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.392 58.823 31.41 58.86 ;
    END
  END ing_desc[14]
  PIN ing_desc[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.464 58.823 31.482 58.86 ;
    END
  END ing_desc[15]
  PIN ing_desc[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.536 58.823 31.554 58.86 ;
    END
  END ing_desc[16]
  PIN ing_desc[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.608 58.823 31.626 58.86 ;
    END
  END ing_desc[17]
  PIN ing_desc[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.68 58.823 31.698 58.86 ;
    END
  END ing_desc[18]
  PIN ing_desc[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.752 58.823 31.77 58.86 ;
    END
  END ing_desc[19]
  PIN ing_desc[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.456 58.823 30.474 58.86 ;
    END
  END ing_desc[1]
  PIN ing_desc[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.824 58.823 31.842 58.86 ;
    END
  END ing_desc[20]
  PIN ing_desc[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.896 58.823 31.914 58.86 ;
    END
  END ing_desc[21]
  PIN ing_desc[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.968 58.823 31.986 58.86 ;
    END
  END ing_desc[22]
  PIN ing_desc[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.04 58.823 32.058 58.86 ;
    END
  END ing_desc[23]
  PIN ing_desc[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.112 58.823 32.13 58.86 ;
    END
  END ing_desc[24]
  PIN ing_desc[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.184 58.823 32.202 58.86 ;
    END
  END ing_desc[25]
  PIN ing_desc[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.256 58.823 32.274 58.86 ;
    END
  END ing_desc[26]
  PIN ing_desc[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.328 58.823 32.346 58.86 ;
    END
  END ing_desc[27]
  PIN ing_desc[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.4 58.823 32.418 58.86 ;
    END
  END ing_desc[28]
  PIN ing_desc[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.472 58.823 32.49 58.86 ;
    END
  END ing_desc[29]
  PIN ing_desc[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.528 58.823 30.546 58.86 ;
    END
  END ing_desc[2]
  PIN ing_desc[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.544 58.823 32.562 58.86 ;
    END
  END ing_desc[30]
  PIN ing_desc[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.616 58.823 32.634 58.86 ;
    END
  END ing_desc[31]
  PIN ing_desc[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.904 58.823 32.922 58.86 ;
    END
  END ing_desc[32]
  PIN ing_desc[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.976 58.823 32.994 58.86 ;
    END
  END ing_desc[33]
  PIN ing_desc[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.048 58.823 33.066 58.86 ;
    END
  END ing_desc[34]
  PIN ing_desc[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.12 58.823 33.138 58.86 ;
    END
  END ing_desc[35]
  PIN ing_desc[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.192 58.823 33.21 58.86 ;
    END
  END ing_desc[36]
  PIN ing_desc[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.264 58.823 33.282 58.86 ;
    END
  END ing_desc[37]
  PIN ing_desc[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.336 58.823 33.354 58.86 ;
    END
  END ing_desc[38]
  PIN ing_desc[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.408 58.823 33.426 58.86 ;
    END
  END ing_desc[39]
  PIN ing_desc[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.6 58.823 30.618 58.86 ;
    END
  END ing_desc[3]
  PIN ing_desc[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.48 58.823 33.498 58.86 ;
    END
  END ing_desc[40]
  PIN ing_desc[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.552 58.823 33.57 58.86 ;
    END
  END ing_desc[41]
  PIN ing_desc[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.624 58.823 33.642 58.86 ;
    END
  END ing_desc[42]
  PIN ing_desc[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.696 58.823 33.714 58.86 ;
    END
  END ing_desc[43]
  PIN ing_desc[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.768 58.823 33.786 58.86 ;
    END
  END ing_desc[44]
  PIN ing_desc[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.84 58.823 33.858 58.86 ;
    END
  END ing_desc[45]
  PIN ing_desc[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.912 58.823 33.93 58.86 ;
    END
  END ing_desc[46]
  PIN ing_desc[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.984 58.823 34.002 58.86 ;
    END
  END ing_desc[47]
  PIN ing_desc[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.056 58.823 34.074 58.86 ;
    END
  END ing_desc[48]
  PIN ing_desc[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.128 58.823 34.146 58.86 ;
    END
  END ing_desc[49]
  PIN ing_desc[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.672 58.823 30.69 58.86 ;
    END
  END ing_desc[4]
  PIN ing_desc[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.2 58.823 34.218 58.86 ;
    END
  END ing_desc[50]
  PIN ing_desc[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.272 58.823 34.29 58.86 ;
    END
  END ing_desc[51]
  PIN ing_desc[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.344 58.823 34.362 58.86 ;
    END
  END ing_desc[52]
  PIN ing_desc[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.416 58.823 34.434 58.86 ;
    END
  END ing_desc[53]
  PIN ing_desc[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.488 58.823 34.506 58.86 ;
    END
  END ing_desc[54]
  PIN ing_desc[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.56 58.823 34.578 58.86 ;
    END
  END ing_desc[55]
  PIN ing_desc[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.632 58.823 34.65 58.86 ;
    END
  END ing_desc[56]
  PIN ing_desc[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.704 58.823 34.722 58.86 ;
    END
  END ing_desc[57]
  PIN ing_desc[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.776 58.823 34.794 58.86 ;
    END
  END ing_desc[58]
  PIN ing_desc[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.848 58.823 34.866 58.86 ;
    END
  END ing_desc[59]
  PIN ing_desc[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.744 58.823 30.762 58.86 ;
    END
  END ing_desc[5]
  PIN ing_desc[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.92 58.823 34.938 58.86 ;
    END
  END ing_desc[60]
  PIN ing_desc[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.992 58.823 35.01 58.86 ;
    END
  END ing_desc[61]
  PIN ing_desc[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.064 58.823 35.082 58.86 ;
    END
  END ing_desc[62]
  PIN ing_desc[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.136 58.823 35.154 58.86 ;
    END
  END ing_desc[63]
  PIN ing_desc[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.816 58.823 30.834 58.86 ;
    END
  END ing_desc[6]
  PIN ing_desc[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.888 58.823 30.906 58.86 ;
    END
  END ing_desc[7]
  PIN ing_desc[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.96 58.823 30.978 58.86 ;
    END
  END ing_desc[8]
  PIN ing_desc[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.032 58.823 31.05 58.86 ;
    END
  END ing_desc[9]
  PIN ing_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.76 58.823 32.778 58.86 ;
    END
  END ing_ready
  PIN ing_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.688 58.823 32.706 58.86 ;
    END
  END ing_valid
  PIN pipe_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  49.608 58.823 49.626 58.86 ;
    END
  END pipe_clk
  PIN pipe_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.832 58.823 32.85 58.86 ;
    END
  END pipe_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  48.528 0 48.546 0.037 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  85.896 58.823 85.914 58.86 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  85.968 58.823 85.986 58.86 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.04 58.823 86.058 58.86 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.112 58.823 86.13 58.86 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.184 58.823 86.202 58.86 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.256 58.823 86.274 58.86 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.328 58.823 86.346 58.86 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.4 58.823 86.418 58.86 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.472 58.823 86.49 58.86 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.544 58.823 86.562 58.86 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.616 58.823 86.634 58.86 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.688 58.823 86.706 58.86 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.76 58.823 86.778 58.86 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.832 58.823 86.85 58.86 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.904 58.823 86.922 58.86 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.976 58.823 86.994 58.86 ;
    END
  END scan_out[7]
  PIN time_now[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.896 0 22.914 0.037 ;
    END
  END time_now[0]
  PIN time_now[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.616 0 23.634 0.037 ;
    END
  END time_now[10]
  PIN time_now[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.688 0 23.706 0.037 ;
    END
  END time_now[11]
  PIN time_now[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.76 0 23.778 0.037 ;
    END
  END time_now[12]
  PIN time_now[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.832 0 23.85 0.037 ;
    END
  END time_now[13]
  PIN time_now[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.904 0 23.922 0.037 ;
    END
  END time_now[14]
  PIN time_now[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.976 0 23.994 0.037 ;
    END
  END time_now[15]
  PIN time_now[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.968 0 22.986 0.037 ;
    END
  END time_now[1]
  PIN time_now[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.04 0 23.058 0.037 ;
    END
  END time_now[2]
  PIN time_now[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.112 0 23.13 0.037 ;
    END
  END time_now[3]
  PIN time_now[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.184 0 23.202 0.037 ;
    END
  END time_now[4]
  PIN time_now[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.256 0 23.274 0.037 ;
    END
  END time_now[5]
  PIN time_now[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.328 0 23.346 0.037 ;
    END
  END time_now[6]
  PIN time_now[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.4 0 23.418 0.037 ;
    END
  END time_now[7]
  PIN time_now[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.472 0 23.49 0.037 ;
    END
  END time_now[8]
  PIN time_now[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.544 0 23.562 0.037 ;
    END
  END time_now[9]
  PIN wake
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  48.456 0 48.474 0.037 ;
    END
  END wake
  PIN xbar_credit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.512 0 64.53 0.037 ;
    END
  END xbar_credit[0]
  PIN xbar_credit[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.584 0 64.602 0.037 ;
    END
  END xbar_credit[1]
  PIN xbar_credit[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.656 0 64.674 0.037 ;
    END
  END xbar_credit[2]
  PIN xbar_credit[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.728 0 64.746 0.037 ;
    END
  END xbar_credit[3]
  PIN xbar_credit[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.8 0 64.818 0.037 ;
    END
  END xbar_credit[4]
  PIN xbar_credit[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.872 0 64.89 0.037 ;
    END
  END xbar_credit[5]
  PIN xbar_credit[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.944 0 64.962 0.037 ;
    END
  END xbar_credit[6]
  PIN xbar_credit[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.016 0 65.034 0.037 ;
    END
  END xbar_credit[7]
  PIN xbar_desc[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.16 0 65.178 0.037 ;
    END
  END xbar_desc[0]
  PIN xbar_desc[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.88 0 65.898 0.037 ;
    END
  END xbar_desc[10]
  PIN xbar_desc[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.952 0 65.97 0.037 ;
    END
  END xbar_desc[11]
  PIN xbar_desc[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.024 0 66.042 0.037 ;
    END
  END xbar_desc[12]
  PIN xbar_desc[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.096 0 66.114 0.037 ;
    END
  END xbar_desc[13]
  PIN xbar_desc[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.168 0 66.186 0.037 ;
    END
  END xbar_desc[14]
  PIN xbar_desc[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.24 0 66.258 0.037 ;
    END
  END xbar_desc[15]
  PIN xbar_desc[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.312 0 66.33 0.037 ;
    END
  END xbar_desc[16]
  PIN xbar_desc[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.384 0 66.402 0.037 ;
    END
  END xbar_desc[17]
  PIN xbar_desc[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.456 0 66.474 0.037 ;
    END
  END xbar_desc[18]
  PIN xbar_desc[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.528 0 66.546 0.037 ;
    END
  END xbar_desc[19]
  PIN xbar_desc[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.232 0 65.25 0.037 ;
    END
  END xbar_desc[1]
  PIN xbar_desc[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.6 0 66.618 0.037 ;
    END
  END xbar_desc[20]
  PIN xbar_desc[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.672 0 66.69 0.037 ;
    END
  END xbar_desc[21]
  PIN xbar_desc[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.744 0 66.762 0.037 ;
    END
  END xbar_desc[22]
  PIN xbar_desc[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.816 0 66.834 0.037 ;
    END
  END xbar_desc[23]
  PIN xbar_desc[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.888 0 66.906 0.037 ;
    END
  END xbar_desc[24]
  PIN xbar_desc[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.96 0 66.978 0.037 ;
    END
  END xbar_desc[25]
  PIN xbar_desc[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.032 0 67.05 0.037 ;
    END
  END xbar_desc[26]
  PIN xbar_desc[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.104 0 67.122 0.037 ;
    END
  END xbar_desc[27]
  PIN xbar_desc[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.176 0 67.194 0.037 ;
    END
  END xbar_desc[28]
  PIN xbar_desc[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.248 0 67.266 0.037 ;
    END
  END xbar_desc[29]
  PIN xbar_desc[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.304 0 65.322 0.037 ;
    END
  END xbar_desc[2]
  PIN xbar_desc[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.32 0 67.338 0.037 ;
    END
  END xbar_desc[30]
  PIN xbar_desc[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.392 0 67.41 0.037 ;
    END
  END xbar_desc[31]
  PIN xbar_desc[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.464 0 67.482 0.037 ;
    END
  END xbar_desc[32]
  PIN xbar_desc[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.536 0 67.554 0.037 ;
    END
  END xbar_desc[33]
  PIN xbar_desc[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.608 0 67.626 0.037 ;
    END
  END xbar_desc[34]
  PIN xbar_desc[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.68 0 67.698 0.037 ;
    END
  END xbar_desc[35]
  PIN xbar_desc[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.752 0 67.77 0.037 ;
    END
  END xbar_desc[36]
  PIN xbar_desc[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.824 0 67.842 0.037 ;
    END
  END xbar_desc[37]
  PIN xbar_desc[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.896 0 67.914 0.037 ;
    END
  END xbar_desc[38]
  PIN xbar_desc[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.968 0 67.986 0.037 ;
    END
  END xbar_desc[39]
  PIN xbar_desc[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.376 0 65.394 0.037 ;
    END
  END xbar_desc[3]
  PIN xbar_desc[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.04 0 68.058 0.037 ;
    END
  END xbar_desc[40]
  PIN xbar_desc[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.112 0 68.13 0.037 ;
    END
  END xbar_desc[41]
  PIN xbar_desc[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.184 0 68.202 0.037 ;
    END
  END xbar_desc[42]
  PIN xbar_desc[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.256 0 68.274 0.037 ;
    END
  END xbar_desc[43]
  PIN xbar_desc[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.328 0 68.346 0.037 ;
    END
  END xbar_desc[44]
  PIN xbar_desc[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.4 0 68.418 0.037 ;
    END
  END xbar_desc[45]
  PIN xbar_desc[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.472 0 68.49 0.037 ;
    END
  END xbar_desc[46]
  PIN xbar_desc[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.544 0 68.562 0.037 ;
    END
  END xbar_desc[47]
  PIN xbar_desc[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.616 0 68.634 0.037 ;
    END
  END xbar_desc[48]
  PIN xbar_desc[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.688 0 68.706 0.037 ;
    END
  END xbar_desc[49]
  PIN xbar_desc[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.448 0 65.466 0.037 ;
    END
  END xbar_desc[4]
  PIN xbar_desc[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.76 0 68.778 0.037 ;
    END
  END xbar_desc[50]
  PIN xbar_desc[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.832 0 68.85 0.037 ;
    END
  END xbar_desc[51]
  PIN xbar_desc[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.904 0 68.922 0.037 ;
    END
  END xbar_desc[52]
  PIN xbar_desc[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.976 0 68.994 0.037 ;
    END
  END xbar_desc[53]
  PIN xbar_desc[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.048 0 69.066 0.037 ;
    END
  END xbar_desc[54]
  PIN xbar_desc[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.12 0 69.138 0.037 ;
    END
  END xbar_desc[55]
  PIN xbar_desc[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.192 0 69.21 0.037 ;
    END
  END xbar_desc[56]
  PIN xbar_desc[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.264 0 69.282 0.037 ;
    END
  END xbar_desc[57]
  PIN xbar_desc[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.336 0 69.354 0.037 ;
    END
  END xbar_desc[58]
  PIN xbar_desc[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.408 0 69.426 0.037 ;
    END
  END xbar_desc[59]
  PIN xbar_desc[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.52 0 65.538 0.037 ;
    END
  END xbar_desc[5]
  PIN xbar_desc[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.48 0 69.498 0.037 ;
    END
  END xbar_desc[60]
  PIN xbar_desc[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.552 0 69.57 0.037 ;
    END
  END xbar_desc[61]
  PIN xbar_desc[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.624 0 69.642 0.037 ;
    END
  END xbar_desc[62]
  PIN xbar_desc[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.696 0 69.714 0.037 ;
    END
  END xbar_desc[63]
  PIN xbar_desc[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.592 0 65.61 0.037 ;
    END
  END xbar_desc[6]
  PIN xbar_desc[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.664 0 65.682 0.037 ;
    END
  END xbar_desc[7]
  PIN xbar_desc[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.736 0 65.754 0.037 ;
    END
  END xbar_desc[8]
  PIN xbar_desc[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.808 0 65.826 0.037 ;
    END
  END xbar_desc[9]
  PIN xbar_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.088 0 65.106 0.037 ;
    END
  END xbar_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  98.736 58.836 98.856 58.86 ;
        RECT  98.736 0 98.856 0.024 ;
        RECT  98.736 0 98.856 58.86 ;
        RECT  92.736 58.836 92.856 58.86 ;
        RECT  92.736 0 92.856 0.024 ;
        RECT  92.736 0 92.856 58.86 ;
        RECT  86.736 58.836 86.856 58.86 ;
        RECT  86.736 0 86.856 0.024 ;
        RECT  86.736 0 86.856 58.86 ;
        RECT  80.736 58.836 80.856 58.86 ;
        RECT  80.736 0 80.856 0.024 ;
        RECT  80.736 0 80.856 58.86 ;
        RECT  74.736 58.836 74.856 58.86 ;
        RECT  74.736 0 74.856 0.024 ;
        RECT  74.736 0 74.856 58.86 ;
        RECT  68.736 58.836 68.856 58.86 ;
        RECT  68.736 0 68.856 0.024 ;
        RECT  68.736 0 68.856 58.86 ;
        RECT  62.736 58.836 62.856 58.86 ;
        RECT  62.736 0 62.856 0.024 ;
        RECT  62.736 0 62.856 58.86 ;
        RECT  56.736 58.836 56.856 58.86 ;
        RECT  56.736 0 56.856 0.024 ;
        RECT  56.736 0 56.856 58.86 ;
        RECT  50.736 58.836 50.856 58.86 ;
        RECT  50.736 0 50.856 0.024 ;
        RECT  50.736 0 50.856 58.86 ;
        RECT  44.736 58.836 44.856 58.86 ;
        RECT  44.736 0 44.856 0.024 ;
        RECT  44.736 0 44.856 58.86 ;
        RECT  38.736 58.836 38.856 58.86 ;
        RECT  38.736 0 38.856 0.024 ;
        RECT  38.736 0 38.856 58.86 ;
        RECT  32.736 58.836 32.856 58.86 ;
        RECT  32.736 0 32.856 0.024 ;
        RECT  32.736 0 32.856 58.86 ;
        RECT  26.736 58.836 26.856 58.86 ;
        RECT  26.736 0 26.856 0.024 ;
        RECT  26.736 0 26.856 58.86 ;
        RECT  20.736 58.836 20.856 58.86 ;
        RECT  20.736 0 20.856 0.024 ;
        RECT  20.736 0 20.856 58.86 ;
        RECT  14.736 58.836 14.856 58.86 ;
        RECT  14.736 0 14.856 0.024 ;
        RECT  14.736 0 14.856 58.86 ;
        RECT  8.736 58.836 8.856 58.86 ;
        RECT  8.736 0 8.856 0.024 ;
        RECT  8.736 0 8.856 58.86 ;
        RECT  2.736 58.836 2.856 58.86 ;
        RECT  2.736 0 2.856 0.024 ;
        RECT  2.736 0 2.856 58.86 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  98.52 58.836 98.64 58.86 ;
        RECT  98.52 0 98.64 0.024 ;
        RECT  98.52 0 98.64 58.86 ;
        RECT  92.52 58.836 92.64 58.86 ;
        RECT  92.52 0 92.64 0.024 ;
        RECT  92.52 0 92.64 58.86 ;
        RECT  86.52 58.836 86.64 58.86 ;
        RECT  86.52 0 86.64 0.024 ;
        RECT  86.52 0 86.64 58.86 ;
        RECT  80.52 58.836 80.64 58.86 ;
        RECT  80.52 0 80.64 0.024 ;
        RECT  80.52 0 80.64 58.86 ;
        RECT  74.52 58.836 74.64 58.86 ;
        RECT  74.52 0 74.64 0.024 ;
        RECT  74.52 0 74.64 58.86 ;
        RECT  68.52 58.836 68.64 58.86 ;
        RECT  68.52 0 68.64 0.024 ;
        RECT  68.52 0 68.64 58.86 ;
        RECT  62.52 58.836 62.64 58.86 ;
        RECT  62.52 0 62.64 0.024 ;
        RECT  62.52 0 62.64 58.86 ;
        RECT  56.52 58.836 56.64 58.86 ;
        RECT  56.52 0 56.64 0.024 ;
        RECT  56.52 0 56.64 58.86 ;
        RECT  50.52 58.836 50.64 58.86 ;
        RECT  50.52 0 50.64 0.024 ;
        RECT  50.52 0 50.64 58.86 ;
        RECT  44.52 58.836 44.64 58.86 ;
        RECT  44.52 0 44.64 0.024 ;
        RECT  44.52 0 44.64 58.86 ;
        RECT  38.52 58.836 38.64 58.86 ;
        RECT  38.52 0 38.64 0.024 ;
        RECT  38.52 0 38.64 58.86 ;
        RECT  32.52 58.836 32.64 58.86 ;
        RECT  32.52 0 32.64 0.024 ;
        RECT  32.52 0 32.64 58.86 ;
        RECT  26.52 58.836 26.64 58.86 ;
        RECT  26.52 0 26.64 0.024 ;
        RECT  26.52 0 26.64 58.86 ;
        RECT  20.52 58.836 20.64 58.86 ;
        RECT  20.52 0 20.64 0.024 ;
        RECT  20.52 0 20.64 58.86 ;
        RECT  14.52 58.836 14.64 58.86 ;
        RECT  14.52 0 14.64 0.024 ;
        RECT  14.52 0 14.64 58.86 ;
        RECT  8.52 58.836 8.64 58.86 ;
        RECT  8.52 0 8.64 0.024 ;
        RECT  8.52 0 8.64 58.86 ;
        RECT  2.52 58.836 2.64 58.86 ;
        RECT  2.52 0 2.64 0.024 ;
        RECT  2.52 0 2.64 58.86 ;
    END
  END VSS
END kudu_port
