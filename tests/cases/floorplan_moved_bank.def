# -----------------------------------------------------------------------------
# floorplan_moved_bank.def  Top floorplan with two departures from the plan
# -----------------------------------------------------------------------------
# u_bank1 sits 4 um west of its place, so its channels are 2 and 10 um wide
# and the east one is no longer blocked, a buffer stands in the west one, and
# m_map_rdata[0] is on the west edge instead of the north edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gcv_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 642000 328000 ) ;

COMPONENTS 17 ;
    - u_bank0 gcv_bank + FIXED ( 62016 2000 ) N ;
    - u_bank1 gcv_bank + FIXED ( 204032 2000 ) N ;
    - u_bank2 gcv_bank + FIXED ( 354000 2000 ) N ;
    - u_bank3 gcv_bank + FIXED ( 500016 2000 ) N ;
    - u_bank4 gcv_bank + FIXED ( 500016 194000 ) FS ;
    - u_bank5 gcv_bank + FIXED ( 354000 194000 ) FS ;
    - u_bank6 gcv_bank + FIXED ( 208032 194000 ) FS ;
    - u_bank7 gcv_bank + FIXED ( 62016 194000 ) FS ;
    - u_order_ram0 fakeregfile_128x64 + FIXED ( 9000 33400 ) FN ;
    - u_order_ram1 fakeregfile_128x64 + FIXED ( 9000 73000 ) FN ;
    - u_order_ram2 fakeregfile_128x64 + FIXED ( 36640 33400 ) N ;
    - u_order_ram3 fakeregfile_128x64 + FIXED ( 36640 73000 ) N ;
    - u_order_ram4 fakeregfile_128x64 + FIXED ( 9000 227400 ) FN ;
    - u_order_ram5 fakeregfile_128x64 + FIXED ( 9000 267000 ) FN ;
    - u_order_ram6 fakeregfile_128x64 + FIXED ( 36640 227400 ) N ;
    - u_order_ram7 fakeregfile_128x64 + FIXED ( 36640 267000 ) N ;
    - stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 202100 60000 ) N ;
END COMPONENTS

PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 1020 0 ) N ;
    - s_sum_tdata[0] + NET s_sum_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 300 12 )
        + PLACED ( 0 100044 ) N ;
    - m_map_rdata[0] + NET m_map_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 300 12 )
        + PLACED ( 0 200076 ) N ;
END PINS

BLOCKAGES 6 ;
    - PLACEMENT RECT ( 202016 2000 ) ( 208032 134000 ) ;
    - PLACEMENT RECT ( 202016 194000 ) ( 208032 326000 ) ;
    - PLACEMENT RECT ( 348032 2000 ) ( 354000 134000 ) ;
    - PLACEMENT RECT ( 348032 194000 ) ( 354000 326000 ) ;
    - PLACEMENT RECT ( 494000 2000 ) ( 500016 134000 ) ;
    - PLACEMENT RECT ( 494000 194000 ) ( 500016 326000 ) ;
END BLOCKAGES

NETS 3 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - s_sum_tdata[0] ( PIN s_sum_tdata[0] ) + USE SIGNAL ;
    - m_map_rdata[0] ( PIN m_map_rdata[0] ) + USE SIGNAL ;
END NETS

END DESIGN
