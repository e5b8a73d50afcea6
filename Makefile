# PLATFORM
# The kit's flow scripts and platform files, where the machine's environment
# doesn't name them.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
-include tb/bench.mk model/model.mk checks/checks.mk checks/power.mk

BUILD := build
.DEFAULT_GOAL := ci

.PHONY: FORCE
FORCE:

# CONTENT STAMPS
# A stamp holds the hashes of a step's inputs and the version of its tool, and
# is rewritten only when these change. build/ outlives the checkout, whose
# files all look new, so steps depend on stamps and not on source dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

settings = flow/asap7.cfg.tcl flow/$(1).cfg.tcl
sources = $(shell tclsh flow/settings.tcl $(1) rtl_files)
constraints = $(wildcard constraints/$(1).*.sdc)
flow_env = DESIGN=$(1) SETTINGS=flow/$(1).cfg.tcl BUILD_DIR=$(BUILD)/$(1)

# SYNTHESIS
$(BUILD)/%/1_synth.inputs: FORCE
	$(call stamp,tools/synth.tcl $(call settings,$*) $(call constraints,$*) $(call sources,$*),$(SYNTH_VERSION))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.inputs
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	@echo "$*: synthesis"
	@rm -f $@
	@$(SYNTH_RUN) flow/$*.cfg.tcl $@ $(BUILD)/$*/reports $(THREADS) > $(BUILD)/$*/logs/1_synth.log 2>&1 \
	    || { tail -n 30 $(BUILD)/$*/logs/1_synth.log; exit 1; }

# LAYOUT STAGES
# One stage: its checkpoint, its script, and the checkpoint that it starts from.
define layout_stage
$(BUILD)/%/$(1).inputs: FORCE
	$$(call stamp,flow/$(2).tcl flow/common.tcl $(LAYOUT_HOOKS) $$(call settings,$$*) $$(call constraints,$$*),$$(PNR_VERSION))

$(BUILD)/%/$(1).odb: $(BUILD)/%/$(1).inputs $(BUILD)/%/$(3)
	@mkdir -p $(BUILD)/$$*/logs
	@echo "$$*: $(2)"
	@rm -f $$@
	@$$(call flow_env,$$*) $$(PNR_RUN) flow/$(2).tcl > $(BUILD)/$$*/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(BUILD)/$$*/logs/$(1).log; exit 1; }
	@test -f $$@ || { echo "$$@ was not written"; exit 1; }
endef

$(eval $(call layout_stage,2_1_floorplan,floorplan,1_synth.v))
$(eval $(call layout_stage,2_2_scan_swap,scan_swap,2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_power_grid,power_grid,2_2_scan_swap.odb))
$(eval $(call layout_stage,3_1_global_place,global_place,2_3_power_grid.odb))
$(eval $(call layout_stage,3_2_scan_stitch,scan_stitch,3_1_global_place.odb))
$(eval $(call layout_stage,3_3_detail_place,detail_place,3_2_scan_stitch.odb))
$(eval $(call layout_stage,4_1_clock_tree,clock_tree,3_3_detail_place.odb))
$(eval $(call layout_stage,4_2_repair_timing,repair_timing,4_1_clock_tree.odb))
$(eval $(call layout_stage,5_1_global_route,global_route,4_2_repair_timing.odb))
$(eval $(call layout_stage,5_2_detail_route,detail_route,5_1_global_route.odb))
$(eval $(call layout_stage,5_3_route_repair,route_repair,5_2_detail_route.odb))
$(eval $(call layout_stage,6_1_finish,finish,5_3_route_repair.odb))

# Stamps and checkpoints are kept between runs.
.NOTINTERMEDIATE:

# CI GATE
# The checkpoint after the scan stitch holds the constraints to every endpoint,
# in each mode, and its macros and supplies to the layout rules.
$(BUILD)/%/integrity.inputs: FORCE
	$(call stamp,flow/integrity.tcl flow/common.tcl $(call settings,$*) $(call constraints,$*),$(PNR_VERSION))

$(BUILD)/%/reports/integrity.func.rpt $(BUILD)/%/reports/integrity.shift.rpt &: $(BUILD)/%/integrity.inputs $(BUILD)/%/3_2_scan_stitch.odb
	@echo "$*: integrity"
	@rm -f $(BUILD)/$*/reports/integrity.*.rpt
	@for mode in func shift; do \
	    $(call flow_env,$*) STAGE=3_2_scan_stitch MODE=$$mode $(PNR_RUN) flow/integrity.tcl \
	        > $(BUILD)/$*/logs/integrity.$$mode.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$*/logs/integrity.$$mode.log; exit 1; }; \
	done

