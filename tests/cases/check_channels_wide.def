VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tch_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560000 300000 ) ;
COMPONENTS 5 ;
    - u_lane0 tch_lane + FIXED ( 0 20000 ) N ;
    - u_lane1 tch_lane + FIXED ( 120000 20000 ) N ;
    - u_lane2 tch_lane + FIXED ( 320000 20000 ) N ;
    - u_lane3 tch_lane + FIXED ( 460000 20000 ) N ;
    - u_cmd_capture.g_pin\[0\].u_fifo.g_entry\[0\].stored_reg sg13g2_dfrbpq_1 + PLACED ( 250080 22680 ) N ;
END COMPONENTS
END DESIGN
