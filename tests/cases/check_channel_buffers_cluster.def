VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tch_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 722880 230000 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 3840 7560 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 3840 11340 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 3840 15120 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 3840 18900 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 3840 22680 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 3840 26460 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 3840 30240 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 3840 34020 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 3840 37800 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 3840 41580 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 3840 45360 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 3840 49140 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 3840 52920 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 3840 56700 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 3840 60480 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 3840 64260 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 3840 68040 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 3840 71820 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 3840 75600 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 3840 79380 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 3840 83160 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 3840 86940 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 3840 90720 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 3840 94500 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 3840 98280 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 3840 102060 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 3840 105840 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 3840 109620 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 3840 113400 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 3840 117180 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 3840 120960 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 3840 124740 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 3840 128520 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 3840 132300 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 3840 136080 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 3840 139860 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 3840 143640 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 3840 147420 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 3840 151200 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 3840 154980 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 3840 158760 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 3840 162540 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 3840 166320 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 3840 170100 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 3840 173880 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 3840 177660 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 3840 181440 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 3840 185220 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 3840 189000 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 3840 192780 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 3840 196560 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 3840 200340 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 3840 204120 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 3840 207900 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 3840 211680 FS DO 1490 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 3840 215460 N DO 1490 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 3840 219240 FS DO 1490 BY 1 STEP 480 0 ;
COMPONENTS 22 ;
    - u_lane0 tch_lane + FIXED ( 32640 18900 ) N ;
    - u_lane1 tch_lane + FIXED ( 161440 18900 ) N ;
    - u_lane2 tch_lane + FIXED ( 461440 18900 ) N ;
    - u_lane3 tch_lane + FIXED ( 590240 18900 ) N ;
    - rebuffer2271 sg13g2_buf_2 + PLACED ( 138240 64260 ) N ;
    - rebuffer2270 sg13g2_buf_2 + PLACED ( 135840 68040 ) FS ;
    - rebuffer2325 sg13g2_buf_2 + PLACED ( 140640 68040 ) FS ;
    - rebuffer2423 sg13g2_buf_2 + PLACED ( 143040 68040 ) FS ;
    - rebuffer2451 sg13g2_buf_2 + PLACED ( 145440 68040 ) FS ;
    - rebuffer2318 sg13g2_buf_2 + PLACED ( 138240 71820 ) N ;
    - rebuffer2326 sg13g2_buf_2 + PLACED ( 140640 71820 ) N ;
    - input0 sg13g2_buf_4 + PLACED ( 8640 22680 ) FS ;
    - input1 sg13g2_buf_4 + PLACED ( 8640 34020 ) N ;
    - input2 sg13g2_buf_4 + PLACED ( 8640 45360 ) FS ;
    - input3 sg13g2_buf_4 + PLACED ( 8640 56700 ) N ;
    - input4 sg13g2_buf_4 + PLACED ( 8640 68040 ) FS ;
    - input5 sg13g2_buf_4 + PLACED ( 8640 79380 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 596160 30240 ) FS ;
    - spare_g0_buf0 sg13g2_buf_4 + PLACED ( 596160 45360 ) N ;
    - spare_g0_buf1 sg13g2_buf_4 + PLACED ( 600480 45360 ) N ;
    - spare_g0_buf2 sg13g2_buf_4 + PLACED ( 604800 45360 ) N ;
    - spare_g0_buf3 sg13g2_buf_4 + PLACED ( 609120 45360 ) N ;
END COMPONENTS
NETS 1 ;
    - clk ( clkbuf_0_clk X ) ( u_lane3 clk_core ) + USE CLOCK ;
END NETS
END DESIGN
