# Upper metal resistance for the final report

# Give M8 and M9 a resistance
# The platform leaves them without one, and the report's drop analysis then stops
# (PSM-0021). The values are those of the kit's extraction rules, in kohm/um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
