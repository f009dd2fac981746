VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN weaver_tldl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - scan_mode_inverter INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - clock_mux_core_clk OA222x2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - clock_mux_phy_rx_clk OA222x2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - clock_mux_phy_tx_clk OA222x2_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - clock_mux_afu_clk OA222x2_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
    - clock_mux_reg_clk OA222x2_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - clock_buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - clock_buffer_1 BUFx4_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - u_bank.u_gate.cell ICGx1_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
    - clock_buffer_2 BUFx4_ASAP7_75t_R + PLACED ( 4860 270 ) FS ;
    - u_free.value_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - u_bank.value_0_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - u_bank.value_1_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - u_rx.value_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - u_tx.value_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 810 ) FS ;
    - u_afu.value_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
    - u_reg.value_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - enable_driver BUFx2_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - scan_out_tie TIELOx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - scan_out_buffer BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
PINS 12 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - phy_rx_clk + NET phy_rx_clk + DIRECTION INPUT + USE CLOCK ;
    - phy_tx_clk + NET phy_tx_clk + DIRECTION INPUT + USE CLOCK ;
    - afu_clk + NET afu_clk + DIRECTION INPUT + USE CLOCK ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - bank_enable + NET bank_enable + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 24 ;
    - core_clk ( PIN core_clk ) ( clock_mux_core_clk B2 ) ( clock_mux_core_clk C2 ) ;
    - phy_rx_clk ( PIN phy_rx_clk ) ( clock_mux_phy_rx_clk B2 ) ( clock_mux_phy_rx_clk C2 ) ;
    - phy_tx_clk ( PIN phy_tx_clk ) ( clock_mux_phy_tx_clk B2 ) ( clock_mux_phy_tx_clk C2 ) ;
    - afu_clk ( PIN afu_clk ) ( clock_mux_afu_clk B2 ) ( clock_mux_afu_clk C2 ) ;
    - reg_clk ( PIN reg_clk ) ( clock_mux_reg_clk B2 ) ( clock_mux_reg_clk C2 ) ;
    - scan_clk ( PIN scan_clk ) ( clock_mux_core_clk A2 ) ( clock_mux_core_clk C1 ) ( clock_mux_phy_rx_clk A2 ) ( clock_mux_phy_rx_clk C1 ) ( clock_mux_phy_tx_clk A2 ) ( clock_mux_phy_tx_clk C1 ) ( clock_mux_afu_clk A2 ) ( clock_mux_afu_clk C1 ) ( clock_mux_reg_clk A2 ) ( clock_mux_reg_clk C1 ) ;
    - scan_mode ( PIN scan_mode ) ( scan_mode_inverter A ) ( clock_mux_core_clk B1 ) ( clock_mux_phy_rx_clk B1 ) ( clock_mux_phy_tx_clk B1 ) ( clock_mux_afu_clk B1 ) ( clock_mux_reg_clk B1 ) ;
    - scan_mode_n ( scan_mode_inverter Y ) ( clock_mux_core_clk A1 ) ( clock_mux_phy_rx_clk A1 ) ( clock_mux_phy_tx_clk A1 ) ( clock_mux_afu_clk A1 ) ( clock_mux_reg_clk A1 ) ;
    - u_core_clk_mux.clk_out ( clock_mux_core_clk Y ) ( clock_buffer_0 A ) ( u_free.value_reg CLK ) ;
    - core_tree_1 ( clock_buffer_0 Y ) ( clock_buffer_1 A ) ;
    - core_tree_2 ( clock_buffer_1 Y ) ( u_bank.u_gate.cell CLK ) ;
    - u_bank.gated_clk ( u_bank.u_gate.cell GCLK ) ( clock_buffer_2 A ) ;
    - u_bank.gated_clk_1 ( clock_buffer_2 Y ) ( u_bank.value_0_reg CLK ) ( u_bank.value_1_reg CLK ) ;
    - u_phy_rx_clk_mux.clk_out ( clock_mux_phy_rx_clk Y ) ( u_rx.value_reg CLK ) ;
    - u_phy_tx_clk_mux.clk_out ( clock_mux_phy_tx_clk Y ) ( u_tx.value_reg CLK ) ;
    - u_afu_clk_mux.clk_out ( clock_mux_afu_clk Y ) ( u_afu.value_reg CLK ) ;
    - u_reg_clk_mux.clk_out ( clock_mux_reg_clk Y ) ( u_reg.value_reg CLK ) ;
    - scan_en ( PIN scan_en ) ( u_bank.u_gate.cell SE ) ;
    - bank_enable ( PIN bank_enable ) ( enable_driver A ) ;
    - u_bank.enable ( enable_driver Y ) ( u_bank.u_gate.cell ENA ) ;
    - data_in ( PIN data_in ) ( u_free.value_reg D ) ( u_bank.value_0_reg D ) ( u_bank.value_1_reg D ) ( u_rx.value_reg D ) ( u_tx.value_reg D ) ( u_afu.value_reg D ) ( u_reg.value_reg D ) ;
    - scan_out_tie_net ( scan_out_tie L ) ( scan_out_buffer A ) ;
    - scan_out[0] ( scan_out_buffer Y ) ( PIN scan_out[0] ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
