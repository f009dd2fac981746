VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN weaver_tldl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 13 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1000 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1000 1350 ) FS ;
    - u_rx_framer.crc\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_rx_framer.crc\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_rx_framer.run_left\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - _101_ XOR2xp5_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - _102_ XOR2xp5_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - _103_ NAND2xp5_ASAP7_75t_SL + PLACED ( 7000 1080 ) N ;
    - _104_ AO21x1_ASAP7_75t_SL + PLACED ( 8000 1080 ) N ;
    - _105_ INVx1_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - _106_ NOR2xp33_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - _107_ BUFx2_ASAP7_75t_R + PLACED ( 11000 1080 ) N ;
    - u_rx_queues.u_cmd_ram.u_macro fakeregfile_32x46 + FIXED ( 2000 3000 ) N ;
END COMPONENTS
END DESIGN
