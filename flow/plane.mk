# PLANE
# The plane runs its own layout scripts, which read the SRAM and the tile as
# macros. Its rules name their files in full, so they win over the pattern
# rules of the tile flow. Synthesis is the shared rule.
PLANE := $(BUILD)/xbar_plane
PLANE_ENV = $(call flow_env,xbar_plane)

# TILE VIEWS
# The plane reads the tile's abstract, GDS and timing models from the routed
# tile's hand-off folder. Until that exists, the abstract and the models come
# from the tile's latest placed stage, one corner a session, and the plane
# can be placed but not streamed.
TILE_OUT := $(BUILD)/xbar_tile/out
TILE_VIEW_STAGE ?= 3_3_detail_place
TILE_VIEWS_DIR := $(PLANE)/tile_views
TILE_CORNERS := slow typical fast
TILE_VIEWS := $(TILE_VIEWS_DIR)/xbar_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS_DIR)/xbar_tile.$(corner).lib)

ifneq ($(wildcard $(TILE_OUT)/handoff.done),)
TILE_VIEW_SOURCES := $(TILE_OUT)/xbar_tile.lef $(TILE_OUT)/xbar_tile.gds $(foreach corner,$(TILE_CORNERS),$(TILE_OUT)/xbar_tile.$(corner).lib)

$(TILE_VIEWS_DIR)/views.inputs: FORCE
	$(call stamp,$(TILE_VIEW_SOURCES),routed tile)

$(TILE_VIEWS) &: $(TILE_VIEWS_DIR)/views.inputs
	@mkdir -p $(TILE_VIEWS_DIR)
	@echo "xbar_tile: views of the routed tile for the plane"
	@cp $(TILE_VIEW_SOURCES) $(TILE_VIEWS_DIR)/
else
$(TILE_VIEWS_DIR)/views.inputs: FORCE $(BUILD)/xbar_tile/$(TILE_VIEW_STAGE).odb
	$(call stamp,flow/plane_tile_views.tcl flow/common.tcl $(LAYOUT_HOOKS) $(call settings,xbar_tile) $(call constraints,xbar_tile) $(BUILD)/xbar_tile/$(TILE_VIEW_STAGE).odb,$(PNR_VERSION))

$(TILE_VIEWS) &: $(TILE_VIEWS_DIR)/views.inputs
	@mkdir -p $(PLANE)/logs
	@rm -f $(TILE_VIEWS) $(TILE_VIEWS_DIR)/xbar_tile.gds
	@for corner in $(TILE_CORNERS); do \
	    echo "xbar_tile: views for the plane from $(TILE_VIEW_STAGE) at the $$corner corner"; \
	    $(call flow_env,xbar_tile) STAGE=$(TILE_VIEW_STAGE) VIEWS_DIR=$(TILE_VIEWS_DIR) CORNER=$$corner \
	        $(PNR_RUN) flow/plane_tile_views.tcl > $(PLANE)/logs/tile_views.$$corner.log 2>&1 \
	    || { tail -n 40 $(PLANE)/logs/tile_views.$$corner.log; exit 1; }; \
	done
endif

# LAYOUT STAGES
# One stage: its checkpoint, its script and the checkpoint that it starts
# from. The tile's views count among the inputs of every stage.
define plane_stage
$(PLANE)/$(1).inputs: FORCE $(TILE_VIEWS)
	$$(call stamp,flow/$(2).tcl flow/plane_common.tcl flow/common.tcl $(LAYOUT_HOOKS) $$(call settings,xbar_plane) $$(call constraints,xbar_plane) $(TILE_VIEWS),$$(PNR_VERSION))

$(PLANE)/$(1).odb: $(PLANE)/$(1).inputs $(PLANE)/$(3)
	@mkdir -p $(PLANE)/logs
	@echo "xbar_plane: $(2)"
	@rm -f $$@
	@$$(PLANE_ENV) $$(PNR_RUN) flow/$(2).tcl > $(PLANE)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(PLANE)/logs/$(1).log; exit 1; }
	@test -f $$@ || { echo "$$@ was not written"; exit 1; }
