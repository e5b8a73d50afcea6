# RELEASE 2.2 ECO
# Release 2.1's RTL and bench stay as they are in rtl/ and tb/. The ECO's
# changes are patches, applied here to copies in the build folder, and the
# ECO's design file names those copies.
ECO_SOURCES := $(BUILD)/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_DESIGN  := $(ECO_SOURCES)/designs/xbar_plane_eco.json

$(ECO_SOURCES)/sources.inputs: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*)) $(wildcard $(ECO_PATCHES)) designs/xbar_plane.json eco/design.py,patch)

$(ECO_SOURCES)/sources.done: $(ECO_SOURCES)/sources.inputs
	@echo "xbar_plane_eco: patched sources"
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/designs $@
	@mkdir -p $(ECO_SOURCES)/designs
	@cp -r rtl tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	    test -f $$patch || { echo "$$patch is missing"; exit 1; }; \
	    patch --quiet --batch --forward -d $(ECO_SOURCES) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@! find $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb -name '*.rej' -o -name '*.orig' | grep .
	@python3 eco/design.py designs/xbar_plane.json $(ECO_SOURCES) $(ECO_DESIGN)
	@touch $@

.PHONY: eco-sources
eco-sources: ; @$(MAKE) --no-print-directory $(ECO_SOURCES)/sources.done

# PATCHED BENCH
# The bench's own rules, run on the patched copies in a folder of their own.
ECO_BENCH_RUNS = $(call bench_runs,$(ECO_SOURCES)/tb/runs.txt,xbar_tb)
ECO_BENCH_VARS = BENCH_DIR=$(ECO_SOURCES)/bench \
    BENCH_RTL="$(filter-out $(ECO_SOURCES)/rtl/xbar_pkg.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv))) models/fakeregfile_64x64.sv" \
    BENCH_TB="$(addprefix $(ECO_SOURCES)/tb/,xbar_tb_pkg.sv xbar_ref_model.sv xbar_linecard.sv xbar_apb_master.sv xbar_tb.sv)" \
    BENCH_CHECKS=$(ECO_SOURCES)/tb/xbar_plane_checks.sv PACKAGE=$(ECO_SOURCES)/rtl/xbar_pkg.sv \
    BENCH_RUN_LIST=$(ECO_SOURCES)/tb/runs.txt BENCH_RUNS="$(ECO_BENCH_RUNS)" TILE_BENCH_RUNS=

.PHONY: bench-eco bench-eco-verilator bench-eco-sim bench-eco-seeds
bench-eco: bench-eco-verilator bench-eco-sim
bench-eco-verilator bench-eco-sim bench-eco-seeds: bench-eco-%: eco-sources
	@$(MAKE) --no-print-directory bench-$* $(ECO_BENCH_VARS)

# The long runs in the simulator, on the patched copies, kept out of bench-eco for their time.
.PHONY: bench-long-eco
bench-long-eco: eco-sources
	@$(MAKE) --no-print-directory bench-long $(ECO_BENCH_VARS)

# THE ECO'S BUILD
# Release 2.1's plane, rebuilt by its own rules in $(PLANE), is the start.
ECO := $(BUILD)/xbar_plane_eco
ECO_ENV = DESIGN=xbar_plane SETTINGS=flow/xbar_plane_eco.cfg.tcl BUILD_DIR=$(ECO) ECO_HOOKS=$(ECO_HOOKS)
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO_SETTINGS = $(call settings,xbar_plane) flow/xbar_plane_eco.cfg.tcl
ECO_LEFS = $(call cfg,xbar_plane,tech_lef) $(call cfg,xbar_plane,cell_lefs) $(call cfg,xbar_plane,sram_lef) $(TILE_VIEWS_DIR)/xbar_tile.lef

