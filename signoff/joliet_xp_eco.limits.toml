# Joliet-XP late ECO: the specification's targets that the ECO changes.
# Included ahead of the block's limits, so that these entries bind first.

# Mesh port budgets rise to 515 ps
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
