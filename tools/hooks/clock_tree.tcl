# Clock tree options of the layout tool

# Bound slew and skew with the tool's own options, which OpenROAD's command lacks.
# Without the skew bound the tree spends skew on timing and the port registers spread.
set clock_tree_tool_args [list -max_slew $clock_max_slew -max_skew $clock_max_skew]
