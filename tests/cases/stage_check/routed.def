# ---------------------------------------------------------------------
# routed.def
# Small routed stage with every signal net wired
# ---------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stage_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 15120 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 63 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 63 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_drive sg13g2_buf_1 + PLACED ( 4800 3780 ) N ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 9600 3780 ) N ;
    - u_spare sg13g2_buf_1 + PLACED ( 24000 7560 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 14400 15000 ) S ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -300 -100 ) ( 300 100 )
        + PLACED ( 120 5670 ) E ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -300 -100 ) ( 300 100 )
        + PLACED ( 30120 5670 ) W ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 12000 120 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 30240 7560 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 30240 3780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 11340 ) ( 30240 11340 ) ;
END SPECIALNETS
NETS 9 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK
      + ROUTED Metal2 ( 14400 5430 ) ( * 15000 )
      NEW Metal2 ( 10560 5430 ) ( 14400 * )
      NEW Metal1 ( 10560 5430 ) Via1_XY ;
    - data_in ( PIN data_in ) ( u_drive A ) + USE SIGNAL
      + ROUTED Metal3 ( 120 5670 ) ( 5040 * )
      NEW Metal2 ( 5040 5670 ) Via2_YX
      NEW Metal1 ( 5040 5670 ) Via1_XY ;
    - mid ( u_drive X ) ( u_flop D ) + USE SIGNAL
      + ROUTED Metal2 ( 6240 5290 ) ( 9840 * )
      NEW Metal1 ( 6240 5290 ) Via1_XY
      NEW Metal1 ( 9840 5290 ) Via1_XY ;
    - data_out ( u_flop Q ) ( PIN data_out ) + USE SIGNAL
      + ROUTED Metal3 ( 22080 5670 ) ( 30120 * )
      NEW Metal2 ( 22080 5670 ) Via2_YX
      NEW Metal1 ( 22080 5670 ) Via1_XY ;
    - rst_n ( PIN rst_n ) ( u_flop RESET_B )
      + ROUTED Metal2 ( 12000 120 ) ( * 5040 )
      NEW Metal1 ( 12000 5040 ) Via1_XY ;
    - spare_in ( u_spare A ) + USE SIGNAL ;
    - spare_out ( u_spare X ) + USE SIGNAL ;
    - VDD ( u_drive VDD ) ( u_flop VDD ) ( u_spare VDD ) + USE POWER ;
    - VSS ( u_drive VSS ) ( u_flop VSS ) ( u_spare VSS ) + USE GROUND ;
END NETS
END DESIGN
