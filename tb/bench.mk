# TESTBENCH RUNS
BENCH_DIR       ?= build/bench
BENCH_PERIOD_NS ?= 1.0
BENCH_RUNS      := $(shell sed -n '/^xbar_tb$$/,/^$$/s/^+test=//p' tb/runs.txt)
TILE_BENCH_RUNS := $(shell sed -n '/^xbar_tile_tb$$/,/^$$/s/^+test=//p' tb/runs.txt)
IPB4_RUNS       := sustained hotspot starve

# The simulator takes the kit's cell models and Verilator the bench's own
BENCH_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_VL_CELLS := tb/xbar_cell_models.sv
BENCH_RTL   := $(filter-out rtl/xbar_pkg.sv,$(sort $(wildcard rtl/*.sv))) models/fakeregfile_64x64.sv
BENCH_TB    := tb/xbar_tb_pkg.sv tb/xbar_ref_model.sv tb/xbar_linecard.sv tb/xbar_apb_master.sv tb/xbar_tb.sv
TILE_RTL    := $(sort $(wildcard rtl/xbar_tile*.sv)) rtl/xbar_clock_gate.sv
TILE_TB     := tb/xbar_tb_pkg.sv tb/xbar_tile_tb.sv

# Checks on the plane's internal state are bound in here. The sign-off's bench must stand on the
# ports alone, so they stay out of it and out of its mutant runs.
BENCH_CHECKS := tb/xbar_plane_checks.sv

VERILATOR             ?= verilator
BENCH_VERILATOR_FLAGS := --binary --timing -Wno-fatal -j 4

# A run passes as in sign-off: a clean exit, BENCH PASS as the last line and no BENCH FAIL.
# Lines that start with "- " are Verilator's own report after $finish. Arguments: command, log.
define bench_run
/usr/bin/time -f %e -o $(2).time $(1) > $(2) 2>&1; status=$$?; \
if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(2) | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2); then \
  echo "PASS $(2) $$(tail -n 1 $(2).time) s"; \
else \
  echo "FAIL $(2) $$(tail -n 1 $(2).time) s"; touch $(2).failed; \
fi
endef

.PHONY: bench bench-verilator bench-sim bench-ipb4 bench-long

bench: bench-verilator bench-sim

# FILE LISTS
$(BENCH_DIR)/plane.f: $(BENCH_RTL) $(BENCH_TB) $(BENCH_CHECKS) rtl/xbar_pkg.sv
	mkdir -p $(@D)
	printf '%s\n' rtl/xbar_pkg.sv $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB) $(BENCH_CHECKS) > $@

$(BENCH_DIR)/tile.f: $(TILE_RTL) $(TILE_TB) rtl/xbar_pkg.sv
	mkdir -p $(@D)
	printf '%s\n' rtl/xbar_pkg.sv $(TILE_RTL) $(BENCH_CELLS) $(TILE_TB) > $@

$(BENCH_DIR)/plane-vl.f: $(BENCH_RTL) $(BENCH_TB) $(BENCH_CHECKS) $(BENCH_VL_CELLS) rtl/xbar_pkg.sv
	mkdir -p $(@D)
	printf '%s\n' rtl/xbar_pkg.sv $(BENCH_RTL) $(BENCH_VL_CELLS) $(BENCH_TB) $(BENCH_CHECKS) > $@

$(BENCH_DIR)/tile-vl.f: $(TILE_RTL) $(TILE_TB) $(BENCH_VL_CELLS) rtl/xbar_pkg.sv
	mkdir -p $(@D)
	printf '%s\n' rtl/xbar_pkg.sv $(TILE_RTL) $(BENCH_VL_CELLS) $(TILE_TB) > $@

# VERILATOR
$(BENCH_DIR)/vl/obj/Vxbar_tb: $(BENCH_DIR)/plane-vl.f
	mkdir -p $(@D)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module xbar_tb -Mdir $(@D) -f $<

$(BENCH_DIR)/vl-tile/obj/Vxbar_tile_tb: $(BENCH_DIR)/tile-vl.f
	mkdir -p $(@D)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module xbar_tile_tb -Mdir $(@D) -f $<

bench-verilator: $(BENCH_DIR)/vl/obj/Vxbar_tb $(BENCH_DIR)/vl-tile/obj/Vxbar_tile_tb
	@rm -f $(BENCH_DIR)/vl/*.failed $(BENCH_DIR)/vl-tile/*.failed
	@for run in $(BENCH_RUNS); do \
	  $(call bench_run,$(BENCH_DIR)/vl/obj/Vxbar_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/vl/$$run.log); \
	done
	@for run in $(TILE_BENCH_RUNS); do \
	  $(call bench_run,$(BENCH_DIR)/vl-tile/obj/Vxbar_tile_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/vl-tile/$$run.log); \
	done
	@grep -h '^FIGURE' $(BENCH_DIR)/vl/sustained.log
	@! ls $(BENCH_DIR)/vl/*.failed $(BENCH_DIR)/vl-tile/*.failed > /dev/null 2>&1

# SIMULATOR
# The resets run repeats there from a random start state of the plane.
bench-sim: $(BENCH_DIR)/plane.f $(BENCH_DIR)/tile.f
	@mkdir -p $(BENCH_DIR)/sim
	@rm -f $(BENCH_DIR)/sim/*.failed
	@for run in $(BENCH_RUNS); do \
	  $(call bench_run,$(SIM_RUN) $(SIM_FILE_LIST) $(BENCH_DIR)/plane.f $(SIM_TOP) xbar_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/sim/$$run.log); \
	done
	@$(call bench_run,$(SIM_RUN) $(SIM_RANDOM_START) $(SIM_FILE_LIST) $(BENCH_DIR)/plane.f $(SIM_TOP) xbar_tb +test=resets +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/sim/resets-random-start.log)
	@for run in $(TILE_BENCH_RUNS); do \
	  $(call bench_run,$(SIM_RUN) $(SIM_FILE_LIST) $(BENCH_DIR)/tile.f $(SIM_TOP) xbar_tile_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/sim/tile-$$run.log); \
	done
	@grep -h '^FIGURE' $(BENCH_DIR)/sim/sustained.log
	@! ls $(BENCH_DIR)/sim/*.failed > /dev/null 2>&1

# FOUR INPUTS PER BUFFER
# A copy of the package with the other value of the parameter, never the committed one. The hot
# spot run opens with the first cell of every input to one output in the same cycle. The starve
# run is here too, because only a group of four has members left to flood an output while two
# others starve on it.
bench-ipb4: $(BENCH_RTL) $(BENCH_TB) $(BENCH_CHECKS)
	mkdir -p $(BENCH_DIR)/ipb4
	sed 's/localparam int INPUTS_PER_BUFFER = 2;/localparam int INPUTS_PER_BUFFER = 4;/' rtl/xbar_pkg.sv > $(BENCH_DIR)/ipb4/xbar_pkg.sv
	grep -q 'INPUTS_PER_BUFFER = 4;' $(BENCH_DIR)/ipb4/xbar_pkg.sv
	printf '%s\n' $(BENCH_DIR)/ipb4/xbar_pkg.sv $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB) $(BENCH_CHECKS) > $(BENCH_DIR)/ipb4/plane.f
	@rm -f $(BENCH_DIR)/ipb4/*.failed
	@for run in $(IPB4_RUNS); do \
	  $(call bench_run,$(SIM_RUN) $(SIM_FILE_LIST) $(BENCH_DIR)/ipb4/plane.f $(SIM_TOP) xbar_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/ipb4/$$run.log); \
	done
	@grep -h '^FIGURE\|^hotspot\|^starve' $(BENCH_DIR)/ipb4/sustained.log $(BENCH_DIR)/ipb4/hotspot.log $(BENCH_DIR)/ipb4/starve.log
	@grep -h '^reservations' $(BENCH_DIR)/ipb4/starve.log
	@! ls $(BENCH_DIR)/ipb4/*.failed > /dev/null 2>&1

# LONG RUNS
# Runs far past the time budget of the sign-off's bench, in the simulator only. The drops run
# counts 2^27 drops on every input and takes about half an hour.
BENCH_LONG_RUNS := drops

bench-long: $(BENCH_DIR)/plane.f
	@mkdir -p $(BENCH_DIR)/long
	@rm -f $(BENCH_DIR)/long/*.failed
	@for run in $(BENCH_LONG_RUNS); do \
	  $(call bench_run,$(SIM_RUN) $(SIM_FILE_LIST) $(BENCH_DIR)/plane.f $(SIM_TOP) xbar_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/long/$$run.log); \
	done
	@grep -h '^drops' $(BENCH_DIR)/long/drops.log
	@! ls $(BENCH_DIR)/long/*.failed > /dev/null 2>&1