# SYNTHESIS OF THE PATCHED RTL
# The plane's own synthesis, with the patched copies as sources.
$(ECO)/1_synth.inputs: FORCE $(ECO_SOURCES)/sources.done
	$(call stamp,tools/synth.tcl $(ECO_SETTINGS) $(call constraints,xbar_plane) $(ECO_RTL),$(SYNTH_VERSION))

# CHANGE SET
# Release 2.1's synthesized netlist against the patched RTL: the points that
# fail, and those that rest on the patch's new registers.
$(ECO)/change.inputs: FORCE $(ECO_SOURCES)/sources.done
	$(call stamp,tools/eco_change_set.tcl $(ECO_SETTINGS) $(ECO_RTL) $(PLANE)/1_synth.v,$(SYNTH_VERSION) $(EQUIV_VERSION) $(EQUIV_BUDGET))

$(ECO)/change/report.json: $(ECO)/change.inputs $(PLANE)/1_synth.v
	@mkdir -p $(ECO)/logs
	@echo "xbar_plane_eco: change set"
	@rm -f $@
	@$(ECO_CHANGE_RUN) flow/xbar_plane_eco.cfg.tcl $(PLANE)/1_synth.v $(ECO)/change $(THREADS) $(EQUIV_BUDGET) \
	    > $(ECO)/logs/change_set.log 2>&1 || { tail -n 20 $(ECO)/logs/change_set.log; exit 1; }
	@test -f $(ECO)/change/resting.txt || { echo "the change set has no count of points on new registers"; exit 1; }

# CONES
# The fan-in cones of the change set, taken from the patched netlist and cut
# where the routed start holds the same function.
$(ECO)/cones.inputs: FORCE
	$(call stamp,flow/eco_cones.py $(ECO_SETTINGS),$(shell z3 --version 2>&1))

$(ECO)/change_set.tcl: $(ECO)/cones.inputs $(ECO)/change/report.json $(ECO)/1_synth.v $(PLANE)/6_1_finish.v $(TILE_VIEWS)
	@mkdir -p $(ECO)/reports
	@echo "xbar_plane_eco: cones"
	@rm -f $@
	@python3 -B flow/eco_cones.py --golden $(ECO)/1_synth.v --start-synth $(PLANE)/1_synth.v \
	    --start-routed $(PLANE)/6_1_finish.v --report $(ECO)/change/report.json --resting $(ECO)/change/resting.txt \
	    --lef $(ECO_LEFS) --liberty $(call cfg,xbar_plane,synth_libs) \
	    --out $@ --summary $(ECO)/reports/change_set.json > $(ECO)/logs/cones.log 2>&1 \
	    || { tail -n 20 $(ECO)/logs/cones.log; exit 1; }
	@cat $(ECO)/logs/cones.log

# LAYOUT STAGES OF THE ECO
define eco_stage
$(ECO)/$(1).inputs: FORCE $(TILE_VIEWS)
	$$(call stamp,flow/$(2).tcl flow/eco_common.tcl flow/plane_common.tcl flow/common.tcl $(LAYOUT_HOOKS) $(ECO_HOOKS) $$(ECO_SETTINGS) $$(call constraints,xbar_plane) $(TILE_VIEWS),$$(PNR_VERSION))

$(ECO)/$(1).odb: $(ECO)/$(1).inputs $(3)
	@mkdir -p $(ECO)/logs
	@echo "xbar_plane_eco: $(2)"
	@rm -f $$@
	@$$(ECO_ENV) CHANGE_SET=$(ECO)/change_set.tcl $$(PNR_RUN) flow/$(2).tcl > $(ECO)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(ECO)/logs/$(1).log; exit 1; }
	@test -f $$@ || { echo "$$@ was not written"; exit 1; }
endef

$(eval $(call eco_stage,7_1_eco_netlist,eco_netlist,$(ECO)/change_set.tcl $(PLANE)/6_1_finish.odb))
$(eval $(call eco_stage,7_2_eco_route,eco_route,$(ECO)/7_1_eco_netlist.odb))
$(eval $(call eco_stage,6_1_finish,eco_finish,$(ECO)/7_2_eco_route.odb))

