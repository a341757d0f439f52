# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021) on a grid whose supply pins are on M8. These are the extraction
# rules' values, in the units of the platform's setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Nets named like an instance
# The scan enable tree names each buffer after the net that it drives, and a
# Verilog netlist cannot hold both names, so those nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 930 "$renamed nets renamed apart from instances"

# Supplies of the cells added since the floorplan (tree, repair and fill)
global_connect
