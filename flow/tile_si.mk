# TILE CROSSTALK ECO
# Release 2.1's routed tile, rebuilt by its own rules, is the start. The ECO
# builds in a folder of its own and writes its views under the tile's name,
# so that the plane can read them in place of the tile's.
TILE_SI := $(BUILD)/xbar_tile_si
TILE_SI_START := $(BUILD)/xbar_tile
TILE_SI_ENV = DESIGN=xbar_tile SETTINGS=flow/xbar_tile_si.cfg.tcl BUILD_DIR=$(TILE_SI)
TILE_SI_SETTINGS = $(call settings,xbar_tile) flow/xbar_tile_si.cfg.tcl flow/xbar_tile_si.change.tcl

# LAYOUT STAGES OF THE ECO
define tile_si_stage
$(TILE_SI)/$(1).inputs: FORCE
	$$(call stamp,flow/$(2).tcl $(4) flow/eco_common.tcl flow/plane_common.tcl flow/common.tcl $(LAYOUT_HOOKS) $$(TILE_SI_SETTINGS) $$(call constraints,xbar_tile),$$(PNR_VERSION))

$(TILE_SI)/$(1).odb: $(TILE_SI)/$(1).inputs $(3)
	@mkdir -p $(TILE_SI)/logs
	@echo "xbar_tile_si: $(2)"
	@rm -f $$@
	@$$(TILE_SI_ENV) $$(PNR_RUN) flow/$(2).tcl > $(TILE_SI)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(TILE_SI)/logs/$(1).log; exit 1; }
	@test -f $$@ || { echo "$$@ was not written"; exit 1; }
	$(if $(4),@tclsh $(4) flow/xbar_tile_si.cfg.tcl $(TILE_SI)/reports/si_hops.tsv $(TILE_SI)/reports/si_hops.rpt || { rm -f $$@; exit 1; })
endef

$(eval $(call tile_si_stage,7_1_si_netlist,tile_si_netlist,$(TILE_SI_START)/6_1_finish.odb))
$(eval $(call tile_si_stage,7_2_si_route,tile_si_route,$(TILE_SI)/7_1_si_netlist.odb))
$(eval $(call tile_si_stage,6_1_finish,tile_si_finish,$(TILE_SI)/7_2_si_route.odb,flow/tile_si_hops.tcl))

# The ECO changes no function, so its synthesized netlist is the start's.
$(TILE_SI)/1_synth.v: $(TILE_SI_START)/1_synth.v
	@mkdir -p $(@D)
	@cp $< $@

# LAYOUT STREAM
$(TILE_SI)/gds.inputs: FORCE
	$(call stamp,flow/gds.py $(TILE_SI_SETTINGS),$(shell $(KLAYOUT) -v 2>&1))

$(TILE_SI)/6_1_finish.gds: $(TILE_SI)/gds.inputs $(TILE_SI)/6_1_finish.odb
	@echo "xbar_tile_si: layout stream"
	@rm -f $@
	@DESIGN=xbar_tile DEF=$(TILE_SI)/6_1_finish.def GDS=$@ LAYER_TECH=$(call cfg,xbar_tile,layer_tech) \
	    LEFS="$(call cfg,xbar_tile,tech_lef) $(call cfg,xbar_tile,cell_lefs)" CELL_GDS="$(call cfg,xbar_tile,cell_gds)" \
	    PIN_DATATYPE=$(call cfg,xbar_tile,pin_datatype) DRAWN_DATATYPE=$(call cfg,xbar_tile,drawn_datatype) \
	    $(KLAYOUT) -zz -r flow/gds.py > $(TILE_SI)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(TILE_SI)/logs/gds.log; exit 1; }
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# VIEWS
# Each corner in a session of its own, with the tile's own views script.
$(TILE_SI)/views.inputs: FORCE
	$(call stamp,flow/views.tcl flow/common.tcl $(LAYOUT_HOOKS) $(TILE_SI_SETTINGS) $(call constraints,xbar_tile),$(PNR_VERSION))

