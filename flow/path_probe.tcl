# Prints the worst late path to one output port, pin by pin with slew and arrival, and the slew that
# the session gives every input pin of the cells on it. Sourced at the end of a timing session that
# has the layout, its parasitics and a mode's constraints loaded, so that two sessions (the one that
# writes a timing model and the open timer's, which reproduces sign-off's port slacks) can be set side
# by side. PROBE_PORT names the port, PROBE_CLOCK the clock of its launch.
set probe_port [get_ports $::env(PROBE_PORT)]
if {[llength $probe_port] != 1} {
  error "path probe: no port $::env(PROBE_PORT)"
}
set_output_delay 0 -clock [get_clocks $::env(PROBE_CLOCK)] $probe_port
set paths [find_timing_paths -to $probe_port -path_delay max -group_path_count 1]
if {[llength $paths] != 1} {
  error "path probe: no late path to $::env(PROBE_PORT)"
}
set path [lindex $paths 0]
set points [get_property $path points]
puts [format "probe: %s from %s, arrival %.3f ps" $::env(PROBE_PORT) \
  [get_full_name [get_property $path startpoint]] [get_property [lindex $points end] arrival]]
foreach point $points {
  set pin [get_property $point pin]
  puts [format "probe: point %s slew rise %.3f fall %.3f arrival %.3f" [get_full_name $pin] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] [get_property $point arrival]]
  # every other input of a cell on the path, since a timer may merge its slew into the output's
  if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
    set instance [get_cells -of_objects $pin]
    foreach input [get_pins -quiet -of_objects $instance -filter "direction == input"] {
      puts [format "probe: input %s slew rise %.3f fall %.3f" [get_full_name $input] \
        [get_property $input slew_max_rise] [get_property $input slew_max_fall]]
    }
  }
}
