# Hepatica-SF slice, I/O ECO revision
include = "signoff/sf_slice_eco.limits.toml"
design = "design.json"
patience = 4

# Work folder of the flow. A trial on another database sets it with -D work=DIR.
[vars]
work = "build/flow"

# The ECO is proved against the frozen revision's final netlist, which
# already holds the scan chains.
[files]
synth = "$work/results/asap7/sf_slice/base/6_final.v"
odb = "$work/results/asap7/sf_slice/eco/6_final.odb"
gds = "$work/results/asap7/sf_slice/eco/6_final.gds"

[[macro]]
name = "fakeram_256x128"

# modes
[[mode]]
name = "func"
sdc = ["eco/sf_slice_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sf_slice.shift.sdc"]

[power]
workload = "test=workload"
mode = "func"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in and chains stitched by the frozen revision's floorplan and placement steps; its final netlist, the reference here, holds them"

# home node: lookup request and result at 50% of clk in this revision
[[timing.port]]
name = "lookup_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Clock, reset and scan ports in the functional mode. The specification
# gives them no budget there. They take the drive and load of the other
# ports, and the scan ports a nominal 10%, since only the shift mode's 50%
# matters to the tester.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_registers.acknowledge_toggle"]
reason = "register ring handshake: each toggle passes two sync_cell stages in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "set a ring cycle before the request toggle flips and held until it is acknowledged; the clk side reads them only on a change of the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_registers.acknowledge_data", "u_registers.acknowledge_error"]
reason = "set in the edge that makes the acknowledge toggle equal to the request and held until the next request; the ring node reads them only once the synchronized acknowledge has followed"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_main.reset_out_n", "u_reset_sync_ring.reset_out_n"]
reason = "each domain's synchronized reset enters the other domain through two sync_cell stages of the receiving clock, so it is asserted and released there on that clock's edges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asserted asynchronously and released through reset_sync in its own domain only; the reset_sync flops are on no scan chain, so shift keeps the scheme"

# Structure
[[allow]]
what = "unread_input"
names = ["lookup_req_data[0]", "lookup_req_data[1]"]
reason = "line address bits 1 and 0 pick the slice upstream in the four-way interleave, and the slice does not check them (interface page, lookup request)"

# Registers that synthesis recoded, renamed or merged
[[retimed]]
registers = ["u_walker.phase", "u_walker.scan_bank", "scan_set", "u_ingress.walker_operation[58]", "u_waycheck.u_probe_check.rank[0]"]
reason = "synthesis recodes the walker's phase register to one-hot and keeps the walker's sweep pointer under its own name, where the RTL reading names it by the scan_set and scan_bank outputs; walker_operation[58] and entry 0's rank register were not matched either, and the final netlist of run R13 holds one unnamed register beside them. The rtl check of run SO13 named these 15 of 11,194 registers as having no partner"

# Against the frozen revision's routed database. Its clock tree, logic up
# to sizes and buffers, port list, pin order, outline and cell places stay.
[frozen]
start = "$work/results/asap7/sf_slice/base/6_final.odb"
keep = ["ports", "clock_tree", "logic", "outline", "pin_order", "pins", "placement"]
except = ["probe_*"]
reason = "the top level moves the probe pins (probe_*) to the east fifth of the north edge, so their shapes change while their edge and order stay"
