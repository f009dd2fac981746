# Drivers and loads at every port, both modes

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 3 [all_inputs]
