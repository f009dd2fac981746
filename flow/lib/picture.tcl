# Layout picture of one stage (PICTURE_STAGE, place by default)

set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [glob $lef_dir/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef $lef_dir/fakeregfile_*.lef $lef_dir/fakeram_256x64.lef] {
  read_lef $lef
}
read_def $::env(PNR_DIR)/$stage.def

# Cells and macros, without the supply straps over them. The routed stage shows its signal
# wires as well.
set options [list {Layers/* false} {Instances/Physical/* false}]
if {$stage ne "place"} {
  set options [list {Instances/Physical/* false} {Nets/Power false} {Nets/Ground false}]
}
set display {}
foreach option $options {
  lappend display -display_option $option
}
save_image -width 1600 {*}$display $::env(PNR_DIR)/$stage.png
