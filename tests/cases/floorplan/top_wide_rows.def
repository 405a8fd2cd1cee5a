# ---------------------------------------------------------------------
# top_wide_rows.def
# The small top level with its rows widened towards the east edge
# ---------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ftc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 920000 1070000 ) ;
ROW ROW_0 CoreSite 30000 20000 N DO 1850 BY 45 STEP 480 3780 ;
ROW ROW_1 CoreSite 30000 1046220 N DO 1850 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - u_group0 ftc_group + FIXED ( 40000 200000 ) N ;
    - u_group1 ftc_group + FIXED ( 40000 640000 ) FS ;
    - u_group2 ftc_group + FIXED ( 480000 640000 ) S ;
    - u_group3 ftc_group + FIXED ( 480000 200000 ) FN ;
    - u_aligner.u_ring.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 30000 20000 ) FS ;
    - u_chain8.register\[0\] sg13g2_sdfrbpq_1 + PLACED ( 760000 171200 ) N ;
    - u_chain8.register\[1\] sg13g2_sdfrbpq_1 + PLACED ( 740800 171200 ) N ;
    - u_chain8.register\[2\] sg13g2_sdfrbpq_1 + PLACED ( 721600 171200 ) N ;
    - u_chain9.register\[0\] sg13g2_sdfrbpq_1 + PLACED ( 702400 171200 ) N ;
    - u_chain9.register\[1\] sg13g2_sdfrbpq_1 + PLACED ( 683200 171200 ) N ;
    - u_chain9.register\[2\] sg13g2_sdfrbpq_1 + PLACED ( 664000 171200 ) N ;
    - u_chain10.register\[0\] sg13g2_sdfrbpq_1 + PLACED ( 644800 171200 ) N ;
    - u_chain10.register\[1\] sg13g2_sdfrbpq_1 + PLACED ( 625600 171200 ) N ;
    - u_chain10.register\[2\] sg13g2_sdfrbpq_1 + PLACED ( 606400 171200 ) N ;
    - u_chain11.register\[0\] sg13g2_sdfrbpq_1 + PLACED ( 587200 171200 ) N ;
    - u_chain11.register\[1\] sg13g2_sdfrbpq_1 + PLACED ( 568000 171200 ) N ;
END COMPONENTS
PINS 45 ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + FIXED ( 780000 300 ) N ;
    - adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + FIXED ( 800000 300 ) N ;
    - adc_valid + NET adc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + FIXED ( 820000 300 ) N ;
    - adc_data[2] + NET adc_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + FIXED ( 840000 300 ) N ;
    - adc_data[3] + NET adc_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + FIXED ( 860000 300 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + FIXED ( 100000 1069700 ) N ;
    - res_data[1] + NET res_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + FIXED ( 250000 1069700 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + FIXED ( 400000 1069700 ) N ;
    - res_data[2] + NET res_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + FIXED ( 550000 1069700 ) N ;
    - res_data[3] + NET res_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + FIXED ( 700000 1069700 ) N ;
    - wr_bits[0] + NET wr_bits[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 300 250000 ) N ;
    - wr_phase[0] + NET wr_phase[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 300 270000 ) N ;
    - wr_valid + NET wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 300 290000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 300 24200 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 300 28400 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 100000 ) N ;
    - ahb_hrdata[0] + NET ahb_hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 120000 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 140000 ) N ;
    - fabric_rst_n + NET fabric_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 160000 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 180000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 200000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 220000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 240000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 260000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 280000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 300000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 320000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 340000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 360000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 380000 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 400000 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 420000 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 440000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 460000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 480000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 500000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 520000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 540000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 560000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 580000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 600000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 620000 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 640000 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 660000 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 919700 680000 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 30000 190000 ) ( 890000 1050000 ) ;
    - PLACEMENT + COMPONENT u_aligner.u_ring.u_macro RECT ( 30000 20000 ) ( 742830 166970 ) ;
END BLOCKAGES
NETS 33 ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_chain8.register\[0\] SCD ) + USE SIGNAL ;
    - core_clk ( u_chain8.register\[0\] CLK ) ( u_chain8.register\[1\] CLK ) ( u_chain8.register\[2\] CLK ) ( u_chain9.register\[0\] CLK ) ( u_chain9.register\[1\] CLK ) ( u_chain9.register\[2\] CLK ) ( u_chain10.register\[0\] CLK ) ( u_chain10.register\[1\] CLK ) ( u_chain10.register\[2\] CLK ) ( PIN core_clk ) ( u_group0 core_clk ) ( u_group1 core_clk ) ( u_group2 core_clk ) ( u_group3 core_clk ) + USE SIGNAL ;
    - u_chain8.q0 ( u_chain8.register\[0\] Q ) ( u_chain8.register\[1\] SCD ) ( u_aligner.u_ring.u_macro A_DIN[0] ) + USE SIGNAL ;
    - u_chain8.q1 ( u_chain8.register\[1\] Q ) ( u_chain8.register\[2\] SCD ) + USE SIGNAL ;
    - u_chain8.q2 ( u_chain8.register\[2\] Q ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_chain9.register\[0\] SCD ) + USE SIGNAL ;
    - u_chain9.q0 ( u_chain9.register\[0\] Q ) ( u_chain9.register\[1\] SCD ) ( u_aligner.u_ring.u_macro B_ADDR[0] ) + USE SIGNAL ;
    - u_chain9.q1 ( u_chain9.register\[1\] Q ) ( u_chain9.register\[2\] SCD ) + USE SIGNAL ;
    - u_chain9.q2 ( u_chain9.register\[2\] Q ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_chain10.register\[0\] SCD ) + USE SIGNAL ;
    - u_chain10.q0 ( u_chain10.register\[0\] Q ) ( u_chain10.register\[1\] SCD ) + USE SIGNAL ;
    - u_chain10.q1 ( u_chain10.register\[1\] Q ) ( u_chain10.register\[2\] SCD ) + USE SIGNAL ;
    - u_chain10.q2 ( u_chain10.register\[2\] Q ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_chain11.register\[0\] SCD ) + USE SIGNAL ;
    - fabric_clk ( u_chain11.register\[0\] CLK ) ( u_chain11.register\[1\] CLK ) ( PIN fabric_clk ) + USE SIGNAL ;
    - u_chain11.q0 ( u_chain11.register\[0\] Q ) ( u_chain11.register\[1\] SCD ) + USE SIGNAL ;
    - u_chain11.q1 ( u_chain11.register\[1\] Q ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_group0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_group0 scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_group0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_group0 scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_group1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_group1 scan_out[0] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_group1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_group1 scan_out[1] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_group2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_group2 scan_out[0] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_group2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_group2 scan_out[1] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_group3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_group3 scan_out[0] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_group3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_group3 scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
