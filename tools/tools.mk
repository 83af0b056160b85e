# COMMANDS
# Each stage script is tool-neutral Tcl. These lines name the programs that run them.
FLOW_THREADS := 4
SYNTHESIS = gatesyn $(FLOW_TOOLS)/synthesis.tcl
PLACE_AND_ROUTE = laypnr -threads $(FLOW_THREADS) -no_splash -exit -log
EQUIVALENCE = eqcheck --config
LAYOUT_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
TIMING_REFERENCE = gatesyn ref
FLOW_TOOLS := tools
