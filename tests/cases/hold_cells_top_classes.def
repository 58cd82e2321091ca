VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ivs_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 300000 ) ;
COMPONENTS 10 ;
    - u_slice0 lattice_slice + FIXED ( 10000 50000 ) N ;
    - u_context fakeram_256x128 + FIXED ( 120000 50000 ) N ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - f2 SDFHx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
    - f3 SDFHx1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 2000 4320 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 6000 4320 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 10000 4320 ) N ;
    - hold4 BUFx2_ASAP7_75t_L + PLACED ( 14000 4320 ) N ;
    - hold5 BUFx2_ASAP7_75t_L + PLACED ( 18000 4320 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 1000 42 ) N ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 2000 42 ) N ;
    - quote_valid + NET quote_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 3000 42 ) N ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 4000 42 ) N ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( u_slice0 core_clk ) ( u_context clk ) + USE SIGNAL ;
    - apb_clk ( PIN apb_clk ) + USE SIGNAL ;
    - quote_valid ( PIN quote_valid ) ( hold3 A ) + USE SIGNAL ;
    - result_valid ( PIN result_valid ) ( hold4 Y ) + USE SIGNAL ;
    - f1_q ( f1 QN ) ( hold1 A ) ( hold5 A ) + USE SIGNAL ;
    - trial_valid ( hold1 Y ) ( u_slice0 trial_valid ) + USE SIGNAL ;
    - root_valid ( u_slice0 root_valid ) ( hold2 A ) + USE SIGNAL ;
    - root_data ( hold2 Y ) ( f2 D ) + USE SIGNAL ;
    - port_data ( hold3 Y ) ( f3 D ) + USE SIGNAL ;
    - f3_q ( f3 QN ) ( hold4 A ) + USE SIGNAL ;
    - address ( hold5 Y ) ( u_context addr_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
