# Port budgets

set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# Budgets count from the mean clock arrival at the registers, which the
# sign-off procedure at_mean_arrival finds once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set fabric_reference [at_mean_arrival hclk]

proc set_port_budget {reference budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget [get_ports $inputs]
    set_input_delay {*}$reference -min 0.0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget [get_ports $outputs]
    set_output_delay {*}$reference -min 0.0 [get_ports $outputs]
  }
}

# hit link
set_port_budget $core_reference 3.4 {hit_valid hit_data[*]} {hit_ready}

# ROI link
set_port_budget $core_reference 4.3 {roi_valid roi_data[*]} {roi_ready}

# cluster output
set_port_budget $core_reference 3.8 {m_axis_tready} {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}

# AHB-Lite slave
set_port_budget $fabric_reference 8.0 \
  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} \
  {ahb_hreadyout ahb_hrdata[*] ahb_hresp}

# Scan ports get 5 ns each side for the tester and the board, a tenth of
# the 50 ns shift period. The same budget fits the core period, so the
# chains need no exception in the functional modes. Chain 7 holds the
# fabric flops.
set_port_budget $core_reference 5.0 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_port_budget $fabric_reference 5.0 {scan_in[7]} {scan_out[7]}

# test controls reach both domains
foreach reference [list $core_reference $fabric_reference] {
  set_input_delay {*}$reference -max 5.0 -add_delay [get_ports {scan_en test_mode}]
  set_input_delay {*}$reference -min 0.0 -add_delay [get_ports {scan_en test_mode}]
}
