# Simulator commands for the unit testbenches

# Compile and run one testbench: top, parameters, files
simulator_run = poppy sim --timescale 1ns/1ps --top $(1) $(addprefix -G ,$(2)) $(3) +seed=$(SEED)
