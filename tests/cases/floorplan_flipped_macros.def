VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN weaver_tldl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 40120 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1040 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1040 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 37530 N DO 1040 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_rx_queues.g_data\[0\].u_macro fakeregfile_128x64 + FIRM ( 2160 4224 ) N ;
    - u_tx_fifo.g_ram\[0\].u_macro fakeregfile_64x64 + FIRM ( 30024 2160 ) FS ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 5016 42 ) N ;
END PINS
END DESIGN
