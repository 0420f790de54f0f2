VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_rows_full ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60480 ) ;
ROW ROW_0 CoreSite 0 0 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 0 37800 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 0 41580 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 0 45360 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 0 49140 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 0 52920 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 0 56700 FS DO 250 BY 1 STEP 480 0 ;
REGIONS 1 ;
    - band_u_fail_log.u_sram.u_macro ( 10080 30240 ) ( 110880 37800 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 41 ;
    - flop_3_0 sg13g2_dfrbpq_1 + PLACED ( 10080 11340 ) FS ;
    - flop_3_1 sg13g2_dfrbpq_1 + PLACED ( 23040 11340 ) FS ;
    - flop_3_2 sg13g2_dfrbpq_1 + PLACED ( 36000 11340 ) FS ;
    - flop_3_3 sg13g2_dfrbpq_1 + PLACED ( 48960 11340 ) FS ;
    - flop_3_4 sg13g2_dfrbpq_1 + PLACED ( 61920 11340 ) FS ;
    - flop_3_5 sg13g2_dfrbpq_1 + PLACED ( 74880 11340 ) FS ;
    - flop_3_6 sg13g2_dfrbpq_1 + PLACED ( 87840 11340 ) FS ;
    - flop_3_7 sg13g2_dfrbpq_1 + PLACED ( 100800 11340 ) FS ;
    - flop_4_0 sg13g2_dfrbpq_1 + PLACED ( 10080 15120 ) N ;
    - flop_4_1 sg13g2_dfrbpq_1 + PLACED ( 23040 15120 ) N ;
    - flop_4_2 sg13g2_dfrbpq_1 + PLACED ( 36000 15120 ) N ;
    - flop_4_3 sg13g2_dfrbpq_1 + PLACED ( 48960 15120 ) N ;
    - flop_4_4 sg13g2_dfrbpq_1 + PLACED ( 61920 15120 ) N ;
    - flop_4_5 sg13g2_dfrbpq_1 + PLACED ( 74880 15120 ) N ;
    - flop_4_6 sg13g2_dfrbpq_1 + PLACED ( 87840 15120 ) N ;
    - flop_4_7 sg13g2_dfrbpq_1 + PLACED ( 100800 15120 ) N ;
    - flop_5_0 sg13g2_dfrbpq_1 + PLACED ( 10080 18900 ) FS ;
    - flop_5_1 sg13g2_dfrbpq_1 + PLACED ( 23040 18900 ) FS ;
    - flop_5_2 sg13g2_dfrbpq_1 + PLACED ( 36000 18900 ) FS ;
    - flop_5_3 sg13g2_dfrbpq_1 + PLACED ( 48960 18900 ) FS ;
    - flop_5_4 sg13g2_dfrbpq_1 + PLACED ( 61920 18900 ) FS ;
    - flop_5_5 sg13g2_dfrbpq_1 + PLACED ( 74880 18900 ) FS ;
    - flop_5_6 sg13g2_dfrbpq_1 + PLACED ( 87840 18900 ) FS ;
    - flop_5_7 sg13g2_dfrbpq_1 + PLACED ( 100800 18900 ) FS ;
    - flop_6_0 sg13g2_dfrbpq_1 + PLACED ( 10080 22680 ) N ;
    - flop_6_1 sg13g2_dfrbpq_1 + PLACED ( 23040 22680 ) N ;
    - flop_6_2 sg13g2_dfrbpq_1 + PLACED ( 36000 22680 ) N ;
    - flop_6_3 sg13g2_dfrbpq_1 + PLACED ( 48960 22680 ) N ;
    - flop_6_4 sg13g2_dfrbpq_1 + PLACED ( 61920 22680 ) N ;
    - flop_6_5 sg13g2_dfrbpq_1 + PLACED ( 74880 22680 ) N ;
    - flop_6_6 sg13g2_dfrbpq_1 + PLACED ( 87840 22680 ) N ;
    - flop_6_7 sg13g2_dfrbpq_1 + PLACED ( 100800 22680 ) N ;
    - flop_7_0 sg13g2_dfrbpq_1 + PLACED ( 10080 26460 ) FS ;
    - flop_7_1 sg13g2_dfrbpq_1 + PLACED ( 23040 26460 ) FS ;
    - flop_7_2 sg13g2_dfrbpq_1 + PLACED ( 36000 26460 ) FS ;
    - flop_7_3 sg13g2_dfrbpq_1 + PLACED ( 48960 26460 ) FS ;
    - flop_7_4 sg13g2_dfrbpq_1 + PLACED ( 61920 26460 ) FS ;
    - flop_7_5 sg13g2_dfrbpq_1 + PLACED ( 74880 26460 ) FS ;
    - flop_7_6 sg13g2_dfrbpq_1 + PLACED ( 87840 26460 ) FS ;
    - flop_7_7 sg13g2_dfrbpq_1 + PLACED ( 100800 26460 ) FS ;
    - buffer_0 sg13g2_buf_8 + PLACED ( 20160 34020 ) FS ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 10080 37800 ) ( 110880 60480 ) ;
END BLOCKAGES
END DESIGN
