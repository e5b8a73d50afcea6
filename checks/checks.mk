# RESET AND SCAN CHECKS
# The tile's stages are built as needed. The plane's netlists come from its own
# flow and are taken as they are, so a missing one fails its run. LEVEL=plane_eco
# runs the plane's checks on release 2.2's ECO'd plane.
OWN_BUILD := $(or $(BUILD),build)
OWN_CHECKS := $(OWN_BUILD)/own_checks
RESET_X_STAGES ?= rtl 1_synth 3_2_scan_stitch 3_3_detail_place
SCAN_SHIFT_STAGES ?= 3_2_scan_stitch 3_3_detail_place
OWN_PYTHON ?= python3

own_design_tile := xbar_tile
own_design_plane := xbar_plane
own_design_plane_eco := xbar_plane_eco
own_design = $(own_design_$(LEVEL))
own_level = $(patsubst plane_eco,plane,$(LEVEL))
OWN_ECO_LABEL ?= eco
own_label = $(if $(filter plane_eco,$(LEVEL)),'$(OWN_ECO_LABEL) $(1)',$(1))

# RELEASE 2.2 ECO
# The ECO's rules build its layout in ECO_DIR and its patched sources in
# ECO_SOURCES_DIR. Its checks name only files there and never a layout
# checkpoint, so that no layout rule can rebuild the ECO from them. The RTL
# list is the one that the ECO's settings give synthesis. The tile is release
# 2.1's, and its netlists are taken as they are.
ECO_DIR ?= $(OWN_BUILD)/xbar_plane_eco
ECO_SOURCES_DIR ?= $(OWN_BUILD)/eco
ECO_CHECK_SETTINGS ?= flow/xbar_plane_eco.cfg.tcl
ECO_CHECK_PACKAGE = $(ECO_SOURCES_DIR)/rtl/xbar_pkg.sv
ECO_CHECK_RTL = $(ECO_CHECK_PACKAGE) $(filter-out $(ECO_CHECK_PACKAGE),$(sort $(wildcard $(ECO_SOURCES_DIR)/rtl/*.sv)))
ECO_CHECK_BENCH = $(patsubst tb/%,$(ECO_SOURCES_DIR)/tb/%,$(BENCH_TB))

# NETLISTS BY LEVEL AND STAGE
# The flow writes the netlists of FLOW_NETLIST_STAGES beside their databases. Those
# of the other tile stages are written here from the database. A plane stage runs
# with its own netlist followed by that of the tile from the same stage.
# An ECO's plane may take another tile's final netlist (OWN_TILE_BUILD).
FLOW_NETLIST_STAGES ?= 1_synth 3_2_scan_stitch 6_1_finish
OWN_TILE_BUILD ?= $(OWN_BUILD)/xbar_tile
tile_netlist = $(if $(filter 6_1_finish,$(1)),$(OWN_TILE_BUILD)/$(1).v,$(if $(filter $(FLOW_NETLIST_STAGES),$(1)),$(OWN_BUILD)/xbar_tile/$(1).v,$(OWN_CHECKS)/xbar_tile/$(1).v))
plane_netlist = $(OWN_BUILD)/xbar_plane/$(1).v $(call tile_netlist,$(1))
plane_eco_netlist = $(ECO_DIR)/$(1).v $(call tile_netlist,$(1))
own_need = $(if $(filter rtl,$(1)),,$(if $(filter 1_synth,$(1)),$(call tile_netlist,$(1)),\
    $(if $(filter $(FLOW_NETLIST_STAGES),$(1)),$(OWN_BUILD)/xbar_tile/$(1).odb,$(call tile_netlist,$(1)))))
own_needs = $(if $(filter plane_eco,$(LEVEL)),$(ECO_SOURCES_DIR)/sources.done,$(sort $(foreach stage,$(1),$(call own_need,$(stage)))))

# The tile's own finish stage traces its chains. The tile's crosstalk ECO
# keeps every chain and its flops, with its delay cells inside six hops.
chain_report_tile := $(OWN_BUILD)/xbar_tile/reports/scan_chains.rpt
chain_report_plane := $(OWN_BUILD)/xbar_plane/reports/scan_chains.rpt
chain_report_plane_eco := $(ECO_DIR)/reports/scan_chains.rpt

OWN_SIM_ARGS = --simulator '$(SIM_RUN)' --file-list-option='$(SIM_FILE_LIST)' --top-option='$(SIM_TOP)' \
    --simulator-options='$(SIM_NETLIST) $(SIM_THREADS)'
OWN_COMMON_ARGS = --package $(if $(filter plane_eco,$(LEVEL)),$(ECO_CHECK_PACKAGE),$(PACKAGE)) --sram-model models/fakeregfile_64x64.sv $(OWN_SIM_ARGS)

$(OWN_CHECKS)/xbar_tile/%.v: $(OWN_BUILD)/xbar_tile/%.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@DATABASE=$< NETLIST=$@ $(PNR_RUN) checks/write_netlist.tcl > $(@D)/$*.write_netlist.log 2>&1 \
	    || { tail -n 20 $(@D)/$*.write_netlist.log; exit 1; }
	@test -f $@ || { echo "$@ was not written"; exit 1; }

.PHONY: check-reset-x check-scan-shift test-own-checks

# FOUR-STATE RESET CHECK
# Arguments: stage.
own_sources = $(if $(filter plane_eco,$(LEVEL)),$(ECO_CHECK_RTL),$(call sources,$(own_design)))

define reset_x_run
$(OWN_PYTHON) checks/reset_xcheck.py --level $(own_level) --label $(call own_label,$(1)) \
    $(if $(filter rtl,$(1)),--rtl $(own_sources),--netlist $(call $(LEVEL)_netlist,$(1))) \
    --work $(OWN_CHECKS)/$(own_design)/reset_x/$(1) --report $(OWN_CHECKS)/$(own_design)/reset_x.$(1).rpt \
    $(OWN_COMMON_ARGS)
endef

check-reset-x: $(call own_needs,$(RESET_X_STAGES))
	@test -n "$(own_design)" || { echo "LEVEL must be tile, plane or plane_eco"; exit 1; }
	@test -n "$(strip $(RESET_X_STAGES))" || { echo "RESET_X_STAGES names no stage"; exit 1; }
	@mkdir -p $(OWN_CHECKS)/$(own_design)
	@status=0; $(foreach stage,$(RESET_X_STAGES),$(call reset_x_run,$(stage)) || status=1;) exit $$status

# SCAN SHIFT SIMULATION
# Arguments: stage.
define scan_shift_run
$(OWN_PYTHON) checks/scan_shift.py --level $(own_level) --label $(call own_label,$(1)) \
    --netlist $(firstword $(call $(LEVEL)_netlist,$(1))) --chain-report $(chain_report_$(LEVEL)) \
    $(if $(filter plane,$(own_level)),--tile-netlist $(word 2,$(call $(LEVEL)_netlist,$(1))) \
        --tile-chain-report $(chain_report_tile)) \
    --work $(OWN_CHECKS)/$(own_design)/scan_shift/$(1) --report $(OWN_CHECKS)/$(own_design)/scan_shift.$(1).rpt \
    $(OWN_COMMON_ARGS)
endef

check-scan-shift: $(call own_needs,$(SCAN_SHIFT_STAGES))
	@test -n "$(own_design)" || { echo "LEVEL must be tile, plane or plane_eco"; exit 1; }
	@test -n "$(strip $(SCAN_SHIFT_STAGES))" || { echo "SCAN_SHIFT_STAGES names no stage"; exit 1; }
	@mkdir -p $(OWN_CHECKS)/$(own_design)
	@status=0; $(foreach stage,$(SCAN_SHIFT_STAGES),$(call scan_shift_run,$(stage)) || status=1;) exit $$status

# CHECKS ON BAD INPUTS
# Each case must make its check fail, and fail on the item that it breaks.
OWN_CASES := $(OWN_CHECKS)/cases
no_reset_dir := $(OWN_CASES)/out_valid_no_reset
swapped_dir := $(OWN_CASES)/scan_swapped_links

test-own-checks: $(OWN_BUILD)/xbar_tile/3_2_scan_stitch.odb
	@rm -rf $(no_reset_dir) $(swapped_dir)
	@mkdir -p $(no_reset_dir) $(swapped_dir)
	@cp -r rtl $(no_reset_dir)/rtl
	@patch --quiet -d $(no_reset_dir) -p1 < tests/cases/out_valid_no_reset.patch \
	    || { echo "out_valid_no_reset: the patch no longer applies to the RTL"; exit 1; }
	@if $(OWN_PYTHON) checks/reset_xcheck.py --level tile --label out_valid_no_reset \
	    --rtl $(patsubst rtl/%,$(no_reset_dir)/rtl/%,$(call sources,xbar_tile)) \
	    --work $(no_reset_dir)/run --report $(no_reset_dir)/reset_x.rpt $(OWN_COMMON_ARGS) \
	    > $(no_reset_dir)/reset_x.log 2>&1; then \
	    echo "out_valid_no_reset: the reset check passed a tile whose out_valid is not reset"; exit 1; fi
	@grep -q '^FAIL control output out_valid is X from clk cycle 0 ' $(no_reset_dir)/reset_x.rpt \
	    || { echo "out_valid_no_reset: the reset check failed for another reason"; cat $(no_reset_dir)/reset_x.log; exit 1; }
	@echo "out_valid_no_reset: reset check fails as it must"
	@grep '^FAIL' $(no_reset_dir)/reset_x.rpt | sed 's/^/    /'
	@sed -z -E -f tests/cases/scan_swapped_links.sed $(call tile_netlist,3_2_scan_stitch) > $(swapped_dir)/3_2_scan_stitch.v
	@test "$$(diff $(call tile_netlist,3_2_scan_stitch) $(swapped_dir)/3_2_scan_stitch.v | grep -c '^[<>] *\.SI(')" = 4 \
	    || { echo "scan_swapped_links: the edit did not swap two SI connections"; exit 1; }
	@if $(OWN_PYTHON) checks/scan_shift.py --level tile --label scan_swapped_links \
	    --netlist $(swapped_dir)/3_2_scan_stitch.v --chain-report $(chain_report_tile) \
	    --work $(swapped_dir)/run --report $(swapped_dir)/scan_shift.rpt $(OWN_COMMON_ARGS) \
	    > $(swapped_dir)/scan_shift.log 2>&1; then \
	    echo "scan_swapped_links: the scan check passed a netlist with two SI connections swapped"; exit 1; fi
	@grep -q '^FAIL scan_out\[[0-9]*\] differs' $(swapped_dir)/scan_shift.rpt \
	    || { echo "scan_swapped_links: the scan check failed for another reason"; cat $(swapped_dir)/scan_shift.log; exit 1; }
	@echo "scan_swapped_links: scan shift check fails as it must"
	@grep '^FAIL' $(swapped_dir)/scan_shift.rpt | sed 's/^/    /'

# PLACED INSTANCES
# Counted from the final DEF of each level, beside the synthesized netlists.
.PHONY: instance-counts
instance-counts:
	@mkdir -p $(OWN_BUILD)/reports
	@python3 -B checks/instance_counts.py --tile-def $(OWN_BUILD)/xbar_tile/6_1_finish.def \
	    --plane-def $(OWN_BUILD)/xbar_plane/6_1_finish.def --tile-synth $(OWN_BUILD)/xbar_tile/1_synth.v \
	    --plane-synth $(OWN_BUILD)/xbar_plane/1_synth.v --report $(OWN_BUILD)/reports/instance_counts.rpt

# The ECO'd plane with release 2.1's tile, in the ECO's folder. The cells
# that the ECO added are counted apart by the prefix of their names.
ECO_CHECK_CELL_PREFIX ?= $(shell tclsh flow/settings.tcl xbar_plane_eco eco_cell_prefix)

.PHONY: instance-counts-eco
instance-counts-eco:
	@mkdir -p $(ECO_DIR)/reports
	@python3 -B checks/instance_counts.py --tile-def $(OWN_TILE_BUILD)/6_1_finish.def \
	    --plane-def $(ECO_DIR)/6_1_finish.def --tile-synth $(OWN_BUILD)/xbar_tile/1_synth.v \
	    --plane-synth $(ECO_DIR)/1_synth.v $(if $(ECO_CHECK_CELL_PREFIX),--eco-prefix $(ECO_CHECK_CELL_PREFIX)) \
	    --report $(ECO_DIR)/reports/instance_counts.rpt

# CELLS AND POWER BY CAUSE
# Read from the final layouts and the last power-ratio run of BREAKDOWN_BUILD,
# which may be another build folder, and written to this one. Each part runs
# two sessions side by side on 4 threads each, one part after the other.
BREAKDOWN_BUILD ?= $(OWN_BUILD)
BREAKDOWN_POWER ?= $(BREAKDOWN_BUILD)/power
BREAKDOWN_WORK := $(OWN_BUILD)/breakdown
BREAKDOWN_CPUS ?= 0-7
BREAKDOWN_RUN = taskset -c $(BREAKDOWN_CPUS)
BREAKDOWN_LAYOUT = $(PNR) -exit -no_init -no_splash -threads 4
breakdown_counts := $(wildcard $(BREAKDOWN_BUILD)/reports/instance_counts.rpt)

cell_breakdown_args = --tile-settings flow/xbar_tile.cfg.tcl --plane-settings flow/xbar_plane.cfg.tcl \
    --tile-database $(BREAKDOWN_BUILD)/xbar_tile/6_1_finish.odb --tile-spef $(BREAKDOWN_BUILD)/xbar_tile/6_1_finish.spef \
    --plane-database $(BREAKDOWN_BUILD)/xbar_plane/6_1_finish.odb --plane-spef $(BREAKDOWN_BUILD)/xbar_plane/6_1_finish.spef \
    --tile-lef $(BREAKDOWN_BUILD)/xbar_tile/out/xbar_tile.lef --tile-views $(BREAKDOWN_BUILD)/xbar_plane/tile_views \
    $(if $(breakdown_counts),--instance-counts $(breakdown_counts)) \
    --layout-tool '$(BREAKDOWN_LAYOUT)' --script checks/cell_breakdown.tcl
power_breakdown_args = --settings flow/xbar_plane.cfg.tcl --power-dir $(BREAKDOWN_POWER) \
    --limits signoff/xbar_plane.limits.toml --session '$(POWER_SESSION)' --script checks/power_breakdown.tcl

.PHONY: breakdown
breakdown:
	@mkdir -p $(OWN_BUILD)/reports
	@status=0; \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(BREAKDOWN_RUN) $(OWN_PYTHON) -B checks/cell_breakdown.py $(cell_breakdown_args) \
	    --work $(BREAKDOWN_WORK)/cells --report $(OWN_BUILD)/reports/cell_breakdown.rpt || status=1; \
	$(BREAKDOWN_RUN) $(OWN_PYTHON) -B checks/power_breakdown.py $(power_breakdown_args) \
	    --work $(BREAKDOWN_WORK)/power --report $(OWN_BUILD)/reports/power_breakdown.rpt || status=1; \
	exit $$status

# SPINE CHANNEL TRACKS
# Free tracks at each height of the channel between the ingress strip and the
# tile column, read from a routed plane's DEF. CHANNEL_DIR names another
# level's folder (build/xbar_plane_si for a later ECO). The DEF is no
# prerequisite, so that no layout rule can rebuild a plane for this count.
CHANNEL_DIR ?= $(ECO_DIR)
CHANNEL_DEF ?= $(CHANNEL_DIR)/6_1_finish.def
CHANNEL_REPORT ?= $(CHANNEL_DIR)/reports/channel_tracks.rpt
CHANNEL_SEGMENTS ?= $(CHANNEL_REPORT:.rpt=.segments.tsv)
CHANNEL_SETTINGS ?= xbar_plane
CHANNEL_LAYERS ?= M3 M5 M7
CHANNEL_BIN ?= 2.0
CHANNEL_CASES ?= $(OWN_CASES)/channel_tracks
channel_setting = $(shell tclsh flow/settings.tcl $(CHANNEL_SETTINGS) $(1))
CHANNEL_LEFS = $(call channel_setting,cell_lefs) $(call channel_setting,sram_lef) $(call channel_setting,tile_lef)

# Arguments: DEF, report, segment listing.
define channel_tracks_run
$(OWN_PYTHON) -B checks/channel_tracks.py --def $(1) --tech-lef $(call channel_setting,tech_lef) \
    $(foreach lef,$(CHANNEL_LEFS),--lef $(lef)) --layers '$(CHANNEL_LAYERS)' --bin $(CHANNEL_BIN) \
    --top-signal-layer $(call channel_setting,top_signal_layer) --report $(2) --segments $(3)
endef

.PHONY: channel-tracks test-channel-tracks-fails
channel-tracks:
	@$(call channel_tracks_run,$(CHANNEL_DEF),$(CHANNEL_REPORT),$(CHANNEL_SEGMENTS))

# Each case must make the count fail, and fail on what it breaks: a DEF that
# is missing, one cut off inside its NETS section, and one with a net field
# that the count does not know.
channel_case = $(CHANNEL_CASES)/$(1)
define channel_case_run
@if $(call channel_tracks_run,$(2),$(call channel_case,$(1)).rpt,$(call channel_case,$(1)).tsv) \
    > $(call channel_case,$(1)).log 2>&1; then \
    echo "$(1): the track count passed $(3)"; exit 1; fi
@grep -q '^FAIL channel tracks: .*$(4)' $(call channel_case,$(1)).log \
    || { echo "$(1): the track count failed for another reason"; cat $(call channel_case,$(1)).log; exit 1; }
@echo "$(1): the track count fails as it must"
@sed 's/^/    /' $(call channel_case,$(1)).log
endef

test-channel-tracks-fails:
	@test -f $(CHANNEL_DEF) || { echo "$(CHANNEL_DEF) is missing, so no case can be cut from it"; exit 1; }
	@rm -rf $(CHANNEL_CASES)
	@mkdir -p $(CHANNEL_CASES)
	$(call channel_case_run,missing_def,$(CHANNEL_CASES)/none.def,a DEF that does not exist,No such file)
	@nets=$$(grep -n -m1 '^NETS ' $(CHANNEL_DEF) | cut -d: -f1); \
	    test -n "$$nets" || { echo "$(CHANNEL_DEF) has no NETS section"; exit 1; }; \
	    head -n $$((nets + 20000)) $(CHANNEL_DEF) > $(CHANNEL_CASES)/truncated_nets.def
	$(call channel_case_run,truncated_nets,$(CHANNEL_CASES)/truncated_nets.def,a DEF cut off in its NETS section,ends inside its NETS section)
	@rm -f $(CHANNEL_CASES)/truncated_nets.def
	@line=$$(awk '/^NETS / { nets = 1 } nets && / \+ USE SIGNAL/ { print NR; exit }' $(CHANNEL_DEF)); \
	    test -n "$$line" || { echo "$(CHANNEL_DEF) has no signal net to edit"; exit 1; }; \
	    sed "$${line}s/ + USE SIGNAL/ + USAGE SIGNAL/" $(CHANNEL_DEF) > $(CHANNEL_CASES)/unknown_field.def
	$(call channel_case_run,unknown_field,$(CHANNEL_CASES)/unknown_field.def,a net with an unknown field,unread net field .USAGE.)
	@rm -f $(CHANNEL_CASES)/unknown_field.def
