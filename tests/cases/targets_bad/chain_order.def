# ==============================================================================
#  chain_order.def  Chain listed out of its netlist order
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hcu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 3 ;
- flop_0 SDFHx1_ASAP7_75t_R ;
- flop_1 SDFHx1_ASAP7_75t_R ;
- flop_2 SDFHx1_ASAP7_75t_R ;
END COMPONENTS

PINS 2 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 4 ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) ;
- scan_0 ( flop_0 QN ) ( flop_1 SI ) ;
- scan_1 ( flop_1 QN ) ( flop_2 SI ) ;
- scan_out[0] ( flop_2 QN ) ( PIN scan_out[0] ) ;
END NETS

END DESIGN
