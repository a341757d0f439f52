# sf_slice scan shift mode, in ps and fF
set clk_period 10000
set ring_clk_period 10000

source flow/sf_slice.common.sdc

# Every port at 50% of the shift clock
port_budget clk 50 \
  [get_ports {lookup_req_valid lookup_req_data[*] probe_req_credit probe_rsp_valid probe_rsp_data[*]}] \
  [get_ports {lookup_req_ready lookup_rsp_valid lookup_rsp_data[*] probe_req_valid probe_req_data[*]}]
port_budget ring_clk 50 [get_ports {ring_in_valid ring_in_data[*]}] [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains; chain 0 holds the ring_clk registers
port_budget ring_clk 50 [get_ports {scan_in[0]}] [get_ports {scan_out[0]}]
port_budget clk 50 [scan_ports scan_in] [scan_ports scan_out]

# Scan enable
# It is timed rather than held, so clock gates pass edges and the change from
# shift to capture is checked. The tester drives it in step with the shift
# clocks, like scan_in, so it is a clocked input at 50% of the shift clock.
# Its delay names clk alone. Both clocks run at 10 ns here, and the ring
# crossing's bounds start at registers, so the ring_clk registers time it
# against their own edge. A second delay against ring_clk would also check
# hold at the clk registers from ring_clk's earlier latency.
set scan_enable [get_ports scan_en]
set scan_budget [expr {$clk_period * 0.5}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_budget $scan_enable
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_enable
