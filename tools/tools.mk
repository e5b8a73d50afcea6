# TOOL COMMANDS
SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck
VIEWER  ?= openroad
THREADS ?= 8

# HOW EACH STEP RUNS
SYNTH_RUN  = $(SYNTH) tools/synth.tcl
PNR_RUN    = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) -exit -no_init -no_splash -threads $(THREADS)
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash -threads $(THREADS)
ODB_RUN    = $(VIEWER) -exit -no_init -no_splash
EQUIV_RUN  = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tclsh tools/equiv.tcl
EQUIV_BUDGET ?= 1800
LAYOUT_HOOKS = tools/layout_hooks.tcl

# VERSIONS
# Each stage's content stamp holds the version of the tool that runs it.
SYNTH_VERSION  = $(shell $(SYNTH) --version 2>&1)
PNR_VERSION    = $(shell $(PNR) --version 2>&1)
EQUIV_VERSION  = $(shell $(EQUIV) --version 2>&1)
VIEWER_VERSION = $(shell $(VIEWER) -version 2>&1)

# SIMULATOR RUNS
# The testbench include hands the simulator a file list and a top module through these, and
# SIM_RANDOM_START gives the plane a random start state in two-state simulation.
SIM_RUN          = $(SIM) sim
SIM_FILE_LIST    = -f
SIM_TOP          = --top
SIM_RANDOM_START = --two-state=random:1 --two-state-module xbar_plane

# The reset and scan checks run netlists on the kit's cell models with their
# timing blocks off, and keep to four threads.
SIM_NETLIST ?= -nospecify
SIM_THREADS ?= --threads 4 --build-threads 4

# The power checks take switching activity from the simulator's own dump
# (SAIF of every module's nets), over a window given in ticks: the dump
# starts at SIM_ACTIVITY_FROM and the run ends at SIM_STOP_AT.
SIM_ACTIVITY      = --activity
SIM_ACTIVITY_FROM = --activity-from
SIM_STOP_AT       = -timeout

# ECO
# The change set of the release 2.2 ECO comes from an equivalence comparison.
ECO_CHANGE_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tclsh tools/eco_change_set.tcl
ECO_HOOKS = tools/eco_hooks.tcl

# CROSSTALK
# The crosstalk check takes the router's own terms for switching neighbours.
CROSSTALK_HOOKS = tools/crosstalk_hooks.tcl
