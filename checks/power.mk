# POWER AND IR
# Both checks read copies of the routed netlists, parasitics and layouts
# and never build them, so a missing one fails its run.
POWER_DIR ?= $(or $(BUILD),build)/power
POWER_PYTHON ?= python3 -B
POWER_CPUS ?= 0-7
POWER_RUN = taskset -c $(POWER_CPUS)
POWER_PLANE := $(or $(BUILD),build)/xbar_plane
POWER_TILE_OUT ?= $(or $(BUILD),build)/xbar_tile/out
POWER_SETTINGS ?= flow/xbar_plane.cfg.tcl
POWER_LIMITS ?= signoff/xbar_plane.limits.toml
POWER_PACKAGE ?= $(PACKAGE)
POWER_BENCH ?= $(BENCH_TB)

POWER_SNAPSHOT_FILES ?= $(POWER_PLANE)/6_1_finish.v $(POWER_PLANE)/6_1_finish.spef $(POWER_PLANE)/6_1_finish.def \
    $(POWER_PLANE)/power_sources.toml $(POWER_TILE_OUT)/xbar_tile.v $(POWER_TILE_OUT)/xbar_tile.typical.spef \
    $(POWER_TILE_OUT)/xbar_tile.def $(POWER_TILE_OUT)/xbar_tile.lef $(POWER_TILE_OUT)/xbar_tile.typical.lib

# INPUTS
# The layouts are copied once a power-ratio run, and both checks read the
# copies, so that a layout run beside them can't change the netlist between
# the simulation, the power and the IR sessions.
POWER_INPUTS := $(POWER_DIR)/inputs
POWER_PLANE_NETLIST := $(POWER_INPUTS)/6_1_finish.v
POWER_PLANE_SPEF := $(POWER_INPUTS)/6_1_finish.spef
POWER_PLANE_DEF := $(POWER_INPUTS)/6_1_finish.def
POWER_SOURCES := $(POWER_INPUTS)/power_sources.toml
POWER_TILE_NETLIST := $(POWER_INPUTS)/xbar_tile.v
POWER_TILE_SPEF := $(POWER_INPUTS)/xbar_tile.typical.spef
POWER_TILE_DEF := $(POWER_INPUTS)/xbar_tile.def
POWER_TILE_LEF := $(POWER_INPUTS)/xbar_tile.lef
POWER_TILE_LIB := $(POWER_INPUTS)/xbar_tile.typical.lib

# The netlist runs take 8 threads and the power sessions of the two
# workloads run side by side on 4 each, all pinned to POWER_CPUS.
POWER_SIM_OPTIONS = $(SIM_NETLIST) --threads 8 --build-threads 8
POWER_SESSION = $(VIEWER) -exit -no_init -no_splash -threads 4

power_ratio_args = --plane-netlist $(POWER_PLANE_NETLIST) --tile-netlist $(POWER_TILE_NETLIST) \
    --plane-spef $(POWER_PLANE_SPEF) --tile-spef $(POWER_TILE_SPEF) \
    --package $(POWER_PACKAGE) --sram-model models/fakeregfile_64x64.sv --bench $(POWER_BENCH) \
    --settings $(POWER_SETTINGS) --period-ns $(BENCH_PERIOD_NS) \
    --simulator '$(SIM_RUN)' --file-list-option='$(SIM_FILE_LIST)' --top-option='$(SIM_TOP)' \
    --simulator-options='$(POWER_SIM_OPTIONS)' --activity-option='$(SIM_ACTIVITY)' \
    --activity-from-option='$(SIM_ACTIVITY_FROM)' --stop-option='$(SIM_STOP_AT)' \
    --sta '$(POWER_SESSION)' --sta-script checks/power_ratio.tcl

ir_maps_args = --plane-settings $(POWER_SETTINGS) --tile-settings flow/xbar_tile.cfg.tcl \
    --plane-def $(POWER_PLANE_DEF) --plane-spef $(POWER_PLANE_SPEF) \
    --tile-def $(POWER_TILE_DEF) --tile-spef $(POWER_TILE_SPEF) --tile-lef $(POWER_TILE_LEF) --tile-lib $(POWER_TILE_LIB) \
    --sram-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib --limits $(POWER_LIMITS) \
    --activity $(POWER_DIR)/ratio/virus/pins.saif --figures $(POWER_DIR)/ratio/virus/figures.txt \
    --openroad '$(VIEWER) -exit -no_init -no_splash -threads 8' --script checks/ir_maps.tcl

.PHONY: power-ratio ir-maps ir-hotspots test-power-checks

