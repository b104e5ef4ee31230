# OWN CHECKS
# The own checks run their layout sessions in laypnr and simulate in Poppy: netlist runs of the testbench, scan and
# power through its Verilator interface (compiled, two-state, random start), the reset check four-state.
OWN_THREADS      ?= 4
OWN_LAYOUT_RUN   = $(LAYPNR) -threads $(OWN_THREADS) -exit -no_init
OWN_SIM_COMPILE  = poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(OWN_THREADS) \
  --x-initial unique --x-assign unique
OWN_SIM_TRACE    = --trace --trace-underscore
OWN_SIM_FOUR     = poppy sim -nospecify --threads $(OWN_THREADS) --build-threads $(OWN_THREADS)
OWN_SIM_RANDOM   = +verilator+rand+reset+2 +verilator+seed+1
