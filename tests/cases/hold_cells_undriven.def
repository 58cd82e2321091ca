VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lattice_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 2 ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 4000 4320 ) N ;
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
NETS 14 ;
    - core_clk ( PIN core_clk ) ( f1 CLK ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) + USE SIGNAL ;
    - trial_valid ( PIN trial_valid ) ( hold1 A ) + USE SIGNAL ;
    - trial_slot ( PIN trial_slot ) + USE SIGNAL ;
    - trial_data[0] ( PIN trial_data[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - root_valid ( PIN root_valid ) + USE SIGNAL ;
    - root_slot ( PIN root_slot ) + USE SIGNAL ;
    - root_value[0] ( PIN root_value[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - port_data ( f1 D ) + USE SIGNAL ;
    - dangling ( hold1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
