# PROJECT CHECK TOOLS
# The project's own checks run on the cores that the flow leaves free, with four threads at most.
CHECK_CPUS ?= 8-14
CHECK_THREADS ?= 4
CHECK_PIN := taskset -c $(CHECK_CPUS)

# Layout tool, for netlists and DEF files written from its databases, clock arrivals and the static drop.
CHECK_PNR = $(CHECK_PIN) $(PNR_TOOL) -exit

# Four-state simulator, for the netlist runs. Netlists run without specify blocks, from X.
CHECK_SIM_TOOL := poppy
CHECK_SIM = $(CHECK_PIN) $(CHECK_SIM_TOOL) sim -nospecify -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache build/checks/sim_cache

# The activity dumps hold the netlist's nets alone; this option of the layout tool's read_vcd gives each
# net's activity to the pins on it.
VCD_NET_OPTIONS := -nets

# Names that the layout tool's hold repair gives the cells it adds.
HOLD_CELL_PATTERN := hold[0-9]+
