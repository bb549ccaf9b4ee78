# ==============================================================================
#  utilization.def  Slice at 69% utilization
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hcu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 39960 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 200 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
- u_bank_0 fakeregfile_128x64 + FIXED ( 1080 1080 ) N ;
- inverter_0 INVx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
- inverter_1 INVx1_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
- inverter_2 INVx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- inverter_3 INVx1_ASAP7_75t_R + PLACED ( 11340 1080 ) N ;
- inverter_4 INVx1_ASAP7_75t_R + PLACED ( 9720 1350 ) N ;
- inverter_5 INVx1_ASAP7_75t_R + PLACED ( 10260 1350 ) N ;
- inverter_6 INVx1_ASAP7_75t_R + PLACED ( 10800 1350 ) N ;
- inverter_7 INVx1_ASAP7_75t_R + PLACED ( 11340 1350 ) N ;
- inverter_8 INVx1_ASAP7_75t_R + PLACED ( 9720 1620 ) N ;
- inverter_9 INVx1_ASAP7_75t_R + PLACED ( 10260 1620 ) N ;
END COMPONENTS

END DESIGN
