# FOUR-STATE SIMULATOR
# One call compiles and runs the bench, and keeps its compiled work in the cache folder.
# Arguments are the file list, the cache folder and the top module.
SIM_COMMAND = poppy sim --threads 4 --timescale 1ns/1ps --cache $(2) -f $(1) --top $(3)
