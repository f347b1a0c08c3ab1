# Wire parasitics for the top's estimates

# The kit's figures were fitted on small blocks.  The band's buses run in
# dense bundles on Metal3 and Metal5, where extraction reads about 0.2 to
# 0.24 fF/um against the kit's 0.18 and 0.09, so a long bus wire looked
# light enough for one small buffer.  The estimates take the extracted
# figure for both layers.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.2E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.2E-04
