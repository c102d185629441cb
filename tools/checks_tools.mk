# CHECK SIMULATIONS
# $(call gate_simulation,FILE LIST,TOP): kit cell models run without their timing blocks.
gate_simulation = $(SIM) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --threads $(THREADS)

# $(call rtl_simulation,FILE LIST,TOP): four states, every register unknown at the start.
rtl_simulation = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(THREADS)

# $(call bench_simulation,FILE LIST,PLUSARGS): the unit testbench from a file list of its own.
bench_simulation = $(SIM) sim -f $(1) --top sja_tb -nospecify --timescale 1ns/1ps --threads $(THREADS) $(2) +period_ns=1.0