# EQUIVALENCE
# The netlist after the scan stitch against the RTL, scan_en held at 0.
$(BUILD)/%/equiv.inputs: FORCE
	$(call stamp,tools/equiv.tcl $(call settings,$*) $(call sources,$*),$(SYNTH_VERSION) $(EQUIV_VERSION) $(EQUIV_BUDGET))

$(BUILD)/%/equiv.proved: $(BUILD)/%/equiv.inputs $(BUILD)/%/3_2_scan_stitch.odb
	@echo "$*: equivalence"
	@rm -f $@
	@$(EQUIV_RUN) flow/$*.cfg.tcl $(BUILD)/$*/3_2_scan_stitch.v $(BUILD)/$*/equiv $(THREADS) $(EQUIV_BUDGET) \
	    > $(BUILD)/$*/logs/equiv.log 2>&1 || { tail -n 20 $(BUILD)/$*/logs/equiv.log; exit 1; }
	@tail -n 1 $(BUILD)/$*/logs/equiv.log > $@

# LAYOUT TARGETS
$(BUILD)/%/layout_targets.inputs: FORCE
	$(call stamp,checks/layout_targets.tcl signoff/pending $(call settings,$*),$(VIEWER_VERSION))

$(BUILD)/%/reports/layout_targets.rpt: $(BUILD)/%/layout_targets.inputs $(BUILD)/%/3_3_detail_place.odb
	@echo "$*: layout targets"
	@DESIGN=$* SETTINGS=flow/$*.cfg.tcl PLACED_DEF=$(BUILD)/$*/3_3_detail_place.def SWAP_DEF=$(BUILD)/$*/2_2_scan_swap.def \
	    REPORT=$@.new $(ODB_RUN) checks/layout_targets.tcl > $(BUILD)/$*/logs/layout_targets.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|MISS) ' $(BUILD)/$*/logs/layout_targets.log; \
	    if [ $$status -ne 0 ]; then tail -n 3 $(BUILD)/$*/logs/layout_targets.log; exit 1; fi
	@mv $@.new $@

# PICTURE
$(BUILD)/%/placed.inputs: FORCE
	$(call stamp,flow/picture.tcl $(call settings,$*),$(VIEWER_VERSION))

$(BUILD)/%/placed.png: $(BUILD)/%/placed.inputs $(BUILD)/%/3_3_detail_place.odb
	@echo "$*: picture"
	@SETTINGS=flow/$*.cfg.tcl DEF=$(BUILD)/$*/3_3_detail_place.def IMAGE=$@ $(VIEWER_RUN) flow/picture.tcl \
	    > $(BUILD)/$*/logs/picture.log 2>&1 || { tail -n 20 $(BUILD)/$*/logs/picture.log; exit 1; }
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# HAND-OFF
# The layout with the kit's cells, the abstract, a timing model and SPEF for
# each corner, the netlist, the DEF and the constraints, all under out/.
KLAYOUT ?= klayout
cfg = $(shell tclsh flow/settings.tcl $(1) $(2))

$(BUILD)/%/gds.inputs: FORCE
	$(call stamp,flow/gds.py $(call settings,$*),$(shell $(KLAYOUT) -v 2>&1))

$(BUILD)/%/6_1_finish.gds: $(BUILD)/%/gds.inputs $(BUILD)/%/6_1_finish.odb
	@echo "$*: layout stream"
	@rm -f $@
	@DESIGN=$* DEF=$(BUILD)/$*/6_1_finish.def GDS=$@ LAYER_TECH=$(call cfg,$*,layer_tech) \
	    LEFS="$(call cfg,$*,tech_lef) $(call cfg,$*,cell_lefs)" CELL_GDS="$(call cfg,$*,cell_gds)" \
	    PIN_DATATYPE=$(call cfg,$*,pin_datatype) DRAWN_DATATYPE=$(call cfg,$*,drawn_datatype) \
	    $(KLAYOUT) -zz -r flow/gds.py > $(BUILD)/$*/logs/gds.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$*/logs/gds.log; exit 1; }
	@test -f $@ || { echo "$@ was not written"; exit 1; }

$(BUILD)/%/views.inputs: FORCE
	$(call stamp,flow/views.tcl flow/common.tcl $(LAYOUT_HOOKS) $(call settings,$*) $(call constraints,$*),$(PNR_VERSION))

