VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN asrc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) FS ;
- slvt_1 BUFx2_ASAP7_75t_SL + PLACED ( 540 0 ) FS ;
- rvt_0 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
- lvt_0 NAND2xp5_ASAP7_75t_L + PLACED ( 1620 0 ) FS ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) N ;
END COMPONENTS
END DESIGN