endef

$(eval $(call plane_stage,2_1_floorplan,plane_floorplan,1_synth.v))
$(eval $(call plane_stage,2_2_scan_swap,plane_scan_swap,2_1_floorplan.odb))
$(eval $(call plane_stage,2_3_power_grid,plane_power_grid,2_2_scan_swap.odb))
$(eval $(call plane_stage,3_1_global_place,plane_global_place,2_3_power_grid.odb))
$(eval $(call plane_stage,3_2_scan_stitch,plane_scan_stitch,3_1_global_place.odb))
$(eval $(call plane_stage,3_3_detail_place,plane_detail_place,3_2_scan_stitch.odb))
$(eval $(call plane_stage,4_1_clock_tree,plane_clock_tree,3_3_detail_place.odb))
$(eval $(call plane_stage,5_1_global_route,plane_global_route,4_1_clock_tree.odb))
$(eval $(call plane_stage,5_2_detail_route,plane_detail_route,5_1_global_route.odb))
$(eval $(call plane_stage,5_3_route_repair,plane_route_repair,5_2_detail_route.odb))
$(eval $(call plane_stage,6_1_finish,plane_finish,5_3_route_repair.odb))

# LAYOUT
# The routed plane with the kit's cells and the tile's GDS merged in. The
# SRAM has no layout and stays an empty cell, which the decks take as a
# black box.
$(PLANE)/gds.inputs: FORCE $(TILE_VIEWS)
	$(call stamp,flow/plane_gds.py $(call settings,xbar_plane) $(TILE_VIEWS_DIR)/xbar_tile.gds,$(shell $(KLAYOUT) -v 2>&1))

$(PLANE)/out/layout.gds: $(PLANE)/gds.inputs $(PLANE)/6_1_finish.odb
	@mkdir -p $(@D) $(PLANE)/logs
	@echo "xbar_plane: layout"
	@rm -f $@
	@test -f $(TILE_VIEWS_DIR)/xbar_tile.gds || { echo "the routed tile's GDS is not in $(TILE_VIEWS_DIR)"; exit 1; }
	@DESIGN=xbar_plane DEF=$(PLANE)/6_1_finish.def GDS=$@ LAYER_TECH=$(call cfg,xbar_plane,layer_tech) \
	    LEFS="$(call cfg,xbar_plane,tech_lef) $(call cfg,xbar_plane,cell_lefs) $(call cfg,xbar_plane,sram_lef) $(TILE_VIEWS_DIR)/xbar_tile.lef" \
	    CELL_GDS="$(TILE_VIEWS_DIR)/xbar_tile.gds $(call cfg,xbar_plane,cell_gds)" \
	    ALLOW_EMPTY="$(call cfg,xbar_plane,gds_allow_empty)" \
	    PIN_DATATYPE=$(call cfg,xbar_plane,pin_datatype) DRAWN_DATATYPE=$(call cfg,xbar_plane,drawn_datatype) \
	    $(KLAYOUT) -zz -r flow/plane_gds.py > $(PLANE)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(PLANE)/logs/gds.log; exit 1; }
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# HAND-OFF VIEWS
# Abstract, a timing model and SPEF for each corner, one corner a session,
# then the GDS, netlist, DEF and constraints under out/.
$(PLANE)/views.inputs: FORCE $(TILE_VIEWS)
	$(call stamp,flow/plane_views.tcl flow/plane_common.tcl flow/common.tcl $(LAYOUT_HOOKS) $(call settings,xbar_plane) $(call constraints,xbar_plane) $(TILE_VIEWS),$(PNR_VERSION))

