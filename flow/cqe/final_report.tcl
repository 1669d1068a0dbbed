# M8 and M9 carry only the mesh and have no resistance in the platform, which
# stops the drop analysis of the final report. They get the extraction
# rules' resistance and M7's capacitance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
