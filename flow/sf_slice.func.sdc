# sf_slice functional mode, in ps and fF
set clk_period 943
set ring_clk_period 10000

# Scan is idle in functional mode.
set_case_analysis 0 [get_ports scan_en]

source flow/sf_slice.common.sdc

# Home node: lookup request and result, 40% of clk
port_budget clk 40 \
  [get_ports {lookup_req_valid lookup_req_data[*]}] \
  [get_ports {lookup_req_ready lookup_rsp_valid lookup_rsp_data[*]}]

# Snoop network: probes and responses, 45% of clk
port_budget clk 45 \
  [get_ports {probe_req_credit probe_rsp_valid probe_rsp_data[*]}] \
  [get_ports {probe_req_valid probe_req_data[*]}]

# Register ring, 50% of ring_clk
port_budget ring_clk 50 [get_ports {ring_in_valid ring_in_data[*]}] [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains; chain 0 holds the ring_clk registers
# With scan_en at 0 the chains carry nothing, and the tester reads scan_out
# only in shift mode, whose SDC holds these ports to 50% of the shift clock.
# Here they get a nominal 10%, so only that budget binds.
port_budget ring_clk 10 [get_ports {scan_in[0]}] [get_ports {scan_out[0]}]
port_budget clk 10 [scan_ports scan_in] [scan_ports scan_out]
