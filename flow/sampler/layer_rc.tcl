# Sampler supply layers

# Give M8 and M9 the resistance of the extraction rules. The platform leaves them at none, which stops the
# drop analysis of the final report on the top's mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
