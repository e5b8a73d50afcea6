# RELEASE 2.3 CROSSTALK ECO
# Release 2.2's routed plane, as make builds it, is the start. The change list
# is derived from the crosstalk check on that start and committed, so that the
# ECO builds before the start's sign-off; make si-change-checked derives it
# again from the build and compares.
SI := $(BUILD)/xbar_plane_si
SI_SETTINGS = $(ECO_SETTINGS) flow/xbar_plane_si.cfg.tcl
SI_CHANGE_LIST := eco/si_change.tcl
# The tiles take the views of the tile's own crosstalk ECO.
SI_TILE_VIEWS_DIR ?= $(TILE_SI)/out
SI_TILE_DONE ?= $(TILE_SI)/out/handoff.done
SI_TILE_VIEWS = $(SI_TILE_VIEWS_DIR)/xbar_tile.lef $(foreach corner,$(TILE_CORNERS),$(SI_TILE_VIEWS_DIR)/xbar_tile.$(corner).lib)
SI_ENV = DESIGN=xbar_plane SETTINGS=flow/xbar_plane_si.cfg.tcl BUILD_DIR=$(SI) ECO_HOOKS=$(ECO_HOOKS) \
    TILE_VIEWS_DIR=$(SI_TILE_VIEWS_DIR) CHANGE_LIST=$(SI_CHANGE_LIST)
SI_LEFS = $(call cfg,xbar_plane,tech_lef) $(call cfg,xbar_plane,cell_lefs) $(call cfg,xbar_plane,sram_lef) $(SI_TILE_VIEWS_DIR)/xbar_tile.lef

# CHANGE LIST
# From the start's crosstalk check, track count and sign-off extraction.
# A net takes the spacing rule where its setup stage slows by 60 ps or more,
# while every bin that it crosses keeps half its free tracks. A driver is made
# larger where its net's stage slows by 10 ps or more.
SI_CHANGE_DIR := $(SI)/change
SI_STAGE_DELTA := 60
SI_RESIZE_DELTA := 10
SI_TRACK_RESERVE := 0.5
$(SI_CHANGE_DIR)/change.json: flow/si_change_list.py flow/si_query.tcl $(ECO)/6_1_finish.odb $(ECO_DIR)/reports/crosstalk/judged.tsv
	@mkdir -p $(@D) $(SI)/logs
	@echo "xbar_plane_si: change list"
	@$(SI_ENV) BUILD_DIR=$(SI_CHANGE_DIR) START_DB=$(ECO)/6_1_finish.odb NETS=$(@D)/nets.tsv OVER_TILES=$(@D)/over_tiles.tsv \
	    $(PNR_RUN) flow/si_query.tcl > $(SI)/logs/change_query.log 2>&1 || { tail -n 20 $(SI)/logs/change_query.log; exit 1; }
	@$(MAKE) --no-print-directory channel-tracks CHANNEL_DIR=$(ECO) CHANNEL_REPORT=$(@D)/channel_tracks.rpt \
	    CHANNEL_SEGMENTS=$(@D)/channel_tracks.segments.tsv
	@python3 -B flow/si_change_list.py --estimate $(ECO_DIR)/reports/crosstalk --nets $(@D)/nets.tsv \
	    --over-tiles $(@D)/over_tiles.tsv --segments $(@D)/channel_tracks.segments.tsv --tracks $(@D)/channel_tracks.rpt \
	    --spef $(OWN_BUILD)/signoff/xbar_plane_eco/parasitics/SS.spef --tile-netlist $(TILE_OUT)/xbar_tile.v \
	    --stage-delta $(SI_STAGE_DELTA) --resize-delta $(SI_RESIZE_DELTA) --reserve $(SI_TRACK_RESERVE) \
	    --out $@.new --tcl $(@D)/si_change.tcl > $(SI)/logs/change_list.log 2>&1 \
	    || { cat $(SI)/logs/change_list.log; exit 1; }
	@mv $@.new $@
	@cat $(SI)/logs/change_list.log

.PHONY: si-change-list si-change-checked
si-change-list: ; @$(MAKE) --no-print-directory $(SI_CHANGE_DIR)/change.json
si-change-checked: si-change-list
	@cmp -s $(SI_CHANGE_DIR)/si_change.tcl $(SI_CHANGE_LIST) \
	    || { echo "$(SI_CHANGE_LIST) differs from the change list derived from this build"; exit 1; }
	@cmp -s $(SI_CHANGE_DIR)/change.json eco/si_change.json \
	    || { echo "eco/si_change.json differs from the change list derived from this build"; exit 1; }
	@echo "xbar_plane_si: the committed change list is the one derived from this build"

