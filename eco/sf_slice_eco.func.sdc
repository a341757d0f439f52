# sf_slice I/O ECO revision, functional mode, in ps and fF
set clk_period 943
set ring_clk_period 10000

# Scan is idle in functional mode.
set_case_analysis 0 [get_ports scan_en]

source flow/sf_slice.common.sdc

# Home node: lookup request and result, 50% of clk in this revision
port_budget clk 50 \
  [get_ports {lookup_req_valid lookup_req_data[*]}] \
  [get_ports {lookup_req_ready lookup_rsp_valid lookup_rsp_data[*]}]

# Snoop network: probes and responses, 45% of clk
port_budget clk 45 \
  [get_ports {probe_req_credit probe_rsp_valid probe_rsp_data[*]}] \
  [get_ports {probe_req_valid probe_req_data[*]}]

# Register ring, 50% of ring_clk
port_budget ring_clk 50 [get_ports {ring_in_valid ring_in_data[*]}] [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains, with the ring_clk registers on chain 0
# The chains carry nothing while scan_en is 0, so these ports get a nominal
# 10% here and the shift SDC's 50% is the budget that binds.
port_budget ring_clk 10 [get_ports {scan_in[0]}] [get_ports {scan_out[0]}]
port_budget clk 10 [scan_ports scan_in] [scan_ports scan_out]