$(BUILD)/%/out/views.done: $(BUILD)/%/views.inputs $(BUILD)/%/6_1_finish.odb
	@mkdir -p $(@D)
	@rm -f $@
	@for corner in $(call cfg,$*,view_corners); do \
	    echo "$*: views at the $$corner corner"; \
	    $(call flow_env,$*) CORNER=$$corner OUT_DIR=$(@D) $(PNR_RUN) flow/views.tcl \
	        > $(BUILD)/$*/logs/views.$$corner.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$*/logs/views.$$corner.log; exit 1; }; \
	done
	@touch $@

$(BUILD)/%/out/handoff.done: $(BUILD)/%/6_1_finish.gds $(BUILD)/%/out/views.done
	@cp $(BUILD)/$*/6_1_finish.gds $(BUILD)/$*/out/$*.gds
	@cp $(BUILD)/$*/6_1_finish.def $(BUILD)/$*/out/$*.def
	@cp $(BUILD)/$*/6_1_finish.v $(BUILD)/$*/out/$*.v
	@for sdc in $(call constraints,$*); do cp $$sdc $(BUILD)/$*/out/; done
	@touch $@
	@ls $(BUILD)/$*/out

# MEASUREMENTS OF THE ROUTED LAYOUT
# Clock insertion and skew at each repair corner on the extracted wires, and
# the share of SLVT cells.
$(BUILD)/%/measure.inputs: FORCE
	$(call stamp,checks/clock_tree_budget.tcl checks/vt_mix.tcl $(call settings,$*) $(call constraints,$*),$(VIEWER_VERSION))

$(BUILD)/%/reports/measure.rpt: $(BUILD)/%/measure.inputs $(BUILD)/%/out/views.done
	@echo "$*: clock budget and Vt mix"
	@rm -f $@ $@.*
	@status=0; \
	for corner in $(call cfg,$*,repair_corners); do \
	    SETTINGS=flow/$*.cfg.tcl CORNER=$$corner DEF=$(BUILD)/$*/6_1_finish.def SPEF=$(BUILD)/$*/out/$*.$$corner.spef \
	        REPORT=$@.$$corner $(ODB_RUN) checks/clock_tree_budget.tcl > $(BUILD)/$*/logs/clock_budget.$$corner.log 2>&1 \
	        || status=1; \
	done; \
	SETTINGS=flow/$*.cfg.tcl DEF=$(BUILD)/$*/6_1_finish.def REPORT=$@.vt_mix $(ODB_RUN) checks/vt_mix.tcl \
	    > $(BUILD)/$*/logs/vt_mix.log 2>&1 || status=1; \
	cat $@.* > $@.new 2>/dev/null; cat $@.new; \
	if [ $$status -ne 0 ]; then tail -n 3 $(BUILD)/$*/logs/clock_budget.*.log $(BUILD)/$*/logs/vt_mix.log; exit 1; fi
	@mv $@.new $@

