# Simulator of the netlist checks

SIMULATOR ?= poppy
SIM_THREADS ?= 3
SIM_ENV = SIMULATOR=$(SIMULATOR) SIM_THREADS=$(SIM_THREADS) SIMULATE=$(abspath tools/simulate.sh)
