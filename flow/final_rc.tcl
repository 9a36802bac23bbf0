# Gaultheria-SRC top metal resistance

# Give M8 and M9 the extraction rules' sheet resistance. The platform leaves
# them at zero, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
