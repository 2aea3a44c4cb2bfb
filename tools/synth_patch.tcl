set netlist [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set stem [file rootname $netlist]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# slow corner, lvt first, as for the whole design
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {L SL} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}

read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
flow_source $platform/setRC.tcl

# cells kept out and registers as written, the same as for the whole design
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top vaf_statistics_patch {*}$sources
read_sdc $sdc

synthesize

write_netlist $netlist
report_cell_usage -flat > $stem.cells.txt
report_checks -path_count 10 > $stem.paths.txt
write_register_record $stem.registers.tsv

# cells by kind
set flops 0
set gates 0
set buffers 0
set logic 0
set area 0.0
foreach cell [get_cells *] {
  set area [expr {$area + [get_property $cell area]}]
  set master [get_property $cell ref_name]
  if {[string match DFF* $master]} {
    incr flops
  } elseif {[string match ICG* $master]} {
    incr gates
  } elseif {[get_property $cell is_buffer] || [string match TIE* $master]} {
    incr buffers
  } else {
    incr logic
  }
}
set summary [open $stem.summary.txt w]
puts $summary "cells [expr {$flops + $gates + $buffers + $logic}]"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary "logic_cells $logic"
puts $summary "buffers_and_ties $buffers"
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "area_um2 %.1f" $area]
close $summary