$(PLANE)/out/views.done: $(PLANE)/views.inputs $(PLANE)/6_1_finish.odb
	@mkdir -p $(@D)
	@rm -f $@
	@for corner in $(call cfg,xbar_plane,view_corners); do \
	    echo "xbar_plane: views at the $$corner corner"; \
	    $(PLANE_ENV) CORNER=$$corner OUT_DIR=$(@D) $(PNR_RUN) flow/plane_views.tcl \
	        > $(PLANE)/logs/views.$$corner.log 2>&1 \
	    || { tail -n 20 $(PLANE)/logs/views.$$corner.log; exit 1; }; \
	done
	@touch $@

$(PLANE)/out/handoff.done: $(PLANE)/out/layout.gds $(PLANE)/out/views.done
	@cp $(PLANE)/out/layout.gds $(PLANE)/out/xbar_plane.gds
	@cp $(PLANE)/6_1_finish.def $(PLANE)/out/xbar_plane.def
	@cp $(PLANE)/6_1_finish.v $(PLANE)/out/xbar_plane.v
	@for sdc in $(call constraints,xbar_plane); do cp $$sdc $(PLANE)/out/; done
	@touch $@
	@ls $(PLANE)/out

# PICTURE
$(PLANE)/%.png: $(PLANE)/%.odb flow/plane_picture.tcl
	@echo "xbar_plane: picture of $*"
	@$(PLANE_ENV) STAGE=$* $(VIEWER_RUN) flow/plane_picture.tcl > $(PLANE)/logs/$*.picture.log 2>&1 \
	    || { tail -n 20 $(PLANE)/logs/$*.picture.log; exit 1; }

# FLOORPLAN CHECK
# The placed plane against its settings: outline, tiles, SRAMs, pins,
# keep-outs, taps, chains and layers.
$(PLANE)/reports/floorplan_check.rpt: $(PLANE)/3_3_detail_place.odb checks/plane_floorplan_check.tcl
	@mkdir -p $(PLANE)/logs $(PLANE)/reports
	@echo "xbar_plane: floorplan check"
	@$(PLANE_ENV) DEF=$(PLANE)/3_3_detail_place.def REPORT=$@ \
	    $(PNR_RUN) checks/plane_floorplan_check.tcl > $(PLANE)/logs/floorplan_check.log 2>&1 \
	    || { tail -n 30 $(PLANE)/logs/floorplan_check.log; exit 1; }

# The ECO'd plane has no placed stage of its own, so its routed DEF is
# checked. Filler and decaps are not counted as cells there.
$(ECO_DIR)/reports/floorplan_check.rpt: $(ECO_DIR)/6_1_finish.def checks/plane_floorplan_check.tcl
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "xbar_plane_eco: floorplan check"
	@DESIGN=xbar_plane SETTINGS=$(ECO_CHECK_SETTINGS) DEF=$(ECO_DIR)/6_1_finish.def REPORT=$@ \
	    $(PNR_RUN) checks/plane_floorplan_check.tcl > $(ECO_DIR)/logs/floorplan_check.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/logs/floorplan_check.log; exit 1; }

# The check must fail on the floorplan kept for that purpose.
check-plane-floorplan-fails:
	@mkdir -p $(PLANE)/logs $(PLANE)/reports
	@if $(PLANE_ENV) DEF=tests/cases/plane_floorplan_bad/xbar_plane.def \
	        TILE_LEF=tests/cases/plane_floorplan_bad/xbar_tile.lef REPORT=$(PLANE)/reports/floorplan_check_bad.rpt \
	        $(PNR_RUN) checks/plane_floorplan_check.tcl > $(PLANE)/logs/floorplan_check_bad.log 2>&1; then \
	    echo "the floorplan check passed a floorplan that breaks it"; exit 1; \
	else \
	    grep -q "FAIL" $(PLANE)/reports/floorplan_check_bad.rpt || { tail -n 20 $(PLANE)/logs/floorplan_check_bad.log; exit 1; }; \
	    echo "the floorplan check fails the bad floorplan, as it should:"; grep "FAIL" $(PLANE)/reports/floorplan_check_bad.rpt; \
	fi

