# Kerava-SRT final report

# Give the top mesh layers a resistance
# The platform sets none for M8 and M9, which carry the supply mesh, and the drop analysis of the final
# report stops without it. The values are the extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
