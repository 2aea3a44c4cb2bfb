# the router's extraction against sign-off's on the worst paths of one corner
# the endpoints are the twenty worst with the router's parasitics, and each is timed again with
# sign-off's; setup at SS and hold at FF, one corner a session
set corner $::env(CORRELATION_CORNER)
set design_db $::env(CORRELATION_DB)
source flow/setup.tcl
set_thread_count $::env(PNR_THREADS)
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set delay_type [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$corner eq "FF" ? "hold" : "setup"}]

proc endpoint_slacks {pins} {
  global delay_type
  set slacks {}
  foreach pin $pins {
    set path [lindex [find_timing_paths -path_delay $delay_type -to $pin] 0]
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

read_spef $::env(CORRELATION_ROUTER_SPEF)
set pins {}
set starts {}
# paths of the core clock alone; the crossings' bounds are not timed by extraction
set found {}
foreach path [find_timing_paths -path_delay $delay_type -group_path_count 400 -endpoint_path_count 1] {
  if {[get_full_name [get_property $path startpoint_clock]] eq "clk" && [get_full_name [get_property $path endpoint_clock]] eq "clk"} {
    lappend found [list [get_property $path slack] $path]
  }
}
foreach entry [lrange [lsort -real -index 0 $found] 0 19] {
  set path [lindex $entry 1]
  lappend pins [get_property $path endpoint]
  lappend starts [get_full_name [get_property $path startpoint]]
}
set router [endpoint_slacks $pins]
read_spef $::env(CORRELATION_SIGNOFF_SPEF)
set signoff [endpoint_slacks $pins]

foreach pin $pins start $starts router_slack $router signoff_slack $signoff {
  puts [format "correlation %s %s router %7.1f sign-off %7.1f difference %+6.1f ps %s -> %s" $check $corner \
    $router_slack $signoff_slack [expr {$signoff_slack - $router_slack}] $start [get_full_name $pin]]
}
