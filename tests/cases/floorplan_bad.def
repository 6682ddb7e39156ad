VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdoq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 216000 144720 ) ;

COMPONENTS 8 ;
    - u_rt0.u_macro fakeregfile_128x64 + FIXED ( 99640 55536 ) N ;
    - u_rt1.u_macro fakeregfile_128x64 + FIXED ( 108000 55536 ) FN ;
    - u_store0.u_macro fakeram7_64x256 + FIXED ( 16080 1104 ) FN ;
    - u_store1.u_macro fakeram7_64x256 + FIXED ( 30000 48960 ) FN ;
    - u_store2.u_macro fakeram7_64x256 + FIXED ( 16080 96816 ) FN ;
    - u_store3.u_macro fakeram7_64x256 + FIXED ( 181670 1104 ) FN ;
    - u_store4.u_macro fakeram7_64x256 + FIXED ( 181670 48960 ) N ;
    - u_store5.u_macro fakeram7_64x256 + FIXED ( 181670 96816 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 72348 ) N ;
    - job_n_valid + NET job_n_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 63948 144528 ) N ;
    - job_s_valid + NET job_s_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 63756 192 ) N ;
    - lvl_n_valid + NET lvl_n_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 121548 144528 ) N ;
    - lvl_s_valid + NET lvl_s_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 121548 192 ) N ;
    - md_valid + NET md_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 108000 144528 ) N ;
END PINS
END DESIGN