# LAYOUT STAGES OF THE CROSSTALK ECO
# The ECO changes no function, so its synthesized netlist is release 2.2's,
# with the stages of that synthesis, which the equivalence proof reads.
$(SI)/1_synth.v: $(ECO)/1_synth.v
	@mkdir -p $(@D)/reports
	@rm -rf $(@D)/reports/synth_stages
	@cp -r $(ECO)/reports/synth_stages $(@D)/reports/
	@cp $< $@

$(SI)/8_0_si_start.odb: $(ECO)/6_1_finish.odb
	@mkdir -p $(@D)
	@cp $< $@

define si_stage
$(SI)/$(1).inputs: FORCE $(SI_TILE_DONE)
	$$(call stamp,flow/$(2).tcl flow/eco_common.tcl flow/plane_common.tcl flow/common.tcl $(LAYOUT_HOOKS) $(ECO_HOOKS) $$(SI_SETTINGS) $(SI_CHANGE_LIST) $$(call constraints,xbar_plane) $(SI_TILE_VIEWS),$$(PNR_VERSION))

$(SI)/$(1).odb: $(SI)/$(1).inputs $(3)
	@mkdir -p $(SI)/logs
	@echo "xbar_plane_si: $(2)"
	@rm -f $$@
	@$$(SI_ENV) PAD_LIST=$(SI)/$(1).list PAD_FROM=$$(si_pad_from_$(1)) PAD_STAGE=$(1) \
	    $$(PNR_RUN) flow/$(2).tcl > $(SI)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(SI)/logs/$(1).log; exit 1; }
	@test -f $$@ || { echo "$$@ was not written"; exit 1; }
endef

$(eval $(call si_stage,8_1_si_wires,si_wires,$(SI)/8_0_si_start.odb))
$(eval $(call si_stage,8_2_si_cells,si_cells,$(SI)/8_1_si_wires.odb))
$(eval $(call si_stage,8_3_si_pads,si_pads,$(SI)/8_2_si_cells.odb $(SI)/8_3_si_pads.list))
$(eval $(call si_stage,8_4_si_pads,si_pads,$(SI)/8_3_si_pads.odb $(SI)/8_4_si_pads.list))
$(eval $(call si_stage,6_1_finish,si_finish,$(SI)/8_4_si_pads.odb))

# PADS
# The crosstalk check on the stage before, on its own extraction, names the
# hold pins that still miss, the near taps of the larger drivers among them.
# Two rounds, since a round's delay cells move their neighbours' windows
# (run X3). The check's verdict is recorded, not a gate: it fails while setup
# misses, and only a check that wrote no judgement stops the build. The
# capture registers of the input ports and the SRAM pins keep 3 ps, since
# the sign-off's extraction read their early edges up to 3.8 ps below the
# flow's on the first build.
SI_PAD_LIMIT := 525
SI_PAD_MARGIN := 3.0
SI_PAD_MARGIN_PATTERN := u_ingress\.(write_data|beat_)|u_sram\.u_macro/
si_pad_from_8_3_si_pads := 8_2_si_cells
si_pad_from_8_4_si_pads := 8_3_si_pads

