# M8 and M9 carry only supply straps, and the platform gives them no resistance,
# which stops the power grid analysis of the final report (PSM-0021). The values
# are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
