# M8 and M9 resistance for the final report's drop analysis
#
# The platform gives them none, which stops the analysis (PSM-0021). Their
# capacitance is taken as M7's.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
