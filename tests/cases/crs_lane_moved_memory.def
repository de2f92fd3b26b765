# the lane's memories as macro_place.tcl places them, with u_pong_even raised by 0.192 um, half the
# pitch of its supply pins, so that the grid's pads on it lie between its pins
VERSION 5.8 ;
DESIGN crs_lane ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 7 ;
    - u_column_writer.g_buffer\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 10704 85728 ) N ;
    - u_column_writer.g_buffer\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 10704 42720 ) N ;
    - u_program_store.u_store.u_macro fakeram7_128x64 + FIXED ( 107664 288 ) N ;
    - u_record_buffer.u_ping_even.u_macro fakeram_256x128 + FIXED ( 28464 43728 ) FN ;
    - u_record_buffer.u_ping_odd.u_macro fakeram_256x128 + FIXED ( 76944 43728 ) FN ;
    - u_record_buffer.u_pong_even.u_macro fakeram_256x128 + FIXED ( 59184 43920 ) N ;
    - u_record_buffer.u_pong_odd.u_macro fakeram_256x128 + FIXED ( 107664 43728 ) N ;
END COMPONENTS
END DESIGN
