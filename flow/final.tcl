# Supply straps on M8 and M9
# The platform gives the two top layers no resistance, which stops the drop analysis of the final
# report (PSM-0021), so they get the extraction rules' sheet values here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
set_layer_rc -via V8 -resistance 6.30E-03
