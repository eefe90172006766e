# Simulation of a final netlist with the kit's cell models: file list, top,
# seed, threads. Specify blocks are left out, so every cell switches in zero time.
simulate_netlist = $(POPPY) sim -nospecify --threads $4 -f $1 --top $2 --seed $3
