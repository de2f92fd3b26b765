VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crs_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145152 121500 ) ;
COMPONENTS 12 ;
    - u_record_buffer.u_ping_even.u_macro fakeram_256x128 + FIXED ( 58224 37200 ) N ;
    - u_record_buffer.u_pong_even.u_macro fakeram_256x128 + FIXED ( 84960 37200 ) N ;
    - u_record_buffer.u_ping_odd.u_macro fakeram_256x128 + FIXED ( 101712 37200 ) FN ;
    - u_record_buffer.u_pong_odd.u_macro fakeram_256x128 + FIXED ( 128448 37200 ) N ;
    - u_column_writer.g_buffer\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 80000 0 ) N ;
    - u_column_writer.g_buffer\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 40944 37200 ) FN ;
    - u_program_store.u_store.u_macro fakeram7_128x64 + FIXED ( 128400 288 ) N ;
    - u_walker.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 10800 ) N ;
    - u_walker.count\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6480 10800 ) N ;
    - u_walker.count\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 58000 36500 ) N ;
    - u_walker.state$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 10800 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) N ;
END COMPONENTS
PINS 9 ;
    - bus_valid + NET bus_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 121458 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 65000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 65300 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 65600 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 65900 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 66200 ) N ;
    - scan_out[1] + NET net_chain_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 66500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 66800 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 67100 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_walker.count\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - net_link ( u_walker.count\[0\]$_DFF_P_ QN ) ( u_walker.count\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - net_chain_end ( u_walker.count\[1\]$_DFF_P_ QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - bus_valid ( PIN bus_valid ) + USE SIGNAL ;
END NETS
END DESIGN
