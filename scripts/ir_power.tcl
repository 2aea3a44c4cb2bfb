# usage: IR_DEF=DEF IR_OUT=DIR IR_ACTIVITY=A IR_MACRO_VIEWS=DIR [IR_SPEF=SPEF] openroad -exit scripts/ir_power.tcl
# A is flat:DENSITY, tcl:FILE of set_power_activity commands, or vcd:FILE:SCOPE or saif:FILE:SCOPE of this netlist

foreach name {IR_DEF IR_OUT IR_ACTIVITY IR_MACRO_VIEWS} {
  if {![info exists ::env($name)]} {
    error "ir_power: $name is not set"
  }
}
foreach view {fakeregfile_128x64 fakeregfile_64x64} {
  if {![file exists $::env(IR_MACRO_VIEWS)/$view.lib]} {
    error "ir_power: no macro view $::env(IR_MACRO_VIEWS)/$view.lib"
  }
}
file mkdir $::env(IR_OUT)

# typical corner, as sign-off measures power
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
set lib_dir $platform/lib/NLDM
foreach vt {L SL} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
read_liberty $::env(IR_MACRO_VIEWS)/fakeregfile_128x64.lib
read_liberty $::env(IR_MACRO_VIEWS)/fakeregfile_64x64.lib
read_def $::env(IR_DEF)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
# extracted wires where a routed design's SPEF is given (IR_SPEF), placement estimates otherwise
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# activity
set activity [split $::env(IR_ACTIVITY) :]
switch -- [lindex $activity 0] {
  flat {
    set_power_activity -input -activity [lindex $activity 1] -duty 0.5
  }
  tcl {
    source [lindex $activity 1]
  }
  vcd {
    read_vcd -scope [lindex $activity 2] [lindex $activity 1]
  }
  saif {
    read_saif -scope [lindex $activity 2] [lindex $activity 1]
  }
  default {
    error "ir_power: IR_ACTIVITY must be flat:DENSITY, tcl:FILE, vcd:FILE:SCOPE or saif:FILE:SCOPE"
  }
}

report_power > $::env(IR_OUT)/power.rpt

# per-instance power, macros without their own tables
set table [open $::env(IR_OUT)/power.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [get_cells *] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
  set total [expr {$total + [lindex $power 3]}]
}
close $table
puts [format "ir_power: %.2f mW over %d instances, activity %s" [expr {$total * 1e3}] [llength [get_cells *]] $::env(IR_ACTIVITY)]
