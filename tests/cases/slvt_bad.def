# ----------------------------------------------------------------------------
# slvt_bad.def
# Nine cells, three SLVT, a bad input for the SLVT check
# ----------------------------------------------------------------------------
# Three SLVT cells of nine counted make 33%, above the 28% limit. The tap
# cell is not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2700 ) ;

COMPONENTS 10 ;
  - fast_nand NAND2x1_ASAP7_75t_SL ;
  - fast_inverter INVx2_ASAP7_75t_SL ;
  - fast_buffer BUFx4_ASAP7_75t_SL ;
  - nand NAND2x1_ASAP7_75t_R ;
  - nor NOR2x1_ASAP7_75t_R ;
  - inverter INVx1_ASAP7_75t_R ;
  - buffer BUFx2_ASAP7_75t_R ;
  - flop DFFHQNx1_ASAP7_75t_L ;
  - tie TIELOx1_ASAP7_75t_L ;
  - tap TAPCELL_ASAP7_75t_L ;
END COMPONENTS

END DESIGN
