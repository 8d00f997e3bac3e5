# M8 and M9 resistance
# The platform gives the two grid layers none, which stops the drop analysis (PSM-0021). The values
# are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01