$(TILE_SI)/out/views.done: $(TILE_SI)/views.inputs $(TILE_SI)/6_1_finish.odb
	@mkdir -p $(@D)
	@rm -f $@
	@for corner in $(call cfg,xbar_tile,view_corners); do \
	    echo "xbar_tile_si: views at the $$corner corner"; \
	    $(TILE_SI_ENV) CORNER=$$corner OUT_DIR=$(@D) $(PNR_RUN) flow/views.tcl \
	        > $(TILE_SI)/logs/views.$$corner.log 2>&1 \
	    || { tail -n 20 $(TILE_SI)/logs/views.$$corner.log; exit 1; }; \
	done
	@touch $@

# ABSTRACT
# The plane keeps its floorplan only if the abstract is the start's, in
# pins, outline and obstructions alike. Comment lines, which carry the
# writer's version, are left out of the comparison.
# Arguments: built abstract, start abstract, file stem for the copies.
define same_abstract
for lef in $(1) $(2); do test -s $$lef || { echo "abstract: $$lef is missing"; exit 1; }; done; \
grep -v '^[[:space:]]*#' $(1) > $(3).built; \
grep -v '^[[:space:]]*#' $(2) > $(3).start; \
if ! cmp -s $(3).start $(3).built; then \
    echo "abstract: $(1) differs from $(2)"; diff $(3).start $(3).built | head -n 20; exit 1; \
fi
endef

$(TILE_SI)/out/abstract.checked: $(TILE_SI)/out/views.done $(TILE_SI_START)/out/views.done
	@rm -f $@
	@$(call same_abstract,$(TILE_SI)/out/xbar_tile.lef,$(TILE_SI_START)/out/xbar_tile.lef,$(TILE_SI)/reports/abstract)
	@echo "xbar_tile_si: abstract equal to release 2.1's"
	@touch $@

# HAND-OFF
$(TILE_SI)/out/handoff.done: $(TILE_SI)/6_1_finish.gds $(TILE_SI)/out/views.done $(TILE_SI)/out/abstract.checked $(TILE_SI)/1_synth.v
	@cp $(TILE_SI)/6_1_finish.gds $(TILE_SI)/out/xbar_tile.gds
	@cp $(TILE_SI)/6_1_finish.def $(TILE_SI)/out/xbar_tile.def
	@cp $(TILE_SI)/6_1_finish.v $(TILE_SI)/out/xbar_tile.v
	@for sdc in $(call constraints,xbar_tile); do cp $$sdc $(TILE_SI)/out/; done
	@touch $@
	@ls $(TILE_SI)/out

# EQUIVALENCE
# The routed netlist of the ECO against the tile's RTL, scan_en held at 0.
# The netlist comes from the start's synthesis, so the proof takes that
# synthesis's stages as hints.
$(TILE_SI)/equiv.inputs: FORCE $(CONFIG_FILES)
	$(call stamp,tools/equiv.tcl $(TILE_SI_SETTINGS) $(call sources,xbar_tile),$(SYNTH_VERSION) $(EQUIV_VERSION) $(EQUIV_BUDGET))

$(TILE_SI)/equiv.proved: $(TILE_SI)/equiv.inputs $(TILE_SI)/6_1_finish.odb
	@echo "xbar_tile_si: equivalence of the routed netlist"
	@rm -rf $@ $(TILE_SI)/reports/synth_stages
	@cp -r $(TILE_SI_START)/reports/synth_stages $(TILE_SI)/reports/
	@$(EQUIV_RUN) flow/xbar_tile_si.cfg.tcl $(TILE_SI)/6_1_finish.v $(TILE_SI)/equiv $(THREADS) $(EQUIV_BUDGET) \
	    > $(TILE_SI)/logs/equiv.log 2>&1 || { tail -n 20 $(TILE_SI)/logs/equiv.log; exit 1; }
	@tail -n 1 $(TILE_SI)/logs/equiv.log > $@
	@cat $@

