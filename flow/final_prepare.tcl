# M8 and M9 resistance for the drop analysis of the final report

# The platform gives the strap layers no resistance, which stops the power
# grid analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
