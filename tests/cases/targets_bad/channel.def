# ==============================================================================
#  channel.def  Top with a 13 um plain channel in the west
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hcu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220080 222520 ) ;

ROW ROW_0 asap7sc7p5t 95040 1080 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_699 asap7sc7p5t 95040 189810 FS DO 555 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- u_slice_sw hcu_slice + FIXED ( 0 0 ) FN ;
- u_slice_nw hcu_slice + FIXED ( 0 117760 ) FN ;
- u_slice_se hcu_slice + FIXED ( 125040 0 ) N ;
- u_slice_ne hcu_slice + FIXED ( 125040 110160 ) N ;
END COMPONENTS

END DESIGN
