# FOUR-STATE SIMULATION
# Compiles and runs one bench at once. Arguments are the file list, the top module and
# the defines (NAME=VALUE words). Exit 1 on $error, $fatal or a failed assertion.
CHECKS_SIMULATE = poppy sim --threads 4 --timescale 1ns/1ps -f $(1) --top $(2) $(foreach define,$(3),-D $(define))
