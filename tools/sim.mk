# Simulator invocations

# Netlist run from X with the kit's cell models and no timing: $(call sim_netlist,FILE_LIST,TOP,SEED)
sim_netlist = $(SIM) sim -nospecify --threads 4 -f $(1) --top $(2) --seed $(3)

# Four-state RTL run: $(call sim_rtl,FILE_LIST,TOP,SEED)
sim_rtl = $(SIM) sim --threads 4 -f $(1) --top $(2) --seed $(3)
