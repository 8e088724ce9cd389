# Aucilla-TST functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Hold scan mode off, because this mode times the functional paths only
set_case_analysis 0 [get_ports scan_mode]

# Hold scan shift off as well. The implementation flow leaves it free (FLOW_SCAN_FREE), so that scan_en gets a
# buffer tree and the shift paths get hold repair.
if { ![info exists ::env(FLOW_SCAN_FREE)] || !$::env(FLOW_SCAN_FREE) } {
  set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros twice as much, because the kit gives them a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports {egr_data[*] egr_valid[*] egr_parity[*] egr_sof}]

set core_edge [at_mean_arrival core_clk]
set fab_edge [at_mean_arrival fab_clk]

# Ingress
set ingress [get_ports {ing_data[*] ing_valid[*] ing_parity[*] ing_sof ing_swap}]
set_input_delay {*}$core_edge -max 410 $ingress
set_input_delay {*}$core_edge -min 0 $ingress

# Egress
set egress [get_ports {egr_data[*] egr_valid[*] egr_parity[*] egr_sof}]
set_output_delay {*}$core_edge -max 365 $egress
set_output_delay {*}$core_edge -min 0 $egress

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fab_edge -max 1250 $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set_output_delay {*}$fab_edge -max 1250 $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# Fabric reset, the AHB system's HRESETn from a register in its reset controller
set_input_delay {*}$fab_edge -max 500 [get_ports fab_rst_n]
set_input_delay {*}$fab_edge -min 0 [get_ports fab_rst_n]

# Core reset. Give it a clock edge so that it counts as constrained, then bound it into its synchronizer
# and drop its hold check, because it is asynchronous and only its release is synchronized.
set_input_delay {*}$core_edge -max 0 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports core_rst_n] -to [get_cells u_reset_sync.*]
set_false_path -hold -from [get_ports core_rst_n]

# Scan ports, chains 0 to 13 on the core clock and 14 and 15 on the fabric clock
set core_scan_in {}
set core_scan_out {}
for { set chain 0 } { $chain < 14 } { incr chain } {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 455 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 455 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fab_edge -max 1250 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$fab_edge -max 1250 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[14] scan_out[15]}]

# Fabric to core crossings

# Bound the Gray-coded write pointer into its synchronizer and drop its hold check, because only one bit moves at a time.
set_max_delay -ignore_clock_latency 909 -from [get_cells {u_req_fifo.write_gray_q* u_req_fifo.write_pointer_q*}] \
  -to [get_cells u_req_fifo.u_write_pointer_sync.meta_q*]
set_false_path -hold -from [get_cells {u_req_fifo.write_gray_q* u_req_fifo.write_pointer_q*}] \
  -to [get_cells u_req_fifo.u_write_pointer_sync.meta_q*]

# Bound the FIFO entries into the request decode and drop their hold check, because an entry is read only
# behind the synchronized write pointer and stays still until then.
set_max_delay -ignore_clock_latency 909 -from [get_cells u_req_fifo.entry_q*] \
  -to [get_cells {u_path_assign.decode_q* u_path_assign.decode_valid_q*}]
set_false_path -hold -from [get_cells u_req_fifo.entry_q*] \
  -to [get_cells {u_path_assign.decode_q* u_path_assign.decode_valid_q*}]

# Bound the link reset request into its synchronizer and drop its hold check, because it is a level held for many cycles.
set_max_delay -ignore_clock_latency 909 -from [get_cells u_req_fifo.link_request_q*] \
  -to [get_cells u_req_fifo.u_link_request_sync.meta_q*]
set_false_path -hold -from [get_cells u_req_fifo.link_request_q*] \
  -to [get_cells u_req_fifo.u_link_request_sync.meta_q*]

# Bound the status acknowledge into its synchronizer and drop its hold check, because it toggles once a handshake.
set_max_delay -ignore_clock_latency 909 -from [get_cells u_status_sync.acknowledge_q*] \
  -to [get_cells u_status_sync.u_acknowledge_sync.meta_q*]
set_false_path -hold -from [get_cells u_status_sync.acknowledge_q*] \
  -to [get_cells u_status_sync.u_acknowledge_sync.meta_q*]

# Core to fabric crossings

# Bound the synchronized core reset into the fabric-side synchronizer and drop its hold check, because it is a level.
set_max_delay -ignore_clock_latency 909 -from [get_cells u_reset_sync.sync_q*] \
  -to [get_cells u_req_fifo.u_core_reset_sync.meta_q*]
set_false_path -hold -from [get_cells u_reset_sync.sync_q*] \
  -to [get_cells u_req_fifo.u_core_reset_sync.meta_q*]

# Bound the link reset state into its synchronizer and drop its hold check, because it is a level held for many cycles.
set_max_delay -ignore_clock_latency 909 -from [get_cells u_req_fifo.core_link_rst*] \
  -to [get_cells u_req_fifo.u_core_link_sync.meta_q*]
set_false_path -hold -from [get_cells u_req_fifo.core_link_rst*] \
  -to [get_cells u_req_fifo.u_core_link_sync.meta_q*]

# Bound the Gray-coded read pointer into its synchronizer and drop its hold check, because only one bit moves at a time.
set_max_delay -ignore_clock_latency 909 -from [get_cells {u_req_fifo.read_gray_q* u_req_fifo.read_pointer_q*}] \
  -to [get_cells u_req_fifo.u_read_pointer_sync.meta_q*]
set_false_path -hold -from [get_cells {u_req_fifo.read_gray_q* u_req_fifo.read_pointer_q*}] \
  -to [get_cells u_req_fifo.u_read_pointer_sync.meta_q*]

# Bound the status request into its synchronizer and drop its hold check, because it toggles once a handshake.
set_max_delay -ignore_clock_latency 909 -from [get_cells u_status_sync.request_q*] \
  -to [get_cells u_status_sync.u_request_sync.meta_q*]
set_false_path -hold -from [get_cells u_status_sync.request_q*] \
  -to [get_cells u_status_sync.u_request_sync.meta_q*]

# Bound the status snapshot into its capture register and drop its hold check, because the snapshot stays still
# until the synchronized request is acknowledged.
set_max_delay -ignore_clock_latency 909 -from [get_cells u_status_sync.snapshot_q*] \
  -to [get_cells u_status_sync.status_out*]
set_false_path -hold -from [get_cells u_status_sync.snapshot_q*] \
  -to [get_cells u_status_sync.status_out*]