# TARGETS
.PHONY: tile-views-plane picture-plane check-plane check-plane-floorplan-fails routed-picture-plane check-eco
tile-views-plane: ; @$(MAKE) --no-print-directory $(TILE_VIEWS)
picture-plane: ; @$(MAKE) --no-print-directory $(PLANE)/3_3_detail_place.png
routed-picture-plane: ; @$(MAKE) --no-print-directory $(PLANE)/6_1_finish.png
check-plane: ; @$(MAKE) --no-print-directory $(PLANE)/reports/floorplan_check.rpt
check-eco: ; @$(MAKE) --no-print-directory $(ECO_DIR)/reports/floorplan_check.rpt

# FLAT TIMING ACROSS THE HIERARCHY
# The plane's netlist with each tile copy linked to the routed tile's own
# netlist and parasitics, in both modes at every corner, one session each.
STA ?= sta
STA_RUN = $(STA) -no_init -no_splash -threads $(THREADS) -exit
HIERARCHY_MODES := func shift
HIERARCHY_CORNERS := slow typical fast
hierarchy_env = SETTINGS=$(or $(5),flow/xbar_plane.cfg.tcl) TOP_NETLIST=$(1) TOP_SPEF=$(or $(4),$(PLANE)/6_1_finish.spef) \
    TILE_NETLIST=$(HIERARCHY_TILE_OUT)/xbar_tile.v TILE_SPEF=$(HIERARCHY_TILE_OUT)/xbar_tile.$(3).spef MODE=$(2) CORNER=$(3)

# An ECO's plane may take another tile's views (HIERARCHY_TILE_OUT).
HIERARCHY_TILE_OUT ?= $(TILE_OUT)
TILE_ROUTED = $(HIERARCHY_TILE_OUT)/xbar_tile.v $(foreach corner,$(HIERARCHY_CORNERS),$(HIERARCHY_TILE_OUT)/xbar_tile.$(corner).spef)

# Arguments: name, folder, settings.
define flat_timing
@mkdir -p $(2)/reports $(2)/logs
@rm -f $@ $@.*
@status=0; \
for mode in $(HIERARCHY_MODES); do for corner in $(HIERARCHY_CORNERS); do \
    echo "$(1): flat timing, $$mode at $$corner"; \
    $(call hierarchy_env,$(2)/6_1_finish.v,$$mode,$$corner,$(2)/6_1_finish.spef,$(3)) REPORT=$@.$$mode.$$corner \
        $(STA_RUN) checks/hierarchy_timing.tcl > $(2)/logs/hierarchy.$$mode.$$corner.log 2>&1 || status=1; \
    test -f $@.$$mode.$$corner || { tail -n 5 $(2)/logs/hierarchy.$$mode.$$corner.log; status=1; }; \
done; done; \
cat $(foreach mode,$(HIERARCHY_MODES),$(foreach corner,$(HIERARCHY_CORNERS),$@.$(mode).$(corner))) > $@.new 2>/dev/null; \
grep -E '^(FAIL|INFO (func|shift))' $@.new; \
if [ $$status -ne 0 ]; then echo "$(1): flat timing fails"; exit 1; fi
@mv $@.new $@
endef

$(PLANE)/reports/hierarchy.rpt: $(PLANE)/6_1_finish.odb $(TILE_ROUTED) checks/hierarchy_timing.tcl $(call constraints,xbar_plane)
	$(call flat_timing,xbar_plane,$(PLANE),flow/xbar_plane.cfg.tcl)

$(ECO_DIR)/reports/hierarchy.rpt: $(ECO_DIR)/6_1_finish.v $(ECO_DIR)/6_1_finish.spef $(TILE_ROUTED) checks/hierarchy_timing.tcl \
        $(call constraints,xbar_plane)
	$(call flat_timing,xbar_plane_eco,$(ECO_DIR),$(ECO_CHECK_SETTINGS))

