POPPY ?= poppy

# four-state simulation, compiled and run in one call; exits 1 on $error
SIMULATE_FOUR_STATE = $(POPPY) sim -nospecify --seed 1

# two-state netlist model for switching activity, from Verilator's options
COMPILE_TWO_STATE = $(POPPY) verilate