.PHONY: tile-si equiv-tile-si test-tile-si-fails
tile-si: ; @$(MAKE) --no-print-directory $(TILE_SI)/out/handoff.done
equiv-tile-si: ; @$(MAKE) --no-print-directory $(TILE_SI)/equiv.proved

# CHECKS ON BAD INPUTS
# The abstract comparison must fail on a copy with one pin moved by a track,
# and the hop judgement on a hop that gains too little and on a slack that it
# can't read.
test-tile-si-fails: $(TILE_SI)/out/abstract.checked
	@rm -rf $(TILE_SI)/tests && mkdir -p $(TILE_SI)/tests
	@awk '/^  PIN scan_in\[0\]/ {pin = 1} pin && $$1 == "RECT" && !moved {$$3 = sprintf("%.3f", $$3 + 0.036); $$5 = sprintf("%.3f", $$5 + 0.036); moved = 1} {print}' \
	    $(TILE_SI)/out/xbar_tile.lef > $(TILE_SI)/tests/moved_pin.lef
	@if ( $(call same_abstract,$(TILE_SI)/tests/moved_pin.lef,$(TILE_SI_START)/out/xbar_tile.lef,$(TILE_SI)/tests/moved_pin) ) \
	        > $(TILE_SI)/tests/moved_pin.log 2>&1; then \
	    echo "moved_pin: the abstract comparison passed a pin moved by a track"; exit 1; fi
	@grep -q '^> *RECT' $(TILE_SI)/tests/moved_pin.log \
	    || { echo "moved_pin: the abstract comparison failed for another reason"; cat $(TILE_SI)/tests/moved_pin.log; exit 1; }
	@echo "moved_pin: abstract comparison fails as it must:"; cat $(TILE_SI)/tests/moved_pin.log
	@awk -F'\t' 'BEGIN {OFS = "\t"} NR == 2 {$$3 = sprintf("%.3f", $$2 + 1.0)} {print}' $(TILE_SI)/reports/si_hops.tsv \
	    > $(TILE_SI)/tests/small_gain.tsv
	@if tclsh flow/tile_si_hops.tcl flow/xbar_tile_si.cfg.tcl $(TILE_SI)/tests/small_gain.tsv $(TILE_SI)/tests/small_gain.rpt \
	        > $(TILE_SI)/tests/small_gain.log 2>&1; then \
	    echo "small_gain: the hop judgement passed a hop that gains 1 ps"; exit 1; fi
	@grep -q '^FAIL .*SI: .*gain +1.00' $(TILE_SI)/tests/small_gain.rpt \
	    || { echo "small_gain: the hop judgement failed for another reason"; cat $(TILE_SI)/tests/small_gain.log; exit 1; }
	@echo "small_gain: hop judgement fails as it must:"; grep '^FAIL' $(TILE_SI)/tests/small_gain.rpt
	@awk -F'\t' 'BEGIN {OFS = "\t"} NR == 3 {$$3 = "n/a"} {print}' $(TILE_SI)/reports/si_hops.tsv > $(TILE_SI)/tests/unread_slack.tsv
	@if tclsh flow/tile_si_hops.tcl flow/xbar_tile_si.cfg.tcl $(TILE_SI)/tests/unread_slack.tsv $(TILE_SI)/tests/unread_slack.rpt \
	        > $(TILE_SI)/tests/unread_slack.log 2>&1; then \
	    echo "unread_slack: the hop judgement passed a slack that it can't read"; exit 1; fi
	@grep -q 'is no number' $(TILE_SI)/tests/unread_slack.log \
	    || { echo "unread_slack: the hop judgement failed for another reason"; cat $(TILE_SI)/tests/unread_slack.log; exit 1; }
	@echo "unread_slack: hop judgement fails as it must:"; head -n 1 $(TILE_SI)/tests/unread_slack.log
