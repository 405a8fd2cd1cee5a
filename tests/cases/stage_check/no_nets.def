# ---------------------------------------------------------------------
# no_nets.def
# Small routed stage cut short before its nets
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
END DESIGN
