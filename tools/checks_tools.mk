# CHECK SIMULATIONS
# $(call gate_simulation,FILE LIST,TOP): kit cell models run without their timing blocks.
gate_simulation = $(SIM) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --threads $(THREADS)

# $(call rtl_simulation,FILE LIST,TOP): four states, every register unknown at the start.
rtl_simulation = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(THREADS)
