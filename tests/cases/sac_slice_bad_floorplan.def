# ----------------------------------------------------------------------------
# sac_slice_bad_floorplan.def
# Slice floorplan that breaks every floorplan rule
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sac_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_matrix.g_macro\[0\].u_rf.u_macro fakeregfile_128x64 + FIXED ( 5000 2000 ) N ;
    - u_matrix.g_macro\[1\].u_rf.u_macro fakeregfile_128x64 + FIXED ( 14000 2000 ) FN ;
    - u_input.p0_valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 13500 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 96 ) + PLACED ( 0 30000 ) E ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 20000 0 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 20048 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_input.p0_valid_reg CLK ) ;
    - in_data[0] ( PIN in_data[0] ) ( u_input.p0_valid_reg D ) ;
    - in_data[1] ( PIN in_data[1] ) ;
END NETS
END DESIGN
