VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN weaver_tldl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1000 1080 ) N ;
    - u_rx_lanes.in_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_rx_lanes.in_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_rx_lanes.in_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - _201_ NAND2xp5_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - _202_ INVx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - hold1 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7000 1080 ) N ;
    - hold2 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8000 1080 ) N ;
    - hold3 HB2xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9000 1080 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10000 1080 ) N ;
    - u_rx_lanes.delay_fix HB1xp67_ASAP7_75t_R + PLACED ( 11000 1080 ) N ;
    - u_rx_queues.u_cmd_ram.u_macro fakeregfile_32x46 + FIXED ( 2000 3000 ) N ;
END COMPONENTS
END DESIGN
