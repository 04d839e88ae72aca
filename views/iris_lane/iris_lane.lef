# written by flow/iris_lane/final_views.tcl from the final lane (make views)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO iris_lane
  FOREIGN iris_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 100.764 BY 159.84 ;
  PIN cfg_rm[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.36 159.756 63.384 159.84 ;
    END
  END cfg_rm[0]
  PIN cfg_rm[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.264 159.756 63.288 159.84 ;
    END
  END cfg_rm[1]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.352 159.756 50.376 159.84 ;
    END
  END clk
  PIN crd_ld
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.44 159.756 37.464 159.84 ;
    END
  END crd_ld
  PIN crd_opq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.168 159.756 63.192 159.84 ;
    END
  END crd_opq
  PIN iss_dst[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.072 159.756 63.096 159.84 ;
    END
  END iss_dst[0]
  PIN iss_dst[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.88 159.756 62.904 159.84 ;
    END
  END iss_dst[1]
  PIN iss_dst[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.976 159.756 63 159.84 ;
    END
  END iss_dst[2]
  PIN iss_dst[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.536 159.756 61.56 159.84 ;
    END
  END iss_dst[3]
  PIN iss_dst[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.784 159.756 62.808 159.84 ;
    END
  END iss_dst[4]
  PIN iss_dst[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.688 159.756 62.712 159.84 ;
    END
  END iss_dst[5]
  PIN iss_elem64
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.592 159.756 62.616 159.84 ;
    END
  END iss_elem64
  PIN iss_entry[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.496 159.756 62.52 159.84 ;
    END
  END iss_entry[0]
  PIN iss_entry[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.4 159.756 62.424 159.84 ;
    END
  END iss_entry[1]
  PIN iss_entry[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.304 159.756 62.328 159.84 ;
    END
  END iss_entry[2]
  PIN iss_entry[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.208 159.756 62.232 159.84 ;
    END
  END iss_entry[3]
  PIN iss_func[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.112 159.756 62.136 159.84 ;
    END
  END iss_func[0]
  PIN iss_func[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.016 159.756 62.04 159.84 ;
    END
  END iss_func[1]
  PIN iss_func[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.92 159.756 61.944 159.84 ;
    END
  END iss_func[2]
  PIN iss_func[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.824 159.756 61.848 159.84 ;
    END
  END iss_func[3]
  PIN iss_kind[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.728 159.756 61.752 159.84 ;
    END
  END iss_kind[0]
  PIN iss_kind[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.632 159.756 61.656 159.84 ;
    END
  END iss_kind[1]
  PIN iss_seg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.536 159.756 37.56 159.84 ;
    END
  END iss_seg[0]
  PIN iss_seg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.4 159.756 38.424 159.84 ;
    END
  END iss_seg[1]
  PIN iss_seg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.36 159.756 39.384 159.84 ;
    END
  END iss_seg[2]
  PIN iss_seg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.632 159.756 37.656 159.84 ;
    END
  END iss_seg[3]
  PIN iss_seg[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.728 159.756 37.752 159.84 ;
    END
  END iss_seg[4]
  PIN iss_src0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.184 159.756 53.208 159.84 ;
    END
  END iss_src0[0]
  PIN iss_src0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.472 159.756 53.496 159.84 ;
    END
  END iss_src0[1]
  PIN iss_src0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.32 159.756 52.344 159.84 ;
    END
  END iss_src0[2]
  PIN iss_src0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.512 159.756 52.536 159.84 ;
    END
  END iss_src0[3]
  PIN iss_src0[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.416 159.756 52.44 159.84 ;
    END
  END iss_src0[4]
  PIN iss_src0[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.896 159.756 52.92 159.84 ;
    END
  END iss_src0[5]
  PIN iss_src1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.352 159.756 56.376 159.84 ;
    END
  END iss_src1[0]
  PIN iss_src1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.256 159.756 56.28 159.84 ;
    END
  END iss_src1[1]
  PIN iss_src1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.64 159.756 56.664 159.84 ;
    END
  END iss_src1[2]
  PIN iss_src1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.832 159.756 56.856 159.84 ;
    END
  END iss_src1[3]
  PIN iss_src1[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.544 159.756 56.568 159.84 ;
    END
  END iss_src1[4]
  PIN iss_src1[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.928 159.756 56.952 159.84 ;
    END
  END iss_src1[5]
  PIN iss_src2[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.84 159.756 51.864 159.84 ;
    END
  END iss_src2[0]
  PIN iss_src2[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.456 159.756 51.48 159.84 ;
    END
  END iss_src2[1]
  PIN iss_src2[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.168 159.756 51.192 159.84 ;
    END
  END iss_src2[2]
  PIN iss_src2[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.688 159.756 50.712 159.84 ;
    END
  END iss_src2[3]
  PIN iss_src2[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.784 159.756 50.808 159.84 ;
    END
  END iss_src2[4]
  PIN iss_src2[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.88 159.756 50.904 159.84 ;
    END
  END iss_src2[5]
  PIN iss_src_used[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.44 159.756 61.464 159.84 ;
    END
  END iss_src_used[0]
  PIN iss_src_used[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.344 159.756 61.368 159.84 ;
    END
  END iss_src_used[1]
  PIN iss_src_used[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.248 159.756 61.272 159.84 ;
    END
  END iss_src_used[2]
  PIN iss_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.152 159.756 61.176 159.84 ;
    END
  END iss_valid
  PIN ld_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.824 159.756 37.848 159.84 ;
    END
  END ld_data[0]
  PIN ld_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.92 159.756 37.944 159.84 ;
    END
  END ld_data[10]
  PIN ld_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.016 159.756 38.04 159.84 ;
    END
  END ld_data[11]
  PIN ld_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.112 159.756 38.136 159.84 ;
    END
  END ld_data[12]
  PIN ld_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.208 159.756 38.232 159.84 ;
    END
  END ld_data[13]
  PIN ld_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.304 159.756 38.328 159.84 ;
    END
  END ld_data[14]
  PIN ld_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.496 159.756 38.52 159.84 ;
    END
  END ld_data[15]
  PIN ld_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.592 159.756 38.616 159.84 ;
    END
  END ld_data[16]
  PIN ld_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.688 159.756 38.712 159.84 ;
    END
  END ld_data[17]
  PIN ld_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.784 159.756 38.808 159.84 ;
    END
  END ld_data[18]
  PIN ld_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.88 159.756 38.904 159.84 ;
    END
  END ld_data[19]
  PIN ld_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.976 159.756 39 159.84 ;
    END
  END ld_data[1]
  PIN ld_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.072 159.756 39.096 159.84 ;
    END
  END ld_data[20]
  PIN ld_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.168 159.756 39.192 159.84 ;
    END
  END ld_data[21]
  PIN ld_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.264 159.756 39.288 159.84 ;
    END
  END ld_data[22]
  PIN ld_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.456 159.756 39.48 159.84 ;
    END
  END ld_data[23]
  PIN ld_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.552 159.756 39.576 159.84 ;
    END
  END ld_data[24]
  PIN ld_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.648 159.756 39.672 159.84 ;
    END
  END ld_data[25]
  PIN ld_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.744 159.756 39.768 159.84 ;
    END
  END ld_data[26]
  PIN ld_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.84 159.756 39.864 159.84 ;
    END
  END ld_data[27]
  PIN ld_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.936 159.756 39.96 159.84 ;
    END
  END ld_data[28]
  PIN ld_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.032 159.756 40.056 159.84 ;
    END
  END ld_data[29]
  PIN ld_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.128 159.756 40.152 159.84 ;
    END
  END ld_data[2]
  PIN ld_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.224 159.756 40.248 159.84 ;
    END
  END ld_data[30]
  PIN ld_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.32 159.756 40.344 159.84 ;
    END
  END ld_data[31]
  PIN ld_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.416 159.756 40.44 159.84 ;
    END
  END ld_data[32]
  PIN ld_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.512 159.756 40.536 159.84 ;
    END
  END ld_data[33]
  PIN ld_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.608 159.756 40.632 159.84 ;
    END
  END ld_data[34]
  PIN ld_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.704 159.756 40.728 159.84 ;
    END
  END ld_data[35]
  PIN ld_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.8 159.756 40.824 159.84 ;
    END
  END ld_data[36]
  PIN ld_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.896 159.756 40.92 159.84 ;
    END
  END ld_data[37]
  PIN ld_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.992 159.756 41.016 159.84 ;
    END
  END ld_data[38]
  PIN ld_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.088 159.756 41.112 159.84 ;
    END
  END ld_data[39]
  PIN ld_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.184 159.756 41.208 159.84 ;
    END
  END ld_data[3]
  PIN ld_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.28 159.756 41.304 159.84 ;
    END
  END ld_data[40]
  PIN ld_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.376 159.756 41.4 159.84 ;
    END
  END ld_data[41]
  PIN ld_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.472 159.756 41.496 159.84 ;
    END
  END ld_data[42]
  PIN ld_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.568 159.756 41.592 159.84 ;
    END
  END ld_data[43]
  PIN ld_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.664 159.756 41.688 159.84 ;
    END
  END ld_data[44]
  PIN ld_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.76 159.756 41.784 159.84 ;
    END
  END ld_data[45]
  PIN ld_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.856 159.756 41.88 159.84 ;
    END
  END ld_data[46]
  PIN ld_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.952 159.756 41.976 159.84 ;
    END
  END ld_data[47]
  PIN ld_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.048 159.756 42.072 159.84 ;
    END
  END ld_data[48]
  PIN ld_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.144 159.756 42.168 159.84 ;
    END
  END ld_data[49]
  PIN ld_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.24 159.756 42.264 159.84 ;
    END
  END ld_data[4]
  PIN ld_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.336 159.756 42.36 159.84 ;
    END
  END ld_data[50]
  PIN ld_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.432 159.756 42.456 159.84 ;
    END
  END ld_data[51]
  PIN ld_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.528 159.756 42.552 159.84 ;
    END
  END ld_data[52]
  PIN ld_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.624 159.756 42.648 159.84 ;
    END
  END ld_data[53]
  PIN ld_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.72 159.756 42.744 159.84 ;
    END
  END ld_data[54]
  PIN ld_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.816 159.756 42.84 159.84 ;
    END
  END ld_data[55]
  PIN ld_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.912 159.756 42.936 159.84 ;
    END
  END ld_data[56]
  PIN ld_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.008 159.756 43.032 159.84 ;
    END
  END ld_data[57]
  PIN ld_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.104 159.756 43.128 159.84 ;
    END
  END ld_data[58]
  PIN ld_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.2 159.756 43.224 159.84 ;
    END
  END ld_data[59]
  PIN ld_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.296 159.756 43.32 159.84 ;
    END
  END ld_data[5]
  PIN ld_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.392 159.756 43.416 159.84 ;
    END
  END ld_data[60]
  PIN ld_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.488 159.756 43.512 159.84 ;
    END
  END ld_data[61]
  PIN ld_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.584 159.756 43.608 159.84 ;
    END
  END ld_data[62]
  PIN ld_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.68 159.756 43.704 159.84 ;
    END
  END ld_data[63]
  PIN ld_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.776 159.756 43.8 159.84 ;
    END
  END ld_data[6]
  PIN ld_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.872 159.756 43.896 159.84 ;
    END
  END ld_data[7]
  PIN ld_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.968 159.756 43.992 159.84 ;
    END
  END ld_data[8]
  PIN ld_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.064 159.756 44.088 159.84 ;
    END
  END ld_data[9]
  PIN ld_dst[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.16 159.756 44.184 159.84 ;
    END
  END ld_dst[0]
  PIN ld_dst[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.256 159.756 44.28 159.84 ;
    END
  END ld_dst[1]
  PIN ld_dst[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.352 159.756 44.376 159.84 ;
    END
  END ld_dst[2]
  PIN ld_dst[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.448 159.756 44.472 159.84 ;
    END
  END ld_dst[3]
  PIN ld_dst[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.544 159.756 44.568 159.84 ;
    END
  END ld_dst[4]
  PIN ld_dst[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.64 159.756 44.664 159.84 ;
    END
  END ld_dst[5]
  PIN ld_lqid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.736 159.756 44.76 159.84 ;
    END
  END ld_lqid[0]
  PIN ld_lqid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.832 159.756 44.856 159.84 ;
    END
  END ld_lqid[1]
  PIN ld_lqid[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.928 159.756 44.952 159.84 ;
    END
  END ld_lqid[2]
  PIN ld_lqid[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.024 159.756 45.048 159.84 ;
    END
  END ld_lqid[3]
  PIN ld_mask[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.12 159.756 45.144 159.84 ;
    END
  END ld_mask[0]
  PIN ld_mask[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.216 159.756 45.24 159.84 ;
    END
  END ld_mask[1]
  PIN ld_mask[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.312 159.756 45.336 159.84 ;
    END
  END ld_mask[2]
  PIN ld_mask[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.408 159.756 45.432 159.84 ;
    END
  END ld_mask[3]
  PIN ld_mask[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.504 159.756 45.528 159.84 ;
    END
  END ld_mask[4]
  PIN ld_mask[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.6 159.756 45.624 159.84 ;
    END
  END ld_mask[5]
  PIN ld_mask[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.696 159.756 45.72 159.84 ;
    END
  END ld_mask[6]
  PIN ld_mask[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.792 159.756 45.816 159.84 ;
    END
  END ld_mask[7]
  PIN ld_rmw
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.888 159.756 45.912 159.84 ;
    END
  END ld_rmw
  PIN ld_seg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.984 159.756 46.008 159.84 ;
    END
  END ld_seg[0]
  PIN ld_seg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.08 159.756 46.104 159.84 ;
    END
  END ld_seg[1]
  PIN ld_seg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.176 159.756 46.2 159.84 ;
    END
  END ld_seg[2]
  PIN ld_seg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.272 159.756 46.296 159.84 ;
    END
  END ld_seg[3]
  PIN ld_seg[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.368 159.756 46.392 159.84 ;
    END
  END ld_seg[4]
  PIN ld_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.464 159.756 46.488 159.84 ;
    END
  END ld_valid
  PIN rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.056 159.756 61.08 159.84 ;
    END
  END rst
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.072 159.756 51.096 159.84 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.56 159.756 46.584 159.84 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.656 159.756 46.68 159.84 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.224 159.756 52.248 159.84 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.96 159.756 60.984 159.84 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.208 159.756 50.232 159.84 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.496 159.756 50.52 159.84 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.304 159.756 50.328 159.84 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.4 159.756 50.424 159.84 ;
    END
  END scan_out[3]
  PIN st_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.864 159.756 60.888 159.84 ;
    END
  END st_data[0]
  PIN st_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.768 159.756 60.792 159.84 ;
    END
  END st_data[10]
  PIN st_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.672 159.756 60.696 159.84 ;
    END
  END st_data[11]
  PIN st_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.576 159.756 60.6 159.84 ;
    END
  END st_data[12]
  PIN st_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.48 159.756 60.504 159.84 ;
    END
  END st_data[13]
  PIN st_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.384 159.756 60.408 159.84 ;
    END
  END st_data[14]
  PIN st_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.288 159.756 60.312 159.84 ;
    END
  END st_data[15]
  PIN st_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.192 159.756 60.216 159.84 ;
    END
  END st_data[16]
  PIN st_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.096 159.756 60.12 159.84 ;
    END
  END st_data[17]
  PIN st_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60 159.756 60.024 159.84 ;
    END
  END st_data[18]
  PIN st_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.904 159.756 59.928 159.84 ;
    END
  END st_data[19]
  PIN st_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.808 159.756 59.832 159.84 ;
    END
  END st_data[1]
  PIN st_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.712 159.756 59.736 159.84 ;
    END
  END st_data[20]
  PIN st_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.616 159.756 59.64 159.84 ;
    END
  END st_data[21]
  PIN st_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.52 159.756 59.544 159.84 ;
    END
  END st_data[22]
  PIN st_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.424 159.756 59.448 159.84 ;
    END
  END st_data[23]
  PIN st_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.328 159.756 59.352 159.84 ;
    END
  END st_data[24]
  PIN st_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.232 159.756 59.256 159.84 ;
    END
  END st_data[25]
  PIN st_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.136 159.756 59.16 159.84 ;
    END
  END st_data[26]
  PIN st_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.04 159.756 59.064 159.84 ;
    END
  END st_data[27]
  PIN st_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.944 159.756 58.968 159.84 ;
    END
  END st_data[28]
  PIN st_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.848 159.756 58.872 159.84 ;
    END
  END st_data[29]
  PIN st_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.752 159.756 58.776 159.84 ;
    END
  END st_data[2]
  PIN st_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.656 159.756 58.68 159.84 ;
    END
  END st_data[30]
  PIN st_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.56 159.756 58.584 159.84 ;
    END
  END st_data[31]
  PIN st_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.464 159.756 58.488 159.84 ;
    END
  END st_data[32]
  PIN st_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.368 159.756 58.392 159.84 ;
    END
  END st_data[33]
  PIN st_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.272 159.756 58.296 159.84 ;
    END
  END st_data[34]
  PIN st_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.176 159.756 58.2 159.84 ;
    END
  END st_data[35]
  PIN st_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.08 159.756 58.104 159.84 ;
    END
  END st_data[36]
  PIN st_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.984 159.756 58.008 159.84 ;
    END
  END st_data[37]
  PIN st_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.888 159.756 57.912 159.84 ;
    END
  END st_data[38]
  PIN st_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.792 159.756 57.816 159.84 ;
    END
  END st_data[39]
  PIN st_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.696 159.756 57.72 159.84 ;
    END
  END st_data[3]
  PIN st_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.6 159.756 57.624 159.84 ;
    END
  END st_data[40]
  PIN st_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.504 159.756 57.528 159.84 ;
    END
  END st_data[41]
  PIN st_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.408 159.756 57.432 159.84 ;
    END
  END st_data[42]
  PIN st_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.312 159.756 57.336 159.84 ;
    END
  END st_data[43]
  PIN st_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.216 159.756 57.24 159.84 ;
    END
  END st_data[44]
  PIN st_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.12 159.756 57.144 159.84 ;
    END
  END st_data[45]
  PIN st_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.024 159.756 57.048 159.84 ;
    END
  END st_data[46]
  PIN st_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.736 159.756 56.76 159.84 ;
    END
  END st_data[47]
  PIN st_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.448 159.756 56.472 159.84 ;
    END
  END st_data[48]
  PIN st_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.16 159.756 56.184 159.84 ;
    END
  END st_data[49]
  PIN st_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.064 159.756 56.088 159.84 ;
    END
  END st_data[4]
  PIN st_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.968 159.756 55.992 159.84 ;
    END
  END st_data[50]
  PIN st_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.872 159.756 55.896 159.84 ;
    END
  END st_data[51]
  PIN st_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.776 159.756 55.8 159.84 ;
    END
  END st_data[52]
  PIN st_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.68 159.756 55.704 159.84 ;
    END
  END st_data[53]
  PIN st_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.584 159.756 55.608 159.84 ;
    END
  END st_data[54]
  PIN st_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.488 159.756 55.512 159.84 ;
    END
  END st_data[55]
  PIN st_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.392 159.756 55.416 159.84 ;
    END
  END st_data[56]
  PIN st_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.296 159.756 55.32 159.84 ;
    END
  END st_data[57]
  PIN st_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.2 159.756 55.224 159.84 ;
    END
  END st_data[58]
  PIN st_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.104 159.756 55.128 159.84 ;
    END
  END st_data[59]
  PIN st_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.008 159.756 55.032 159.84 ;
    END
  END st_data[5]
  PIN st_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.912 159.756 54.936 159.84 ;
    END
  END st_data[60]
  PIN st_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.816 159.756 54.84 159.84 ;
    END
  END st_data[61]
  PIN st_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.72 159.756 54.744 159.84 ;
    END
  END st_data[62]
  PIN st_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.624 159.756 54.648 159.84 ;
    END
  END st_data[63]
  PIN st_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.528 159.756 54.552 159.84 ;
    END
  END st_data[6]
  PIN st_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.432 159.756 54.456 159.84 ;
    END
  END st_data[7]
  PIN st_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.336 159.756 54.36 159.84 ;
    END
  END st_data[8]
  PIN st_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.24 159.756 54.264 159.84 ;
    END
  END st_data[9]
  PIN st_entry[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.144 159.756 54.168 159.84 ;
    END
  END st_entry[0]
  PIN st_entry[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.048 159.756 54.072 159.84 ;
    END
  END st_entry[1]
  PIN st_entry[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.952 159.756 53.976 159.84 ;
    END
  END st_entry[2]
  PIN st_entry[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.856 159.756 53.88 159.84 ;
    END
  END st_entry[3]
  PIN st_seg[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.76 159.756 53.784 159.84 ;
    END
  END st_seg[0]
  PIN st_seg[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.664 159.756 53.688 159.84 ;
    END
  END st_seg[1]
  PIN st_seg[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.568 159.756 53.592 159.84 ;
    END
  END st_seg[2]
  PIN st_seg[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.376 159.756 53.4 159.84 ;
    END
  END st_seg[3]
  PIN st_seg[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.28 159.756 53.304 159.84 ;
    END
  END st_seg[4]
  PIN st_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.088 159.756 53.112 159.84 ;
    END
  END st_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.48 159.756 48.504 159.84 ;
    END
  END test_mode
  PIN wb_cmp_dst[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.992 159.756 53.016 159.84 ;
    END
  END wb_cmp_dst[0]
  PIN wb_cmp_dst[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.8 159.756 52.824 159.84 ;
    END
  END wb_cmp_dst[1]
  PIN wb_cmp_dst[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.704 159.756 52.728 159.84 ;
    END
  END wb_cmp_dst[2]
  PIN wb_cmp_dst[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.608 159.756 52.632 159.84 ;
    END
  END wb_cmp_dst[3]
  PIN wb_cmp_dst[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.128 159.756 52.152 159.84 ;
    END
  END wb_cmp_dst[4]
  PIN wb_cmp_dst[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.032 159.756 52.056 159.84 ;
    END
  END wb_cmp_dst[5]
  PIN wb_cmp_entry[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.936 159.756 51.96 159.84 ;
    END
  END wb_cmp_entry[0]
  PIN wb_cmp_entry[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.744 159.756 51.768 159.84 ;
    END
  END wb_cmp_entry[1]
  PIN wb_cmp_entry[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.648 159.756 51.672 159.84 ;
    END
  END wb_cmp_entry[2]
  PIN wb_cmp_entry[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.552 159.756 51.576 159.84 ;
    END
  END wb_cmp_entry[3]
  PIN wb_cmp_flags[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.264 159.756 51.288 159.84 ;
    END
  END wb_cmp_flags[0]
  PIN wb_cmp_flags[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.92 159.756 49.944 159.84 ;
    END
  END wb_cmp_flags[1]
  PIN wb_cmp_flags[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.752 159.756 46.776 159.84 ;
    END
  END wb_cmp_flags[2]
  PIN wb_cmp_flags[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.848 159.756 46.872 159.84 ;
    END
  END wb_cmp_flags[3]
  PIN wb_cmp_flags[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.36 159.756 51.384 159.84 ;
    END
  END wb_cmp_flags[4]
  PIN wb_cmp_seg[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.944 159.756 46.968 159.84 ;
    END
  END wb_cmp_seg[0]
  PIN wb_cmp_seg[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.04 159.756 47.064 159.84 ;
    END
  END wb_cmp_seg[1]
  PIN wb_cmp_seg[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.136 159.756 47.16 159.84 ;
    END
  END wb_cmp_seg[2]
  PIN wb_cmp_seg[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.232 159.756 47.256 159.84 ;
    END
  END wb_cmp_seg[3]
  PIN wb_cmp_seg[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.328 159.756 47.352 159.84 ;
    END
  END wb_cmp_seg[4]
  PIN wb_cmp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.424 159.756 47.448 159.84 ;
    END
  END wb_cmp_valid
  PIN wb_ld_lqid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.52 159.756 47.544 159.84 ;
    END
  END wb_ld_lqid[0]
  PIN wb_ld_lqid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.616 159.756 47.64 159.84 ;
    END
  END wb_ld_lqid[1]
  PIN wb_ld_lqid[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.712 159.756 47.736 159.84 ;
    END
  END wb_ld_lqid[2]
  PIN wb_ld_lqid[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.808 159.756 47.832 159.84 ;
    END
  END wb_ld_lqid[3]
  PIN wb_ld_seg[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.904 159.756 47.928 159.84 ;
    END
  END wb_ld_seg[0]
  PIN wb_ld_seg[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48 159.756 48.024 159.84 ;
    END
  END wb_ld_seg[1]
  PIN wb_ld_seg[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.096 159.756 48.12 159.84 ;
    END
  END wb_ld_seg[2]
  PIN wb_ld_seg[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.192 159.756 48.216 159.84 ;
    END
  END wb_ld_seg[3]
  PIN wb_ld_seg[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.288 159.756 48.312 159.84 ;
    END
  END wb_ld_seg[4]
  PIN wb_ld_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.384 159.756 48.408 159.84 ;
    END
  END wb_ld_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 158.433 99.684 158.721 ;
        RECT  1.08 153.033 99.684 153.321 ;
        RECT  1.08 147.633 99.684 147.921 ;
        RECT  1.08 142.233 99.684 142.521 ;
        RECT  1.08 136.833 99.684 137.121 ;
        RECT  1.08 131.433 99.684 131.721 ;
        RECT  1.08 126.033 99.684 126.321 ;
        RECT  1.08 120.633 99.684 120.921 ;
        RECT  1.08 115.233 99.684 115.521 ;
        RECT  1.08 109.833 99.684 110.121 ;
        RECT  1.08 104.433 99.684 104.721 ;
        RECT  1.08 99.033 99.684 99.321 ;
        RECT  1.08 93.633 99.684 93.921 ;
        RECT  1.08 88.233 99.684 88.521 ;
        RECT  1.08 82.833 99.684 83.121 ;
        RECT  1.08 77.433 99.684 77.721 ;
        RECT  1.08 72.033 99.684 72.321 ;
        RECT  1.08 66.633 99.684 66.921 ;
        RECT  1.08 61.233 99.684 61.521 ;
        RECT  1.08 55.833 99.684 56.121 ;
        RECT  1.08 50.433 99.684 50.721 ;
        RECT  1.08 45.033 99.684 45.321 ;
        RECT  1.08 39.633 99.684 39.921 ;
        RECT  1.08 34.233 99.684 34.521 ;
        RECT  1.08 28.833 99.684 29.121 ;
        RECT  1.08 23.433 99.684 23.721 ;
        RECT  1.08 18.033 99.684 18.321 ;
        RECT  1.08 12.633 99.684 12.921 ;
        RECT  1.08 7.233 99.684 7.521 ;
        RECT  1.08 1.833 99.684 2.121 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 158.049 99.684 158.337 ;
        RECT  1.08 152.649 99.684 152.937 ;
        RECT  1.08 147.249 99.684 147.537 ;
        RECT  1.08 141.849 99.684 142.137 ;
        RECT  1.08 136.449 99.684 136.737 ;
        RECT  1.08 131.049 99.684 131.337 ;
        RECT  1.08 125.649 99.684 125.937 ;
        RECT  1.08 120.249 99.684 120.537 ;
        RECT  1.08 114.849 99.684 115.137 ;
        RECT  1.08 109.449 99.684 109.737 ;
        RECT  1.08 104.049 99.684 104.337 ;
        RECT  1.08 98.649 99.684 98.937 ;
        RECT  1.08 93.249 99.684 93.537 ;
        RECT  1.08 87.849 99.684 88.137 ;
        RECT  1.08 82.449 99.684 82.737 ;
        RECT  1.08 77.049 99.684 77.337 ;
        RECT  1.08 71.649 99.684 71.937 ;
        RECT  1.08 66.249 99.684 66.537 ;
        RECT  1.08 60.849 99.684 61.137 ;
        RECT  1.08 55.449 99.684 55.737 ;
        RECT  1.08 50.049 99.684 50.337 ;
        RECT  1.08 44.649 99.684 44.937 ;
        RECT  1.08 39.249 99.684 39.537 ;
        RECT  1.08 33.849 99.684 34.137 ;
        RECT  1.08 28.449 99.684 28.737 ;
        RECT  1.08 23.049 99.684 23.337 ;
        RECT  1.08 17.649 99.684 17.937 ;
        RECT  1.08 12.249 99.684 12.537 ;
        RECT  1.08 6.849 99.684 7.137 ;
        RECT  1.08 1.449 99.684 1.737 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 100.764 159.84 ;
    LAYER LVTP ;
     RECT  0 0 100.764 159.84 ;
    LAYER RVTN ;
     RECT  0 0 100.764 159.84 ;
    LAYER RVTP ;
     RECT  0 0 100.764 159.84 ;
    LAYER SLVTN ;
     RECT  0 0 100.764 159.84 ;
    LAYER SLVTP ;
     RECT  0 0 100.764 159.84 ;
    LAYER M1 ;
     RECT  0 0 100.764 159.84 ;
    LAYER M2 ;
     RECT  0 0 100.764 159.84 ;
    LAYER M3 ;
     RECT  0 0 100.764 159.84 ;
    LAYER M4 ;
     RECT  0 0 100.764 159.84 ;
    LAYER M5 ;
     RECT  0 0 100.764 159.84 ;
    LAYER M6 ;
     RECT  0 0 100.764 159.84 ;
  END
END iris_lane
END LIBRARY
