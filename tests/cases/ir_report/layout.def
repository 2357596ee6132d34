VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_report_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 0 ) ( 20000 30000 ) ( 0 30000 ) ;
ROW ROW_1 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_file fakeregfile_64x64 + FIXED ( 10000 0 ) N ;
    - cell_a1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - cell_a2 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - cell_b1 INVx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - cell_c1 INVx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
END COMPONENTS
END DESIGN
