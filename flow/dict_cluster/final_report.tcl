# Final report preparation

# Give M8 and M9 their resistance
# The platform leaves both without one, which stops the drop analysis of the
# final report (PSM-0021); the values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
