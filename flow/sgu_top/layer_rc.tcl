# The platform gives M8 and M9 no resistance, and the drop analysis stops without it. The
# values are the extraction rules' sheet resistance per um of the mesh layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
