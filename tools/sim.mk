# Simulator command lines for the project's own checks
# Both run in four states and exit non-zero on $error or $fatal.

SIM_THREADS ?= $(TOOL_THREADS)

# RTL with a fixed seed
# $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS)
simulate = $(SIM_RUN) -f $(1) --top $(2) --threads $(SIM_THREADS) --seed 1 $(4) > $(3) 2>&1

# A routed netlist with the kit's cell models, zero delay: their specify blocks are left out.
# $(call simulate_gates,FILE_LIST,TOP,LOG,PLUSARGS)
simulate_gates = $(SIM_RUN) -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) $(4) > $(3) 2>&1
