# Shared by both modes; the mode's file sets clk_period and ring_clk_period

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Outside drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Register ring crossing
# The request and acknowledge toggles pass through sync_cell, and the address
# and data they qualify are held until acknowledged. The two clocks are
# asynchronous, so each path from a register of one domain to the other is
# only bounded to one clk period from launch, and no hold check applies.
# The bounds start at the registers, so that an input timed against both
# clocks (scan_en in shift) keeps its own budget in each domain.
set main_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set_max_delay 943 -ignore_clock_latency -from $main_registers -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from $ring_registers -to [get_clocks clk]
set_false_path -hold -from $main_registers -to [get_clocks ring_clk]
set_false_path -hold -from $ring_registers -to [get_clocks clk]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Resets
# Both resets are asserted asynchronously and reach only reset_sync, which
# releases them in each domain. They are bounded to one clk period and have
# no hold check; their input delays only name the clock for check_setup, so
# they have no reference pin, which would put the registers' clock arrival
# in front of the bound (see scan_en in the shift SDC).
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Input and output delays of one interface
proc port_budget {clock percent inputs outputs} {
  set outside [at_mean_arrival $clock]
  set delay [expr {[get_property [get_clocks $clock] period] * $percent / 100.0}]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Chains 1 to 15 hold the clk registers
proc scan_ports {name} {
  set ports {}
  for {set chain 1} {$chain < 16} {incr chain} {
    lappend ports [get_ports "$name\[$chain\]"]
  }
  return $ports
}
