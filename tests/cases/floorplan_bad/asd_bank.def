# ----------------------------------------------------------------------------
# asd_bank.def -- bank floorplan with one fault of each kind
# ----------------------------------------------------------------------------
# A register file is turned R0, xo_valid sits on the north edge, a cell lies
# in a keep-out, one flop has no scan twin and only one chain is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN asd_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_mem0.u_macro fakeregfile_32x46 + FIXED ( 2160 12000 ) FN ;
    - u_mem1.u_macro fakeregfile_32x46 + FIXED ( 11000 12000 ) FN ;
    - u_mem2.u_macro fakeregfile_32x46 + FIXED ( 20000 12000 ) N ;
    - u_mem3.u_macro fakeregfile_32x46 + FIXED ( 29000 12000 ) FN ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 5000 2000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 8000 2000 ) N ;
    - flop_c DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 2000 ) N ;
    - intruder INVx1_ASAP7_75t_R + PLACED ( 9000 20000 ) N ;
    - out_buffer BUFx4_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 30000 0 ) N ;
    - xo_valid + NET xo_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 30000 30000 ) S ;
    - xi_valid + NET xi_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -24 0 ) ( 24 48 ) + PLACED ( 31000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 10000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 12000 0 ) N ;
END PINS
BLOCKAGES 3 ;
    - PLACEMENT RECT ( 1080 10920 ) ( 9320 29880 ) ;
    - PLACEMENT RECT ( 9920 10920 ) ( 18160 29880 ) ;
    - PLACEMENT RECT ( 18920 10920 ) ( 27160 29880 ) ;
END BLOCKAGES
NETS 6 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - chain_b ( flop_b QN ) ( out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( out_buffer Y ) + USE SIGNAL ;
    - xo_valid ( PIN xo_valid ) ( flop_c QN ) + USE SIGNAL ;
END NETS
END DESIGN