# VIRUS AGAINST SUSTAINED
power-ratio:
	@rm -rf $(POWER_INPUTS) && mkdir -p $(POWER_INPUTS)
	@cp -p $(POWER_SNAPSHOT_FILES) $(POWER_INPUTS)/
	@cd $(POWER_INPUTS) && ls -l --time-style=+%FT%T $(notdir $(POWER_SNAPSHOT_FILES)) > inputs.txt
	@$(POWER_RUN) $(POWER_PYTHON) checks/power_ratio.py $(power_ratio_args) \
	    --work $(POWER_DIR)/ratio --report $(POWER_DIR)/power_ratio.rpt

# IR PER LEVEL AND RAIL
# At the virus load of the last power-ratio run, which must have passed.
ir-maps:
	@grep -q '^PASS power ratio' $(POWER_DIR)/power_ratio.rpt 2>/dev/null \
	    || { echo "ir-maps: no passing power-ratio run in $(POWER_DIR)"; exit 1; }
	@$(POWER_RUN) $(POWER_PYTHON) checks/ir_maps.py $(ir_maps_args) --sources $(POWER_SOURCES) \
	    --work $(POWER_DIR)/ir --report $(POWER_DIR)/ir_maps.rpt

# HOT SPOTS
# The worst regions of the last IR maps, with the cells that draw there.
ir-hotspots:
	@$(POWER_PYTHON) checks/ir_hotspots.py --work $(POWER_DIR)/ir --report $(POWER_DIR)/ir_hotspots.rpt

# RELEASE 2.2 ECO
# The same three checks on the ECO'd plane, with its patched bench and its
# own limits file, in a power folder of its own.
ECO_POWER_DIR ?= $(ECO_DIR)/power
ECO_POWER_LIMITS ?= signoff/xbar_plane_eco.limits.toml
eco_power_vars = POWER_DIR=$(ECO_POWER_DIR) POWER_PLANE=$(ECO_DIR) POWER_SETTINGS=$(ECO_CHECK_SETTINGS) \
    POWER_LIMITS=$(ECO_POWER_LIMITS) POWER_PACKAGE=$(ECO_CHECK_PACKAGE) POWER_BENCH="$(ECO_CHECK_BENCH)"

.PHONY: power-ratio-eco ir-maps-eco ir-hotspots-eco
power-ratio-eco: $(ECO_SOURCES_DIR)/sources.done
	@$(MAKE) --no-print-directory power-ratio $(eco_power_vars)

ir-maps-eco:
	@$(MAKE) --no-print-directory ir-maps $(eco_power_vars)

ir-hotspots-eco:
	@$(MAKE) --no-print-directory ir-hotspots $(eco_power_vars)

# CHECKS ON BAD INPUTS
# The virus activity taken from a window in which the plane idles must fail
# the ratio, and a feed of one bump a rail must fail the top's drop.
test-power-checks:
	@grep -q '^PASS power ratio' $(POWER_DIR)/power_ratio.rpt 2>/dev/null \
	    || { echo "test-power-checks: run power-ratio first"; exit 1; }
	@mkdir -p $(POWER_DIR)/cases
	@if $(POWER_RUN) $(POWER_PYTHON) checks/power_ratio.py $(power_ratio_args) \
	        $$(cat tests/cases/power_idle_virus.args) --measured sustained=$(POWER_DIR)/ratio/sustained \
	        --work $(POWER_DIR)/cases/idle --report $(POWER_DIR)/cases/idle_virus.rpt \
	        > $(POWER_DIR)/cases/idle_virus.log 2>&1; then \
	    echo "power_idle_virus: the power check passed an idle run as the virus"; exit 1; fi
	@grep -q '^FAIL standard-cell power, virus' $(POWER_DIR)/cases/idle_virus.rpt \
	    || { echo "power_idle_virus: the power check failed for another reason"; tail -n 5 $(POWER_DIR)/cases/idle_virus.log; exit 1; }
	@echo "power_idle_virus: power ratio check fails as it must"
	@grep '^FAIL' $(POWER_DIR)/cases/idle_virus.rpt | sed 's/^/    /'
	@if $(POWER_RUN) $(POWER_PYTHON) checks/ir_maps.py $(ir_maps_args) --levels plane \
	        --sources tests/cases/ir_single_bump.toml \
	        --work $(POWER_DIR)/cases/single_bump --report $(POWER_DIR)/cases/single_bump.rpt \
	        > $(POWER_DIR)/cases/single_bump.log 2>&1; then \
	    echo "ir_single_bump: the IR check passed a plane fed at one bump a rail"; exit 1; fi
	@grep -q '^FAIL plane VDD: worst drop' $(POWER_DIR)/cases/single_bump.rpt \
	    || { echo "ir_single_bump: the IR check failed for another reason"; tail -n 5 $(POWER_DIR)/cases/single_bump.log; exit 1; }
	@echo "ir_single_bump: IR check fails as it must"
	@grep '^FAIL' $(POWER_DIR)/cases/single_bump.rpt | sed 's/^/    /'
