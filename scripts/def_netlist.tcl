# from a DEF (NETLIST_DEF) or a saved database (NETLIST_DB)
if {[info exists ::env(NETLIST_DB)]} {
  set design_db $::env(NETLIST_DB)
} else {
  set design_def $::env(NETLIST_DEF)
}
source flow/setup.tcl

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(NETLIST_OUT)
