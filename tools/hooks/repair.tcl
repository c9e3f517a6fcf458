# Hold repair options of the layout tool

# Repair only the ends that miss the hold margin. By default the tool also pads
# ends that meet it narrowly, which added a delay cell to most scan inputs.
set hold_repair_tool_args {-hold_missed_only}
