VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lattice_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 17 ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - f2 SDFHx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
    - f3 SDFHx1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - f4 SDFHx1_ASAP7_75t_L + PLACED ( 14000 2160 ) N ;
    - gate ICGx1_ASAP7_75t_L + PLACED ( 18000 2160 ) N ;
    - memory fakeram7_128x64 + FIXED ( 30000 10000 ) N ;
    - buffer BUFx2_ASAP7_75t_L + PLACED ( 12000 4320 ) N ;
    - logic NAND2x1_ASAP7_75t_L + PLACED ( 13000 4320 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 2000 4320 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 4000 4320 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 6000 4320 ) N ;
    - hold4 BUFx4_ASAP7_75t_L + PLACED ( 8000 4320 ) N ;
    - hold5 BUFx2_ASAP7_75t_L + PLACED ( 20000 4320 ) N ;
    - hold6 BUFx2_ASAP7_75t_L + PLACED ( 10000 4320 ) N ;
    - hold7 BUFx2_ASAP7_75t_L + PLACED ( 14000 4320 ) N ;
    - hold8 BUFx2_ASAP7_75t_L + PLACED ( 16000 4320 ) N ;
    - hold9 BUFx2_ASAP7_75t_L + PLACED ( 18000 4320 ) N ;
END COMPONENTS
PINS 12 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 1000 42 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 2000 42 ) N ;
    - trial_valid + NET trial_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 3000 42 ) N ;
    - trial_slot + NET trial_slot + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 4000 42 ) N ;
    - trial_data[0] + NET trial_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 5000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 6000 42 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 7000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 8000 42 ) N ;
    - root_valid + NET root_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 9000 42 ) N ;
    - root_slot + NET root_slot + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 10000 42 ) N ;
    - root_value[0] + NET root_value[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 11000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 12000 42 ) N ;
END PINS
NETS 26 ;
    - core_clk ( PIN core_clk ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( gate CLK ) ( memory clk ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) + USE SIGNAL ;
    - trial_valid ( PIN trial_valid ) ( hold1 A ) + USE SIGNAL ;
    - trial_slot ( PIN trial_slot ) + USE SIGNAL ;
    - trial_data[0] ( PIN trial_data[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( hold8 A ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - root_valid ( PIN root_valid ) ( hold7 Y ) + USE SIGNAL ;
    - root_slot ( PIN root_slot ) + USE SIGNAL ;
    - root_value[0] ( PIN root_value[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - port_data ( hold1 Y ) ( f1 D ) + USE SIGNAL ;
    - f1_q ( f1 QN ) ( hold2 A ) + USE SIGNAL ;
    - chain ( hold2 Y ) ( f2 SI ) + USE SIGNAL ;
    - f2_q ( f2 QN ) ( hold3 A ) ( hold9 A ) + USE SIGNAL ;
    - hold_chain ( hold3 Y ) ( hold4 A ) + USE SIGNAL ;
    - register_data ( hold4 Y ) ( f3 D ) + USE SIGNAL ;
    - f3_q ( f3 QN ) ( hold5 A ) ( hold6 A ) + USE SIGNAL ;
    - address ( hold5 Y ) ( memory addr_in[0] ) + USE SIGNAL ;
    - buffer_in ( hold6 Y ) ( buffer A ) + USE SIGNAL ;
    - logic_in ( buffer Y ) ( logic A ) ( logic B ) + USE SIGNAL ;
    - logic_out ( logic Y ) ( f4 D ) + USE SIGNAL ;
    - f4_q ( f4 QN ) ( hold7 A ) + USE SIGNAL ;
    - scan_enable ( hold8 Y ) ( f1 SE ) + USE SIGNAL ;
    - gate_enable ( hold9 Y ) ( gate ENA ) + USE SIGNAL ;
END NETS
END DESIGN