# CHECKS ON BAD INPUTS
# Each case must make its check fail, and fail on the item that it breaks.
.PHONY: test-checks
test-checks: $(BUILD)/xbar_tile/3_3_detail_place.odb $(BUILD)/xbar_tile/3_2_scan_stitch.odb
	@mkdir -p $(BUILD)/xbar_tile/tests
	@SETTINGS=flow/xbar_tile.cfg.tcl PLACED_DEF=$(BUILD)/xbar_tile/3_3_detail_place.def \
	    BAD_DEF=$(BUILD)/xbar_tile/tests/pin_on_east_edge.def $(ODB_RUN) tests/cases/pin_on_east_edge.tcl \
	    > $(BUILD)/xbar_tile/tests/pin_on_east_edge.log 2>&1
	@if DESIGN=xbar_tile SETTINGS=flow/xbar_tile.cfg.tcl PLACED_DEF=$(BUILD)/xbar_tile/tests/pin_on_east_edge.def \
	    SWAP_DEF=$(BUILD)/xbar_tile/2_2_scan_swap.def REPORT=$(BUILD)/xbar_tile/tests/pin_on_east_edge.rpt \
	    $(ODB_RUN) checks/layout_targets.tcl >> $(BUILD)/xbar_tile/tests/pin_on_east_edge.log 2>&1; then \
	    echo "pin_on_east_edge: the layout check passed a pin on the wrong edge"; exit 1; fi
	@grep -q '^FAIL pin_sides .*sp_data\[0\]' $(BUILD)/xbar_tile/tests/pin_on_east_edge.rpt \
	    || { echo "pin_on_east_edge: the layout check failed for another reason"; exit 1; }
	@echo "pin_on_east_edge: layout check fails as it must"
	@if DESIGN=xbar_tile PENDING=/dev/null SETTINGS=flow/xbar_tile.cfg.tcl PLACED_DEF=$(BUILD)/xbar_tile/3_3_detail_place.def \
	    SWAP_DEF=$(BUILD)/xbar_tile/2_2_scan_swap.def REPORT=$(BUILD)/xbar_tile/tests/outline_unlisted.rpt \
	    $(ODB_RUN) checks/layout_targets.tcl > $(BUILD)/xbar_tile/tests/outline_unlisted.log 2>&1; then \
	    echo "outline_unlisted: the layout check passed the outline with no pending row"; exit 1; fi
	@grep -q '^FAIL aspect ' $(BUILD)/xbar_tile/tests/outline_unlisted.rpt \
	    || { echo "outline_unlisted: the layout check failed for another reason"; exit 1; }
	@echo "outline_unlisted: layout check fails as it must on an unlisted outline miss"
	@if $(call flow_env,xbar_tile) STAGE=3_2_scan_stitch MODE=func SDC=tests/cases/unmatched_constraint.sdc \
	    REPORT=$(BUILD)/xbar_tile/tests/unmatched_constraint.rpt $(PNR_RUN) flow/integrity.tcl \
	    > $(BUILD)/xbar_tile/tests/unmatched_constraint.log 2>&1; then \
	    echo "unmatched_constraint: the integrity check passed a constraint that matches nothing"; exit 1; fi
	@grep -q 'matches nothing: get_ports spine_valid' $(BUILD)/xbar_tile/tests/unmatched_constraint.rpt \
	    || { echo "unmatched_constraint: the integrity check failed for another reason"; exit 1; }
	@echo "unmatched_constraint: integrity check fails as it must"
	@rm -rf $(BUILD)/xbar_tile/tests/swapped_egress_bits
	@mkdir -p $(BUILD)/xbar_tile/tests/swapped_egress_bits/reports
	@cp -r $(BUILD)/xbar_tile/reports/synth_stages $(BUILD)/xbar_tile/tests/swapped_egress_bits/reports/
	@tclsh tests/cases/swapped_egress_bits.tcl $(BUILD)/xbar_tile/3_2_scan_stitch.v \
	    $(BUILD)/xbar_tile/tests/swapped_egress_bits/3_2_scan_stitch.v
	@if $(EQUIV_RUN) flow/xbar_tile.cfg.tcl $(BUILD)/xbar_tile/tests/swapped_egress_bits/3_2_scan_stitch.v \
	    $(BUILD)/xbar_tile/tests/swapped_egress_bits/equiv $(THREADS) $(EQUIV_BUDGET) \
	    > $(BUILD)/xbar_tile/tests/swapped_egress_bits.log 2>&1; then \
	    echo "swapped_egress_bits: the equivalence proof passed a netlist with two bits swapped"; exit 1; fi
	@grep -q '^equivalence disproved' $(BUILD)/xbar_tile/tests/swapped_egress_bits.log \
	    || { echo "swapped_egress_bits: the equivalence proof failed for another reason"; exit 1; }
	@echo "swapped_egress_bits: equivalence proof fails as it must"