# The check must fail on a netlist whose tile 3 takes its clock through a
# string of buffers, and on constraints that leave registers unclocked.
.PHONY: check-hierarchy-fails
check-hierarchy-fails: $(PLANE)/6_1_finish.odb $(TILE_ROUTED)
	@mkdir -p $(PLANE)/tests
	@python3 tests/cases/late_tile_clock.py $(PLANE)/6_1_finish.v $(PLANE)/tests/late_tile_clock.v
	@if $(call hierarchy_env,$(PLANE)/tests/late_tile_clock.v,func,slow) REPORT=$(PLANE)/tests/late_tile_clock.rpt \
	        $(STA_RUN) checks/hierarchy_timing.tcl > $(PLANE)/tests/late_tile_clock.log 2>&1; then \
	    echo "late_tile_clock: the flat timing check passed a tile clocked late"; exit 1; fi
	@grep -q '^FAIL skew across the hierarchy' $(PLANE)/tests/late_tile_clock.rpt \
	    || { echo "late_tile_clock: the flat timing check failed for another reason"; tail -n 5 $(PLANE)/tests/late_tile_clock.log; exit 1; }
	@echo "late_tile_clock: flat timing check fails as it must:"; grep '^FAIL' $(PLANE)/tests/late_tile_clock.rpt

# It must also fail on shift-mode constraints that hold scan_en at 1: scan_en
# is the test enable of the tiles' clock gates, whose registers then get no
# clock in the timer.
	@{ cat constraints/xbar_plane.shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } \
	    > $(PLANE)/tests/scan_en_held.sdc
	@if $(call hierarchy_env,$(PLANE)/6_1_finish.v,shift,slow) SDC=$(PLANE)/tests/scan_en_held.sdc \
	        REPORT=$(PLANE)/tests/scan_en_held.rpt $(STA_RUN) checks/hierarchy_timing.tcl \
	        > $(PLANE)/tests/scan_en_held.log 2>&1; then \
	    echo "scan_en_held: the flat timing check passed registers without a clock"; exit 1; fi
	@grep -q '^FAIL registers without a clock' $(PLANE)/tests/scan_en_held.rpt \
	    || { echo "scan_en_held: the flat timing check failed for another reason"; tail -n 5 $(PLANE)/tests/scan_en_held.log; exit 1; }
	@echo "scan_en_held: flat timing check fails as it must:"; grep '^FAIL' $(PLANE)/tests/scan_en_held.rpt

# CLOCK GATING AT THE TOP
# The top's registers behind a clock gate, and those of its load-enabled
# banks, against the target that every register of those banks is gated, or
# against the figure of the pending row that lists the miss.
CLOCK_GATING_PENDING ?= signoff/pending
CLOCK_GATING_KEY := xbar_plane.clock_gating
clock_gating_env = SETTINGS=$(2) NETLIST=$(1) TILE_NETLIST=$(HIERARCHY_TILE_OUT)/xbar_tile.v \
    PENDING=$(or $(3),$(CLOCK_GATING_PENDING)) PENDING_KEY=$(CLOCK_GATING_KEY)

$(ECO_DIR)/reports/clock_gating.rpt: $(ECO_DIR)/6_1_finish.v $(HIERARCHY_TILE_OUT)/xbar_tile.v checks/clock_gating.tcl \
        $(wildcard $(CLOCK_GATING_PENDING))
	@mkdir -p $(@D) $(ECO_DIR)/logs
	@rm -f $@ $@.new
	@$(call clock_gating_env,$(ECO_DIR)/6_1_finish.v,$(ECO_CHECK_SETTINGS)) REPORT=$@.new $(STA_RUN) checks/clock_gating.tcl \
	    > $(ECO_DIR)/logs/clock_gating.log 2>&1 || { grep -v '^Warning' $(ECO_DIR)/logs/clock_gating.log | tail -n 12; exit 1; }
	@cat $@.new
	@mv $@.new $@

.PHONY: clock-gating-eco test-clock-gating-fails
clock-gating-eco: ; @$(MAKE) --no-print-directory $(ECO_DIR)/reports/clock_gating.rpt