# FROZEN EXCEPTIONS
# The sign-off reads the netlist stage's list of removed cells and new flops
# from its committed copy, which must equal the list of this build.
$(ECO)/frozen.checked: $(ECO)/7_1_eco_netlist.odb signoff/xbar_plane_eco.frozen.toml
	@cmp -s $(ECO)/xbar_plane_eco.frozen.toml signoff/xbar_plane_eco.frozen.toml \
	    || { echo "signoff/xbar_plane_eco.frozen.toml differs from $(ECO)/xbar_plane_eco.frozen.toml: copy it after review"; exit 1; }
	@touch $@

# LAYOUT AND HAND-OFF VIEWS OF THE ECO
$(ECO)/gds.inputs: FORCE $(TILE_VIEWS)
	$(call stamp,flow/plane_gds.py $(ECO_SETTINGS) $(TILE_VIEWS_DIR)/xbar_tile.gds,$(shell $(KLAYOUT) -v 2>&1))

$(ECO)/out/layout.gds: $(ECO)/gds.inputs $(ECO)/6_1_finish.odb
	@mkdir -p $(@D) $(ECO)/logs
	@echo "xbar_plane_eco: layout"
	@rm -f $@
	@DESIGN=xbar_plane DEF=$(ECO)/6_1_finish.def GDS=$@ LAYER_TECH=$(call cfg,xbar_plane,layer_tech) \
	    LEFS="$(ECO_LEFS)" CELL_GDS="$(TILE_VIEWS_DIR)/xbar_tile.gds $(call cfg,xbar_plane,cell_gds)" \
	    ALLOW_EMPTY="$(call cfg,xbar_plane,gds_allow_empty)" \
	    PIN_DATATYPE=$(call cfg,xbar_plane,pin_datatype) DRAWN_DATATYPE=$(call cfg,xbar_plane,drawn_datatype) \
	    $(KLAYOUT) -zz -r flow/plane_gds.py > $(ECO)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(ECO)/logs/gds.log; exit 1; }
	@test -f $@ || { echo "$@ was not written"; exit 1; }

$(ECO)/views.inputs: FORCE $(TILE_VIEWS)
	$(call stamp,flow/plane_views.tcl flow/plane_common.tcl flow/common.tcl $(LAYOUT_HOOKS) $(ECO_SETTINGS) $(call constraints,xbar_plane) $(TILE_VIEWS),$(PNR_VERSION))

$(ECO)/out/views.done: $(ECO)/views.inputs $(ECO)/6_1_finish.odb
	@mkdir -p $(@D)
	@rm -f $@
	@for corner in $(call cfg,xbar_plane,view_corners); do \
	    echo "xbar_plane_eco: views at the $$corner corner"; \
	    $(ECO_ENV) CORNER=$$corner OUT_DIR=$(@D) $(PNR_RUN) flow/plane_views.tcl \
	        > $(ECO)/logs/views.$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO)/logs/views.$$corner.log; exit 1; }; \
	done
	@touch $@

$(ECO)/out/handoff.done: $(ECO)/out/layout.gds $(ECO)/out/views.done $(ECO)/frozen.checked
	@cp $(ECO)/out/layout.gds $(ECO)/out/xbar_plane.gds
	@cp $(ECO)/6_1_finish.def $(ECO)/out/xbar_plane.def
	@cp $(ECO)/6_1_finish.v $(ECO)/out/xbar_plane.v
	@cp $(PLANE)/power_sources.toml $(ECO)/power_sources.toml
	@for sdc in $(call constraints,xbar_plane); do cp $$sdc $(ECO)/out/; done
	@touch $@
	@ls $(ECO)/out