# The measurements of the routed tile, each on a copy of its DEF that breaks it.
.PHONY: test-route-checks
test-route-checks: $(BUILD)/xbar_tile/out/views.done
	@mkdir -p $(BUILD)/xbar_tile/tests
	@SETTINGS=flow/xbar_tile.cfg.tcl ROUTED_DEF=$(BUILD)/xbar_tile/6_1_finish.def \
	    BAD_DEF=$(BUILD)/xbar_tile/tests/weak_clock_leaf.def $(ODB_RUN) tests/cases/weak_clock_leaf.tcl \
	    > $(BUILD)/xbar_tile/tests/weak_clock_leaf.log 2>&1
	@if SETTINGS=flow/xbar_tile.cfg.tcl CORNER=slow DEF=$(BUILD)/xbar_tile/tests/weak_clock_leaf.def \
	    SPEF=$(BUILD)/xbar_tile/out/xbar_tile.slow.spef REPORT=$(BUILD)/xbar_tile/tests/weak_clock_leaf.rpt \
	    $(ODB_RUN) checks/clock_tree_budget.tcl >> $(BUILD)/xbar_tile/tests/weak_clock_leaf.log 2>&1; then \
	    echo "weak_clock_leaf: the clock budget check passed a tree with weak leaves"; exit 1; fi
	@grep -q '^FAIL skew ' $(BUILD)/xbar_tile/tests/weak_clock_leaf.rpt \
	    || { echo "weak_clock_leaf: the clock budget check failed for another reason"; exit 1; }
	@echo "weak_clock_leaf: clock budget check fails as it must"
	@SETTINGS=flow/xbar_tile.cfg.tcl ROUTED_DEF=$(BUILD)/xbar_tile/6_1_finish.def \
	    BAD_DEF=$(BUILD)/xbar_tile/tests/slvt_logic.def $(ODB_RUN) tests/cases/slvt_logic.tcl \
	    > $(BUILD)/xbar_tile/tests/slvt_logic.log 2>&1
	@if SETTINGS=flow/xbar_tile.cfg.tcl DEF=$(BUILD)/xbar_tile/tests/slvt_logic.def \
	    REPORT=$(BUILD)/xbar_tile/tests/slvt_logic.rpt $(ODB_RUN) checks/vt_mix.tcl \
	    >> $(BUILD)/xbar_tile/tests/slvt_logic.log 2>&1; then \
	    echo "slvt_logic: the Vt mix check passed a layout of SLVT cells"; exit 1; fi
	@grep -q '^FAIL vt_mix ' $(BUILD)/xbar_tile/tests/slvt_logic.rpt \
	    || { echo "slvt_logic: the Vt mix check failed for another reason"; exit 1; }
	@echo "slvt_logic: Vt mix check fails as it must"

# TARGETS BY LEVEL AND STAGE
short_tile = xbar_tile
short_plane = xbar_plane
level = $(BUILD)/$(short_$*)
synth-%: ; @$(MAKE) --no-print-directory $(level)/1_synth.v
floorplan-%: ; @$(MAKE) --no-print-directory $(level)/2_1_floorplan.odb
swap-%: ; @$(MAKE) --no-print-directory $(level)/2_2_scan_swap.odb
grid-%: ; @$(MAKE) --no-print-directory $(level)/2_3_power_grid.odb
gplace-%: ; @$(MAKE) --no-print-directory $(level)/3_1_global_place.odb
stitch-%: ; @$(MAKE) --no-print-directory $(level)/3_2_scan_stitch.odb
place-%: ; @$(MAKE) --no-print-directory $(level)/3_3_detail_place.odb
integrity-%: ; @$(MAKE) --no-print-directory $(level)/reports/integrity.func.rpt
equiv-%: ; @$(MAKE) --no-print-directory $(level)/equiv.proved
check-%: ; @$(MAKE) --no-print-directory $(level)/reports/layout_targets.rpt
picture-%: ; @$(MAKE) --no-print-directory $(level)/placed.png
cts-%: ; @$(MAKE) --no-print-directory $(level)/4_1_clock_tree.odb
repair-%: ; @$(MAKE) --no-print-directory $(level)/4_2_repair_timing.odb
groute-%: ; @$(MAKE) --no-print-directory $(level)/5_1_global_route.odb
route-%: ; @$(MAKE) --no-print-directory $(level)/5_2_detail_route.odb
reroute-%: ; @$(MAKE) --no-print-directory $(level)/5_3_route_repair.odb
finish-%: ; @$(MAKE) --no-print-directory $(level)/6_1_finish.odb
gds-%: ; @$(MAKE) --no-print-directory $(level)/6_1_finish.gds
views-%: ; @$(MAKE) --no-print-directory $(level)/out/handoff.done
measure-%: ; @$(MAKE) --no-print-directory $(level)/reports/measure.rpt
clean-%: ; rm -rf $(level)

# CI
# The tile's flow through global placement and the scan stitch, held to its
# constraints, then proved against the RTL.
.PHONY: ci-flow ci-tile
ci-flow: integrity-tile
ci-tile: ci-flow equiv-tile check-tile test-checks
include flow/plane.mk

# CONTINUOUS INTEGRATION
# The function checks of both levels run side by side, each with the mutants
# and coverage of its own RTL. The tile's flow runs through placement with
# its gate, equivalence and layout check, and each level's constraints are
# held to its limits before routing: the tile on its placed DEF, the plane
# on its synthesized netlist.
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
CI_CHECKS_xbar_tile ?= lock,design,bench,mutants,coverage
CI_CHECKS_xbar_plane ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-early ci-own-checks
ci: ci-function ci-tile ci-early ci-own-checks

