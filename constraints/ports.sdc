# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the registers' mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

proc port_budget {kind reference budget ports} {
  set_${kind}_delay {*}$reference -min 0 $ports
  set_${kind}_delay {*}$reference -max $budget $ports
}

# in shift mode the tester drives and samples every functional port with 4 ns each way of its 10 ns shift clock,
# and in the other modes each port takes its interface budget
proc functional_budget {budget} {
  if {$::constraints_mode eq "shift"} {
    return 4000
  }
  return $budget
}

# index link
port_budget input $core_reference [functional_budget 470] [get_ports {idx_valid idx_index[*] idx_mask[*] idx_restart[*] idx_topology[*] idx_first idx_last}]
port_budget output $core_reference [functional_budget 470] [get_ports idx_ready]

# axi read
port_budget input $core_reference [functional_budget 470] [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
port_budget output $core_reference [functional_budget 510] [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]

# shader launch
port_budget input $core_reference [functional_budget 380] [get_ports launch_ready]
port_budget output $core_reference [functional_budget 380] [get_ports {launch_valid launch_data[*] launch_slot[*] launch_index[*] launch_group[*] launch_last}]

# setup
port_budget input $core_reference [functional_budget 380] [get_ports setup_ready]
port_budget output $core_reference [functional_budget 380] [get_ports {setup_valid setup_data[*]}]

# slot return
port_budget input $core_reference [functional_budget 425] [get_ports ret_valid]

# apb
port_budget input $apb_reference [functional_budget 4000] [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] apb_strb[*] apb_prot[*]}]
port_budget output $apb_reference [functional_budget 4000] [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# scan chains
# chains 0 to 14 shift on clk and chain 15 on pclk, and outside shift mode the ports take the index budget
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
if {$constraints_mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 470
}
port_budget input $core_reference $scan_budget [get_ports $core_scan_in]
port_budget output $core_reference $scan_budget [get_ports $core_scan_out]
port_budget input $apb_reference $scan_budget [get_ports {scan_in[15]}]
port_budget output $apb_reference $scan_budget [get_ports {scan_out[15]}]

# asynchronous resets
# rst_n and presetn reach their reset synchronizers, and every flop of the domain through the bypass in test mode,
# so each path to a flop is bounded to one core period and has no hold check. The zero input delay gives the timer a
# start point, and times the bypass to the handshake outputs like any other input.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_n presetn}] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports {rst_n presetn}]
