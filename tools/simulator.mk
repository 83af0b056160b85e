# FOUR-STATE SIMULATOR
# One call compiles and runs the bench, and keeps its compiled work in the cache folder.
# Arguments are the file list, the cache folder, the top module and the defines
# (NAME=VALUE words).
SIM_COMMAND = poppy sim --threads 4 --timescale 1ns/1ps --cache $(2) -f $(1) --top $(3) $(foreach define,$(4),-D $(define))
