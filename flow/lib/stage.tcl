# Stage database in and out

proc open_stage {name} {
  read_db $::env(PNR_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
  set_wire_values $::env(FLOW_HOME)/platforms/asap7
}

proc save_stage {name} {
  write_db $::env(PNR_DIR)/$name.odb
  write_def $::env(PNR_DIR)/$name.def
  write_verilog $::env(PNR_DIR)/$name.v
}