# EQUIVALENCE OF THE ECO
# The routed netlist of the ECO against the patched RTL, scan_en held at 0.
$(ECO)/equiv.inputs: FORCE $(ECO_SOURCES)/sources.done
	$(call stamp,tools/equiv.tcl $(ECO_SETTINGS) $(ECO_RTL),$(SYNTH_VERSION) $(EQUIV_VERSION) $(EQUIV_BUDGET))

$(ECO)/equiv.proved: $(ECO)/equiv.inputs $(ECO)/6_1_finish.odb
	@echo "xbar_plane_eco: equivalence of the routed netlist"
	@rm -f $@
	@$(EQUIV_RUN) flow/xbar_plane_eco.cfg.tcl $(ECO)/6_1_finish.v $(ECO)/equiv $(THREADS) $(EQUIV_BUDGET) \
	    > $(ECO)/logs/equiv.log 2>&1 || { tail -n 20 $(ECO)/logs/equiv.log; exit 1; }
	@tail -n 1 $(ECO)/logs/equiv.log > $@
	@cat $@

# PICTURE
# The ECO'd plane with the cells that the ECO made drawn over it.
$(ECO)/6_1_finish.png: $(ECO)/6_1_finish.odb flow/eco_picture.tcl
	@echo "xbar_plane_eco: picture"
	@$(ECO_ENV) STAGE=6_1_finish $(VIEWER_RUN) flow/eco_picture.tcl > $(ECO)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(ECO)/logs/picture.log; exit 1; }

.PHONY: synth-eco change-set-eco cones-eco netlist-eco route-eco finish-eco handoff-eco picture-eco equiv-eco
synth-eco: ; @$(MAKE) --no-print-directory $(ECO)/1_synth.v
change-set-eco: ; @$(MAKE) --no-print-directory $(ECO)/change/report.json
cones-eco: ; @$(MAKE) --no-print-directory $(ECO)/change_set.tcl
netlist-eco: ; @$(MAKE) --no-print-directory $(ECO)/7_1_eco_netlist.odb
route-eco: ; @$(MAKE) --no-print-directory $(ECO)/7_2_eco_route.odb
finish-eco: ; @$(MAKE) --no-print-directory $(ECO)/6_1_finish.odb
handoff-eco: ; @$(MAKE) --no-print-directory $(ECO)/out/handoff.done
picture-eco: ; @$(MAKE) --no-print-directory $(ECO)/6_1_finish.png
equiv-eco: ; @$(MAKE) --no-print-directory $(ECO)/equiv.proved

# COUPLING OF THE SPINE
# The sign-off times no crosstalk, so the largest coupling share among the
# spine's nets in the extracted parasitics is reported, not judged.
$(ECO)/reports/coupling.rpt: $(ECO)/6_1_finish.odb checks/coupling_share.py
	@echo "xbar_plane_eco: coupling of the spine's nets"
	@python3 -B checks/coupling_share.py --spef $(ECO)/6_1_finish.spef --report $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# The measurement must fail on parasitics with a line that it can't read.
.PHONY: coupling-eco test-coupling-fails
coupling-eco: ; @$(MAKE) --no-print-directory $(ECO)/reports/coupling.rpt
test-coupling-fails: $(ECO)/6_1_finish.odb
	@mkdir -p $(ECO)/tests
	@awk '/^\*CAP/ && !done {print; print "1 *1:1"; done = 1; next} {print}' $(ECO)/6_1_finish.spef > $(ECO)/tests/unread_cap.spef
	@if python3 -B checks/coupling_share.py --spef $(ECO)/tests/unread_cap.spef --report $(ECO)/tests/unread_cap.rpt \
	        > $(ECO)/tests/unread_cap.log 2>&1; then \
	    echo "unread_cap: the coupling measurement passed a SPEF with a line that it can't read"; exit 1; fi
	@grep -q 'unread capacitance line' $(ECO)/tests/unread_cap.log \
	    || { echo "unread_cap: the coupling measurement failed for another reason"; cat $(ECO)/tests/unread_cap.log; exit 1; }
	@echo "unread_cap: coupling measurement fails as it must"
