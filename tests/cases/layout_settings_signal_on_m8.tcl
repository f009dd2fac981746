# Layout settings with signal routing allowed up to M8
set utilization 0.63
set aspect_ratio 1.5
set halo 2.0
set signal_layers M2-M8
set clock_layers M4-M7
set supply_layers {M8 M9}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
