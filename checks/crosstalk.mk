# CROSSTALK TIMING
# The routed plane timed flat with the tiles' netlists and wires in place, on
# the sign-off's extraction of each level, with the router's crosstalk terms
# off and on. The flat check runs on the same extraction in the open timer,
# whose constraints as read there both other runs take, and in the router's
# own timer, against which the terms-off run is compared. A level's check
# reads its sign-off folder and the tile's, so it runs after both sign-offs.
CROSSTALK_ENDPOINTS ?= 1000
CROSSTALK_MODES := func shift
CROSSTALK_CORNERS := slow typical fast
CROSSTALK_TILE_SIGNOFF ?= $(OWN_BUILD)/signoff/xbar_tile
CROSSTALK_TILE_OUT ?= $(TILE_OUT)

# Arguments: build folder, top netlist, top sign-off folder, settings, report
# folder, and the database of the noise cure trial.
define crosstalk_check
@mkdir -p $(5) $(1)/logs
@rm -f $(5)/*
@status=0; pids=; \
for mode in $(CROSSTALK_MODES); do for corner in $(CROSSTALK_CORNERS); do \
    case $$corner in slow) spef=SS;; typical) spef=TT;; fast) spef=FF;; esac; \
    for file in $(3)/parasitics/$$spef.spef $(CROSSTALK_TILE_SIGNOFF)/parasitics/$$spef.spef; do \
        test -s $$file || { echo "crosstalk: $$file is missing"; exit 1; }; \
    done; \
    { SETTINGS=$(4) TOP_NETLIST=$(2) TOP_SPEF=$(3)/parasitics/$$spef.spef \
        TILE_NETLIST=$(CROSSTALK_TILE_OUT)/xbar_tile.v TILE_SPEF=$(CROSSTALK_TILE_SIGNOFF)/parasitics/$$spef.spef \
        MODE=$$mode CORNER=$$corner ENDPOINTS=$(CROSSTALK_ENDPOINTS) REPORT=$(5)/$$mode.$$corner.flat \
        $(STA) -no_init -no_splash -threads 2 -exit checks/hierarchy_timing.tcl \
        > $(1)/logs/crosstalk_flat.$$mode.$$corner.log 2>&1; \
      test -s $(5)/$$mode.$$corner.flat.endpoints \
        || { echo "crosstalk: the flat check wrote no endpoints for $$mode at $$corner"; exit 1; }; \
      SETTINGS=$(4) TOP_NETLIST=$(2) TOP_SPEF=$(3)/parasitics/$$spef.spef \
        TILE_NETLIST=$(CROSSTALK_TILE_OUT)/xbar_tile.v TILE_SPEF=$(CROSSTALK_TILE_SIGNOFF)/parasitics/$$spef.spef \
        MODE=$$mode CORNER=$$corner ENDPOINTS=$(CROSSTALK_ENDPOINTS) REPORT=$(5)/$$mode.$$corner.router_flat \
        SDC=$(5)/$$mode.$$corner.flat.sdc \
        $(PNR) -exit -no_init -no_splash -threads 2 checks/hierarchy_timing.tcl \
        > $(1)/logs/crosstalk_router_flat.$$mode.$$corner.log 2>&1; \
      test -s $(5)/$$mode.$$corner.router_flat.endpoints \
        || { echo "crosstalk: the flat check in the router wrote no endpoints for $$mode at $$corner"; exit 1; }; \
      SETTINGS=$(4) TOP_NETLIST=$(2) TOP_SPEF=$(3)/parasitics/$$spef.spef \
        TILE_NETLIST=$(CROSSTALK_TILE_OUT)/xbar_tile.v TILE_SPEF=$(CROSSTALK_TILE_SIGNOFF)/parasitics/$$spef.spef \
        MODE=$$mode CORNER=$$corner ENDPOINTS=$(CROSSTALK_ENDPOINTS) REPORT=$(5)/$$mode.$$corner \
        SDC=$(5)/$$mode.$$corner.flat.sdc CROSSTALK_HOOKS=$(CROSSTALK_HOOKS) \
        ENDPOINT_LISTS="$(5)/$$mode.$$corner.flat.endpoints $(5)/$$mode.$$corner.router_flat.endpoints" \
        $(PNR) -exit -no_init -no_splash -threads 2 checks/crosstalk_timing.tcl \
        > $(1)/logs/crosstalk.$$mode.$$corner.log 2>&1; \
      test -s $(5)/$$mode.$$corner.endpoints \
        || { echo "crosstalk: the crosstalk timing wrote no endpoints for $$mode at $$corner"; \
             tail -n 5 $(1)/logs/crosstalk.$$mode.$$corner.log; exit 1; }; } & \
    pids="$$pids $$!"; \
done; done; \
for pid in $$pids; do wait $$pid || status=1; done; \
test $$status -eq 0 || exit 1
@SETTINGS=$(4) REPORT=$(5)/cures.rpt CROSSTALK_HOOKS=$(CROSSTALK_HOOKS) TILE_LIB=$(CROSSTALK_TILE_OUT)/xbar_tile.slow.lib \
    DB=$(6) TOP_SPEF=$(3)/parasitics/SS.spef $(PNR) -exit -no_init -no_splash -threads $(THREADS) \
    checks/crosstalk_cures.tcl > $(1)/logs/crosstalk_cures.log 2>&1 \
    || { echo "crosstalk: the noise cure trial failed"; tail -n 5 $(1)/logs/crosstalk_cures.log; exit 1; }
@python3 -B checks/crosstalk_judge.py --dir $(5) $(if $(7),--no-signoff,--signoff $(3)) --tile-signoff $(CROSSTALK_TILE_SIGNOFF) \
    --report $(5)/crosstalk.rpt.new --worst $(5)/judged.tsv; \
    status=$$?; test -f $(5)/crosstalk.rpt.new && mv $(5)/crosstalk.rpt.new $(5)/crosstalk.rpt; exit $$status
endef

.PHONY: crosstalk-eco test-crosstalk-fails
crosstalk-eco: $(ECO_DIR)/6_1_finish.v
	$(call crosstalk_check,$(ECO_DIR),$(ECO_DIR)/6_1_finish.v,$(OWN_BUILD)/signoff/xbar_plane_eco,$(ECO_CHECK_SETTINGS),$(ECO_DIR)/reports/crosstalk,$(ECO_DIR)/6_1_finish.odb)

# The crosstalk ECO's check on its final layout, after its sign-off, and an
# estimate on one of its stages (CROSSTALK_STAGE) on the stage's own
# extraction, with no sign-off to compare.
SI_DIR ?= $(OWN_BUILD)/xbar_plane_si
SI_CHECK_SETTINGS ?= flow/xbar_plane_si.cfg.tcl
CROSSTALK_STAGE ?= 8_1_si_wires
CROSSTALK_STAGE_NETLIST ?= $(SI_DIR)/$(CROSSTALK_STAGE).v
CROSSTALK_STAGE_SPEF ?= $(SI_DIR)/$(CROSSTALK_STAGE).spef
.PHONY: crosstalk-si crosstalk-si-stage
crosstalk-si crosstalk-si-stage: CROSSTALK_TILE_OUT = $(OWN_BUILD)/xbar_tile_si/out
crosstalk-si crosstalk-si-stage: CROSSTALK_TILE_SIGNOFF = $(OWN_BUILD)/signoff/xbar_tile_si
crosstalk-si: $(SI_DIR)/6_1_finish.v
	$(call crosstalk_check,$(SI_DIR),$(SI_DIR)/6_1_finish.v,$(OWN_BUILD)/signoff/xbar_plane_si,$(SI_CHECK_SETTINGS),$(SI_DIR)/reports/crosstalk,$(SI_DIR)/6_1_finish.odb)

crosstalk-si-stage:
	@mkdir -p $(SI_DIR)/estimate/$(CROSSTALK_STAGE)/parasitics
	@for corner in SS TT FF; do ln -sf $(abspath $(CROSSTALK_STAGE_SPEF)) $(SI_DIR)/estimate/$(CROSSTALK_STAGE)/parasitics/$$corner.spef; done
	$(call crosstalk_check,$(SI_DIR),$(CROSSTALK_STAGE_NETLIST),$(SI_DIR)/estimate/$(CROSSTALK_STAGE),$(SI_CHECK_SETTINGS),$(SI_DIR)/estimate/$(CROSSTALK_STAGE)/report,$(SI_DIR)/$(CROSSTALK_STAGE).odb,stage)

# The judgement must fail on a difference of more than its tolerance between
# the run with the terms off and the flat check, and on a flat report that it
# can't read, on copies of the ECO's reports.
test-crosstalk-fails:
	@test -s $(ECO_DIR)/reports/crosstalk/crosstalk.rpt || { echo "run make crosstalk-eco first"; exit 1; }
	@rm -rf $(ECO_DIR)/tests/crosstalk && mkdir -p $(ECO_DIR)/tests/crosstalk
	@cp $(ECO_DIR)/reports/crosstalk/*.endpoints $(ECO_DIR)/reports/crosstalk/*.stages $(ECO_DIR)/reports/crosstalk/cures.rpt $(ECO_DIR)/tests/crosstalk/
	@for name in $(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS),$(mode).$(corner))); do \
	    cp $(ECO_DIR)/reports/crosstalk/$$name $(ECO_DIR)/tests/crosstalk/; done
	@awk -F'\t' 'BEGIN {OFS = "\t"} NR == 1 {$$3 = $$3 + 2.0} {print}' $(ECO_DIR)/reports/crosstalk/func.slow.router_flat.endpoints \
	    > $(ECO_DIR)/tests/crosstalk/func.slow.router_flat.endpoints
	@if python3 -B checks/crosstalk_judge.py --dir $(ECO_DIR)/tests/crosstalk --signoff $(OWN_BUILD)/signoff/xbar_plane_eco \
	        --tile-signoff $(CROSSTALK_TILE_SIGNOFF) --report $(ECO_DIR)/tests/crosstalk/moved.rpt \
	        --worst $(ECO_DIR)/tests/crosstalk/moved.tsv > $(ECO_DIR)/tests/crosstalk/moved.log 2>&1; then \
	    echo "moved_flat_slack: the crosstalk check passed a flat slack 2 ps away"; exit 1; fi
	@grep -q '^FAIL func.slow setup terms off against flat: ' $(ECO_DIR)/tests/crosstalk/moved.rpt \
	    || { echo "moved_flat_slack: the crosstalk check failed for another reason"; exit 1; }
	@echo "moved_flat_slack: crosstalk check fails as it must:"; grep '^FAIL func.slow setup terms off' $(ECO_DIR)/tests/crosstalk/moved.rpt
	@printf 'setup\tg_input[0].u_ingress.beat_dest[2]$$_DFF_P_/D\tabout 3\n' >> $(ECO_DIR)/tests/crosstalk/func.slow.flat.endpoints
	@if python3 -B checks/crosstalk_judge.py --dir $(ECO_DIR)/tests/crosstalk --signoff $(OWN_BUILD)/signoff/xbar_plane_eco \
	        --tile-signoff $(CROSSTALK_TILE_SIGNOFF) --report $(ECO_DIR)/tests/crosstalk/unread.rpt \
	        --worst $(ECO_DIR)/tests/crosstalk/unread.tsv > $(ECO_DIR)/tests/crosstalk/unread.log 2>&1; then \
	    echo "unread_slack: the crosstalk check passed a report with a slack that it can't read"; exit 1; fi
	@grep -q "is no number" $(ECO_DIR)/tests/crosstalk/unread.log \
	    || { echo "unread_slack: the crosstalk check failed for another reason"; cat $(ECO_DIR)/tests/crosstalk/unread.log; exit 1; }
	@echo "unread_slack: crosstalk check fails as it must:"; cat $(ECO_DIR)/tests/crosstalk/unread.log
