# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops on that (PSM-0021). These are the extraction rules' values
# in kohm/um at minimum width.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.15
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.15
