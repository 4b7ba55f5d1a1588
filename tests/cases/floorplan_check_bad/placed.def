VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lowick_lb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - u_ram fakeram7_128x64 + FIXED ( 10000 10000 ) FS ;
    - u_near BUFx2_ASAP7_75t_L + PLACED ( 27000 20000 ) N ;
    - u_first SDFHx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
    - u_second SDFHx1_ASAP7_75t_L + PLACED ( 52000 50000 ) N ;
    - u_sync SDFHx1_ASAP7_75t_L + PLACED ( 54000 50000 ) N ;
    - u_other SDFHx1_ASAP7_75t_L + PLACED ( 56000 50000 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + FIXED ( 50000 0 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + FIXED ( 52000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + FIXED ( 54000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + FIXED ( 56000 0 ) N ;
    - dec_valid[0] + NET dec_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 24 12 ) + FIXED ( 0 60000 ) N ;
    - pred_req_valid + NET pred_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M8 ( -12 0 ) ( 12 24 ) + FIXED ( 40000 100000 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M5 ( -500 0 ) ( 500 1000 ) + FIXED ( 20000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2000 2160 ) ( 98000 2160 ) ;
END SPECIALNETS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( u_first CLK ) ( u_second CLK ) ( u_sync CLK ) ;
    - reg_clk ( PIN reg_clk ) ( u_other CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) ;
    - first_q ( u_first QN ) ( u_second SI ) ;
    - second_q ( u_second QN ) ( u_sync SI ) ;
    - sync_q ( u_sync QN ) ( PIN scan_out[0] ) ;
    - other_q ( u_other QN ) ( u_sync D ) ( PIN dec_valid[0] )
      + ROUTED M8 ( 56000 50000 ) ( 54000 * ) ;
END NETS
END DESIGN