# Arguments: pad stage, the stage before, and the extraction of the stage
# before that the estimate takes.
define si_pad_list
$(SI)/$(1).list: $(SI)/$(2).odb $(3) flow/si_pads.py flow/si_change_list.py
	@$$(MAKE) --no-print-directory crosstalk-si-stage CROSSTALK_STAGE=$(2) CROSSTALK_STAGE_SPEF=$(3) \
	    > $(SI)/logs/estimate.$(2).log 2>&1 \
	    || test -s $(SI)/estimate/$(2)/report/judged.tsv \
	    || { tail -n 20 $(SI)/logs/estimate.$(2).log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(SI)/estimate/$(2)/report/crosstalk.rpt | grep -v 'against flat'
	@python3 -B flow/si_pads.py --judged $(SI)/estimate/$(2)/report/judged.tsv \
	    --tile-netlist $(SI_TILE_VIEWS_DIR)/xbar_tile.v --limit $(SI_PAD_LIMIT) --tcl $$@.new \
	    --margin $(SI_PAD_MARGIN) --margin-pattern '$(SI_PAD_MARGIN_PATTERN)'
	@mv $$@.new $$@
endef

# The second round's estimate takes an extraction with the platform's via
# resistances on the cut layers, which the layout stages' own extraction
# leaves at 0. On it, 11 input capture registers of the first build judged
# below 0 that the stages' own extraction put above the margin (run X3).
$(SI)/8_3_si_pads.cuts.spef: $(SI)/8_3_si_pads.odb flow/si_extract.tcl
	@echo "xbar_plane_si: extraction of 8_3_si_pads with via resistances"
	@$(SI_ENV) DB=$< SPEF=$@.new $(PNR_RUN) flow/si_extract.tcl > $(SI)/logs/8_3_si_pads.cuts.log 2>&1 \
	    || { tail -n 20 $(SI)/logs/8_3_si_pads.cuts.log; exit 1; }
	@mv $@.new $@

$(eval $(call si_pad_list,8_3_si_pads,8_2_si_cells,$(SI)/8_2_si_cells.spef))
$(eval $(call si_pad_list,8_4_si_pads,8_3_si_pads,$(SI)/8_3_si_pads.cuts.spef))

# LAYOUT AND HAND-OFF VIEWS
$(SI)/gds.inputs: FORCE $(SI_TILE_DONE)
	$(call stamp,flow/plane_gds.py $(SI_SETTINGS) $(SI_TILE_VIEWS_DIR)/xbar_tile.gds,$(shell $(KLAYOUT) -v 2>&1))

$(SI)/out/layout.gds: $(SI)/gds.inputs $(SI)/6_1_finish.odb
	@mkdir -p $(@D) $(SI)/logs
	@echo "xbar_plane_si: layout"
	@rm -f $@
	@DESIGN=xbar_plane DEF=$(SI)/6_1_finish.def GDS=$@ LAYER_TECH=$(call cfg,xbar_plane,layer_tech) \
	    LEFS="$(SI_LEFS)" CELL_GDS="$(SI_TILE_VIEWS_DIR)/xbar_tile.gds $(call cfg,xbar_plane,cell_gds)" \
	    ALLOW_EMPTY="$(call cfg,xbar_plane,gds_allow_empty)" \
	    PIN_DATATYPE=$(call cfg,xbar_plane,pin_datatype) DRAWN_DATATYPE=$(call cfg,xbar_plane,drawn_datatype) \
	    $(KLAYOUT) -zz -r flow/plane_gds.py > $(SI)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(SI)/logs/gds.log; exit 1; }
	@test -f $@ || { echo "$@ was not written"; exit 1; }

$(SI)/views.inputs: FORCE $(SI_TILE_DONE)
	$(call stamp,flow/plane_views.tcl flow/plane_common.tcl flow/common.tcl $(LAYOUT_HOOKS) $(SI_SETTINGS) $(call constraints,xbar_plane) $(SI_TILE_VIEWS),$(PNR_VERSION))

$(SI)/out/views.done: $(SI)/views.inputs $(SI)/6_1_finish.odb
	@mkdir -p $(@D)
	@rm -f $@
	@for corner in $(call cfg,xbar_plane,view_corners); do \
	    echo "xbar_plane_si: views at the $$corner corner"; \
	    $(SI_ENV) CORNER=$$corner OUT_DIR=$(@D) $(PNR_RUN) flow/plane_views.tcl \
	        > $(SI)/logs/views.$$corner.log 2>&1 \
	    || { tail -n 20 $(SI)/logs/views.$$corner.log; exit 1; }; \
	done
	@touch $@

# FROZEN EXCEPTIONS
# The listed drivers that moved to fit their larger size, from the start's
# and the final DEF. The sign-off reads a committed copy, which must equal
# this build's; the script fails if any other start cell moved or went.
$(SI)/xbar_plane_si.frozen.toml: $(SI)/6_1_finish.odb $(ECO)/6_1_finish.odb flow/si_frozen.py $(SI_CHANGE_LIST)
	@python3 -B flow/si_frozen.py --start $(ECO)/6_1_finish.def --final $(SI)/6_1_finish.def \
	    --change-list $(SI_CHANGE_LIST) --out $@.new
	@mv $@.new $@

$(SI)/frozen.checked: $(SI)/xbar_plane_si.frozen.toml signoff/xbar_plane_si.frozen.toml
	@cmp -s $< signoff/xbar_plane_si.frozen.toml \
	    || { echo "signoff/xbar_plane_si.frozen.toml differs from $<: copy it after review"; exit 1; }
	@touch $@

$(SI)/out/handoff.done: $(SI)/out/layout.gds $(SI)/out/views.done $(SI)/frozen.checked $(SI)/1_synth.v
	@cp $(SI)/out/layout.gds $(SI)/out/xbar_plane.gds
	@cp $(SI)/6_1_finish.def $(SI)/out/xbar_plane.def
	@cp $(SI)/6_1_finish.v $(SI)/out/xbar_plane.v
	@cp $(PLANE)/power_sources.toml $(SI)/power_sources.toml
	@for sdc in $(call constraints,xbar_plane); do cp $$sdc $(SI)/out/; done
	@touch $@
	@ls $(SI)/out

