# COMMANDS
# Each stage script is tool-neutral Tcl. These lines name the programs that run them.
FLOW_TOOLS := tools
FLOW_THREADS := 4
SYNTHESIS = gatesyn $(FLOW_TOOLS)/synthesis.tcl
PLACE_AND_ROUTE = laypnr -threads $(FLOW_THREADS) -no_splash -exit -log
EQUIVALENCE = $(FLOW_TOOLS)/equivalence.sh
EQUIVALENCE_JOB = $(FLOW_TOOLS)/equivalence.sh $(FLOW_TOOLS)/equivalence.yaml $(FLOW_TOOLS)/remove_ports.py
ROUTE_THREADS := 8
ROUTE = laypnr -threads $(ROUTE_THREADS) -no_splash -exit -log
LAYOUT_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
LAYOUT_MERGE = klayout -zz
EXTRACT = openroad -threads $(FLOW_THREADS) -no_splash -exit
TIMING = openroad -threads $(FLOW_THREADS) -no_splash -exit -log