ci-function:
	@mkdir -p $(CI_OUT)
	@status=0; pids=; \
	for level in xbar_tile xbar_plane; do \
	    case $$level in xbar_tile) checks=$(CI_CHECKS_xbar_tile);; *) checks=$(CI_CHECKS_xbar_plane);; esac; \
	    $(SIGNOFF) run signoff/$$level.toml --only $$checks --out $(CI_OUT)/$$level.function \
	        > $(CI_OUT)/$$level.function.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in xbar_tile xbar_plane; do tail -n 12 $(CI_OUT)/$$level.function.log; done; \
	for level in xbar_tile xbar_plane; do \
	    tail -n 1 $(CI_OUT)/$$level.function.log | grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' || status=1; \
	done; \
	exit $$status

ci-early: $(BUILD)/xbar_tile/3_3_detail_place.odb $(BUILD)/xbar_plane/1_synth.v
	@mkdir -p $(CI_OUT)
	$(SIGNOFF) run signoff/xbar_tile.toml --early $(BUILD)/xbar_tile/3_3_detail_place.def --out $(CI_OUT)/xbar_tile.early
	$(SIGNOFF) run signoff/xbar_plane.toml --early $(BUILD)/xbar_plane/1_synth.v --out $(CI_OUT)/xbar_plane.early

ci-own-checks: $(BUILD)/xbar_tile/3_3_detail_place.odb
	@$(MAKE) --no-print-directory check-reset-x LEVEL=tile RESET_X_STAGES="rtl 1_synth 3_3_detail_place"
	@$(MAKE) --no-print-directory check-reset-x LEVEL=plane RESET_X_STAGES="rtl"
	@$(MAKE) --no-print-directory check-scan-shift LEVEL=tile SCAN_SHIFT_STAGES="3_3_detail_place"
	@$(MAKE) --no-print-directory test-own-checks

# SIGN-OFF
# Both levels to their hand-off views, the sign-off command on each, then the
# project's own checks. Every step runs, and the target fails if any failed.
FINAL_STAGE ?= 6_1_finish

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory views-tile measure-tile handoff-plane || exit 1; \
	for level in xbar_tile xbar_plane; do \
	    $(SIGNOFF) run signoff/$$level.toml || status=1; \
	done; \
	for target in "check-reset-x LEVEL=tile RESET_X_STAGES=$(FINAL_STAGE)" \
	              "check-reset-x LEVEL=plane RESET_X_STAGES=$(FINAL_STAGE)" \
	              "check-scan-shift LEVEL=tile SCAN_SHIFT_STAGES=$(FINAL_STAGE)" \
	              "check-scan-shift LEVEL=plane SCAN_SHIFT_STAGES=$(FINAL_STAGE)" \
	              hierarchy-plane vt-mix-plane power-ratio ir-maps ir-hotspots bench-ipb4 instance-counts; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# HAND-OFF
# Each level's views gathered in one folder: layout, abstract, Liberty and
# SPEF at the slow (SS), typical (TT) and fast (FF) corners, the netlist with
# its scan chains, and the constraints of both modes, with their checksums.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS = $(1).gds $(1).lef $(1).v $(1).func.sdc $(1).shift.sdc \
    $(foreach corner,slow typical fast,$(1).$(corner).lib $(1).$(corner).spef)

.PHONY: handoff
handoff:
	@$(MAKE) --no-print-directory views-tile handoff-plane
	@rm -rf $(HANDOFF_DIR)
	@for level in xbar_tile xbar_plane; do \
	    mkdir -p $(HANDOFF_DIR)/$$level; \
	    for view in $(call HANDOFF_VIEWS,$$level); do \
	        test -s $(BUILD)/$$level/out/$$view || { echo "handoff: $$level/out/$$view is missing"; exit 1; }; \
	        cp $(BUILD)/$$level/out/$$view $(HANDOFF_DIR)/$$level/; \
	    done; \
	    ( cd $(HANDOFF_DIR)/$$level && sha256sum * > SHA256SUMS ); \
	done
	@echo "# Written by make handoff from commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null || echo ', with local changes')" \
	    > $(HANDOFF_DIR)/COMMIT
	@ls -l $(HANDOFF_DIR)/*
