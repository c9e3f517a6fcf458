# Wire estimates of the layout tool for the clock tree

# Estimates follow the kit's extraction rules, as the extraction of the routed
# block does, rather than the layer values of the platform's setRC.tcl. Without
# them, estimates on the global routes put the clk mean 16 ps later than the
# extraction of the routed block (run t14), and unevenly, so that a tree
# balanced on them spread to 44 ps once routed.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
