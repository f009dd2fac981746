# Layout picture of the placed design

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [glob $lef_dir/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef $lef_dir/fakeregfile_*.lef $lef_dir/fakeram_256x64.lef] {
  read_lef $lef
}
read_def $::env(PNR_DIR)/place.def

# Cells and macros, without the supply straps over them
save_image -width 1600 \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(PNR_DIR)/place.png
