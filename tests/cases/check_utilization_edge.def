VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN edge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 50 BY 1 STEP 480 0 ;
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 19200 0 ) ( 24000 7560 ) ;
END BLOCKAGES
COMPONENTS 5 ;
    - flop0 sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - buffer0 sg13g2_buf_8 + PLACED ( 12960 0 ) N ;
    - buffer1 sg13g2_buf_4 + PLACED ( 0 3780 ) FS ;
    - diode0 sg13g2_antennanp + PLACED ( 3840 3780 ) FS ;
    - fill0 sg13g2_fill_2 + PLACED ( 5280 3780 ) FS ;
END COMPONENTS
END DESIGN
