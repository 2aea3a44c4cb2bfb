# usage: GRAFT_DEF=DEF GRAFT_DIR=DIR ROUTER -exit scripts/ir_graft.tcl, then PNR_DIR=DIR ROUTER -exit flow/pdn.tcl
# the placed or routed design of DEF without its supply wires, as DIR/1_scan.odb, so that a revised grid can be
# built over cells that are already placed and solved with their own power

foreach name {GRAFT_DEF GRAFT_DIR} {
  if {![info exists ::env($name)]} {
    error "ir_graft: $name is not set"
  }
}
source flow/setup.tcl
read_def $::env(GRAFT_DEF)
set block [ord::get_db_block]

set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    odb::dbSWire_destroy $swire
    incr removed
  }
}
if {$removed == 0} {
  error "ir_graft: $::env(GRAFT_DEF) has no supply wires"
}
puts "ir_graft: [llength [$block getInsts]] instances, $removed supply wires removed"
file mkdir $::env(GRAFT_DIR)
write_db $::env(GRAFT_DIR)/1_scan.odb
