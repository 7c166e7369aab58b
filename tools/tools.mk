# Tool commands

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Synthesis of a metal change: OUTPUT TOP "CELL TYPES" SOURCES
SYNTHESIZE_SPARES = gatesyn tools/eco_synth.tcl

# Placement and routing: the stock flow's steps run on laypnr
LAYOUT = /usr/local/bin/laypnr
LAYOUT_SCRIPT = $(LAYOUT) -exit -no_init -threads $(THREADS)
FLOW_TOOLS = OPENROAD_EXE=$(LAYOUT) NCM_ROUTED_REPAIR_TCL=$(CURDIR)/tools/routed_repair.tcl

# Routing of a metal change: antennas are mended by metal bridges alone, so
# that the router adds no diode
ECO_ROUTE_ARGS = -bridge_antennas
ECO_BLOCKED_PINS = tools/eco_blocked_pins.sh

# Pictures: laypnr draws none, so openroad reads the DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui

# Simulation: four states from unknown, without the cells' timing
SIMULATE = poppy sim -nospecify --threads 2 --build-threads 2
simulate = $(SIMULATE) -f $(1) --top $(2)

# Equivalence of the final netlist with the RTL
EQUIVALENCE = tools/equiv.sh

# Programs that the make targets call, for the check before a run
TOOL_PROGRAMS = gatesyn $(LAYOUT) poppy eqcheck
