VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mullan_rxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 201312 141480 ) ;
COMPONENTS 12 ;
    - u_record0\/u_macro fakeram_256x128 + FIXED ( 8100 57480 ) FS ;
    - u_key\/u_macro fakeram_256x128 + FIXED ( 32832 57480 ) N ;
    - u_record1\/u_macro fakeram_256x128 + FIXED ( 57564 57480 ) FS ;
    - u_stage0\/u_macro fakeram_256x64 + FIXED ( 82296 99480 ) FS ;
    - u_stage1\/u_macro fakeram_256x64 + FIXED ( 82296 57480 ) FS ;
    - u_ghash\/u_macro fakeram_256x128 + FIXED ( 107028 57480 ) FS ;
    - u_subkey\/u_macro fakeram_256x128 + FIXED ( 131760 57480 ) FS ;
    - u_pdu0\/u_macro fakeram_256x64 + FIXED ( 156492 99480 ) FS ;
    - u_pdu1\/u_macro fakeram_256x64 + FIXED ( 156492 57480 ) FS ;
    - u_pdu2\/u_macro fakeram_256x64 + FIXED ( 181224 99480 ) FS ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 28000 100000 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 20000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 0 ) ( 18 36 )
        + PLACED ( 1000 0 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 0 ) ( 18 36 )
        + PLACED ( 201312 20000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 0 ) ( 18 36 )
        + PLACED ( 201312 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 0 ) ( 18 36 )
        + PLACED ( 20000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -18 0 ) ( 18 36 )
        + PLACED ( 24000 0 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_a ( flop_a QN ) ( flop_b D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
