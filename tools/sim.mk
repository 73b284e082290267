# Simulator command lines for the testbench runs (Poppy)

SIM_THREADS ?= 4
SIM_CACHE ?= build/bench/sim-cache

# $(call sim_run,FILE_LIST,TOP,PLUSARGS): compile and run one bench run
sim_run = poppy sim -f $(1) --top $(2) --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_CACHE) $(3)

# how a file list names defines and include folders
sim_define = +define+$(1)
sim_incdir = +incdir+$(1)

# $(call sim_netlist,FILE_LIST,TOP,CACHE): a gate netlist in four states from X, its cells without timing
sim_netlist = poppy sim -f $(1) --top $(2) --threads 1 --build-threads $(SIM_THREADS) --cache $(3) \
	-nospecify --timescale 1ns/1ps --seed 1

# $(call sim_run_tops,FILE_LIST,TOPS,CACHE,PLUSARGS): one bench run with more root modules beside the testbench
sim_run_tops = poppy sim -f $(1) $(addprefix --top ,$(2)) --threads 1 --build-threads $(SIM_THREADS) --cache $(3) $(4)
