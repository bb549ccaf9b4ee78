# ==============================================================================
#  hold_buffers.def  Slice with 38% of cell area in hold buffers
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hcu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16200 39960 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 260 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 260 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
- u_bank_0 fakeregfile_128x64 + FIXED ( 1080 1080 ) N ;
- inverter_0 INVx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
- inverter_1 INVx1_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
- inverter_2 INVx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- inverter_3 INVx1_ASAP7_75t_R + PLACED ( 11340 1080 ) N ;
- inverter_4 INVx1_ASAP7_75t_R + PLACED ( 9720 1350 ) N ;
- inverter_5 INVx1_ASAP7_75t_R + PLACED ( 10260 1350 ) N ;
- inverter_6 INVx1_ASAP7_75t_R + PLACED ( 10800 1350 ) N ;
- inverter_7 INVx1_ASAP7_75t_R + PLACED ( 11340 1350 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 9720 1620 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 10260 1620 ) N ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 10800 1620 ) N ;
END COMPONENTS

END DESIGN
