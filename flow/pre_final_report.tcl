# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021) on a grid whose supply pins are on M8. These are the extraction
# rules' values, in the units of the platform's setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
