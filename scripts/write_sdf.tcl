foreach file $::env(LIBS) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
write_sdf -divider . -digits 4 $::env(SDF_OUT)
