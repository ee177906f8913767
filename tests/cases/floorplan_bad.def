VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ktx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 383400 95850 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 7100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 7100 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 0 95580 N DO 7100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_context\/u_secret\/u_mem fakeram7_256x256 + FIXED ( 40000 5925 ) N ;
    - u_context\/u_ivseq\/u_mem fakeram7_256x256 + FIXED ( 74330 5925 ) FN ;
    - u_context\/u_key0\/u_mem fakeram_256x128 + FIXED ( 160000 5925 ) N ;
    - u_context\/u_key1\/u_mem fakeram_256x128 + FIXED ( 177800 5925 ) FN ;
    - u_context\/u_hkey0\/u_mem fakeram_256x128 + FIXED ( 250000 5925 ) N ;
    - u_context\/u_hkey1\/u_mem fakeram_256x128 + FIXED ( 267800 5925 ) N ;
    - u_regs\/u_status_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 40230 ) N ;
    - u_framer\/u_valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 230000 40230 ) N ;
END COMPONENTS
PINS 13 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 190008 95808 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 50016 ) E ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 190008 42 ) S ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 40032 ) E ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 40128 ) E ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 40224 ) E ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 40320 ) E ;
    - pclk + NET pclk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 40416 ) E ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 40512 ) E ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 40608 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 40704 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 40800 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 40896 ) E ;
END PINS
END DESIGN
