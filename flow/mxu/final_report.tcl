# Final report settings

# Give the supply mesh layers the extraction rules' resistance, which the
# platform leaves at zero and which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