# EQUIVALENCE
# The routed netlist against release 2.2's patched RTL, scan_en held at 0.
$(SI)/equiv.inputs: FORCE $(ECO_SOURCES)/sources.done
	$(call stamp,tools/equiv.tcl $(SI_SETTINGS) $(ECO_RTL),$(SYNTH_VERSION) $(EQUIV_VERSION) $(EQUIV_BUDGET))

$(SI)/equiv.proved: $(SI)/equiv.inputs $(SI)/6_1_finish.v $(SI)/1_synth.v
	@echo "xbar_plane_si: equivalence of the routed netlist"
	@rm -f $@
	@$(EQUIV_RUN) flow/xbar_plane_si.cfg.tcl $(SI)/6_1_finish.v $(SI)/equiv $(THREADS) $(EQUIV_BUDGET) \
	    > $(SI)/logs/equiv.log 2>&1 || { tail -n 20 $(SI)/logs/equiv.log; exit 1; }
	@tail -n 1 $(SI)/logs/equiv.log > $@
	@cat $@

.PHONY: wires-si cells-si pads-si finish-si handoff-si equiv-si
wires-si: ; @$(MAKE) --no-print-directory $(SI)/8_1_si_wires.odb
cells-si: ; @$(MAKE) --no-print-directory $(SI)/8_2_si_cells.odb
pads-si: ; @$(MAKE) --no-print-directory $(SI)/8_4_si_pads.odb
finish-si: ; @$(MAKE) --no-print-directory $(SI)/6_1_finish.odb
handoff-si: ; @$(MAKE) --no-print-directory $(SI)/out/handoff.done
equiv-si: ; @$(MAKE) --no-print-directory $(SI)/equiv.proved

# COUPLING OF THE SPINE
$(SI)/reports/coupling.rpt: $(SI)/6_1_finish.spef checks/coupling_share.py
	@echo "xbar_plane_si: coupling of the spine's nets"
	@python3 -B checks/coupling_share.py --spef $(SI)/6_1_finish.spef --report $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# PICTURE
# The crosstalk ECO's plane with its delay cells and larger drivers in red
# and the nets that it routed again drawn over it.
$(SI)/6_1_finish.png: $(SI)/6_1_finish.odb flow/si_picture.tcl
	@echo "xbar_plane_si: picture"
	@$(SI_ENV) STAGE=6_1_finish $(VIEWER_RUN) flow/si_picture.tcl > $(SI)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(SI)/logs/picture.log; exit 1; }

# OWN CHECKS OF THE CROSSTALK ECO
# The ECO's own checks of release 2.2, run on this ECO's folder with the
# tile ECO's netlist and views, in a folder of their own for the simulations.
# Like those, they name only files in the folder and no layout checkpoint,
# so that no layout rule can rebuild a plane from them.
SI_CHECK_VARS = ECO_DIR=$(SI) ECO_CHECK_SETTINGS=flow/xbar_plane_si.cfg.tcl OWN_CHECKS=$(BUILD)/own_checks_si \
    OWN_TILE_BUILD=$(TILE_SI) OWN_ECO_LABEL=si HIERARCHY_TILE_OUT=$(TILE_SI)/out POWER_TILE_OUT=$(TILE_SI)/out \
    ECO_POWER_LIMITS=signoff/xbar_plane_si.limits.toml ECO_CHECK_CELL_PREFIX=si_
SI_OWN_CHECKS := "check-reset-x LEVEL=plane_eco RESET_X_STAGES=6_1_finish" \
    "check-scan-shift LEVEL=plane_eco SCAN_SHIFT_STAGES=6_1_finish" \
    equiv-si coupling-si check-eco hierarchy-eco vt-mix-eco power-ratio-eco ir-maps-eco ir-hotspots-eco \
    instance-counts-eco "channel-tracks CHANNEL_DIR=$(SI)" clock-gating-eco test-clock-gating-fails \
    check-hierarchy-fails

.PHONY: coupling-si picture-si own-checks-si
coupling-si: ; @$(MAKE) --no-print-directory $(SI)/reports/coupling.rpt
picture-si: ; @$(MAKE) --no-print-directory $(SI)/6_1_finish.png
own-checks-si:
	@status=0; for target in $(SI_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$target $(SI_CHECK_VARS) || status=1; \
	done; exit $$status
