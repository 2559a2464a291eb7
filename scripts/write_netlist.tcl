# openroad -no_init -exit scripts/write_netlist.tcl, with NETLIST_DEF naming a layout DEF and
# NETLIST_OUT the Verilog to write
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