# The count must fail with no pending row, on a netlist whose 24 holding
# registers of the sticky errors sit behind a clock gate (another figure
# than the row's), and on a netlist that can't be read.
clock_gating_tests = $(ECO_DIR)/tests/clock_gating
define clock_gating_must_fail
	@if $(call clock_gating_env,$(2),$(ECO_CHECK_SETTINGS),$(3)) REPORT=$(clock_gating_tests)/$(1).rpt \
	        $(STA_RUN) checks/clock_gating.tcl > $(clock_gating_tests)/$(1).log 2>&1; then \
	    echo "$(1): the clock gating count passed"; exit 1; fi
	@grep -q '$(4)' $(clock_gating_tests)/$(1).log \
	    || { echo "$(1): the clock gating count failed for another reason"; grep -v '^Warning' $(clock_gating_tests)/$(1).log | tail -n 5; exit 1; }
	@echo "$(1): the clock gating count fails as it must:"; grep '$(4)' $(clock_gating_tests)/$(1).log | head -n 1 | sed 's/^/    /'
endef
test-clock-gating-fails: $(ECO_DIR)/6_1_finish.v $(HIERARCHY_TILE_OUT)/xbar_tile.v checks/clock_gating.tcl
	@rm -rf $(clock_gating_tests); mkdir -p $(clock_gating_tests)
	@: > $(clock_gating_tests)/empty_pending
	$(call clock_gating_must_fail,no_pending_row,$(ECO_DIR)/6_1_finish.v,$(clock_gating_tests)/empty_pending,^FAIL clock gating)
	@python3 tests/cases/gated_errors_bank.py $(ECO_DIR)/6_1_finish.v $(clock_gating_tests)/gated_errors_bank.v
	$(call clock_gating_must_fail,gated_errors_bank,$(clock_gating_tests)/gated_errors_bank.v,,^FAIL clock gating: 24 of)
	$(call clock_gating_must_fail,missing_netlist,$(clock_gating_tests)/missing.v,,missing.v)

# VT MIX
$(PLANE)/reports/vt_mix.rpt: $(PLANE)/6_1_finish.odb checks/vt_mix.tcl
	@mkdir -p $(PLANE)/reports $(PLANE)/logs
	@rm -f $@ $@.new
	@SETTINGS=flow/xbar_plane.cfg.tcl DEF=$(PLANE)/6_1_finish.def REPORT=$@.new $(ODB_RUN) checks/vt_mix.tcl \
	    > $(PLANE)/logs/vt_mix.log 2>&1 || { tail -n 3 $(PLANE)/logs/vt_mix.log; exit 1; }
	@cat $@.new
	@mv $@.new $@

$(ECO_DIR)/reports/vt_mix.rpt: $(ECO_DIR)/6_1_finish.def checks/vt_mix.tcl
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	@rm -f $@ $@.new
	@SETTINGS=$(ECO_CHECK_SETTINGS) DEF=$(ECO_DIR)/6_1_finish.def REPORT=$@.new $(ODB_RUN) checks/vt_mix.tcl \
	    > $(ECO_DIR)/logs/vt_mix.log 2>&1 || { tail -n 3 $(ECO_DIR)/logs/vt_mix.log; exit 1; }
	@cat $@.new
	@mv $@.new $@

.PHONY: hierarchy-plane handoff-plane vt-mix-plane hierarchy-eco vt-mix-eco
hierarchy-plane: ; @$(MAKE) --no-print-directory $(PLANE)/reports/hierarchy.rpt
vt-mix-plane: ; @$(MAKE) --no-print-directory $(PLANE)/reports/vt_mix.rpt
hierarchy-eco: ; @$(MAKE) --no-print-directory $(ECO_DIR)/reports/hierarchy.rpt
vt-mix-eco: ; @$(MAKE) --no-print-directory $(ECO_DIR)/reports/vt_mix.rpt
handoff-plane: ; @$(MAKE) --no-print-directory $(PLANE)/out/handoff.done
