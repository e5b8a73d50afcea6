# TESTBENCH RUNS
# A run is one line of plusargs under its bench's top in runs.txt. Here it is one word, the line
# without +test= and with its plusargs joined by + (resets+seeds=3), and its log is named after
# it (resets-seeds3.log). Arguments of bench_runs: run list, top.
bench_runs = $(shell sed -n '/^$(2)$$/,/^$$/{/^+test=/{s/^+test=//;s/ +/+/g;p}}' $(1))
bench_lines = $(shell sed -n '/^$(2)$$/,/^$$/{/^$(2)$$/d;/./p}' $(1) | wc -l)
run_args = args="+test=$$(echo $$run | sed 's/+/ +/g')"; name=$$(echo $$run | sed 's/+\([a-z_]*\)=/-\1/g')

BENCH_DIR       ?= $(BUILD)/bench
BENCH_PERIOD_NS ?= 1.0
BENCH_RUN_LIST  ?= tb/runs.txt
BENCH_RUNS      := $(call bench_runs,$(BENCH_RUN_LIST),xbar_tb)
TILE_BENCH_RUNS := $(call bench_runs,tb/runs.txt,xbar_tile_tb)
IPB2_RUNS       := sustained hotspot starve random

# A line that the parsing above drops must stop the bench, not shorten it
define check_run_list
@test $(words $(BENCH_RUNS)) -eq $(call bench_lines,$(BENCH_RUN_LIST),xbar_tb) \
  || { echo "$(BENCH_RUN_LIST): a run under xbar_tb does not start with +test="; exit 1; }
endef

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

.PHONY: bench bench-verilator bench-sim bench-ipb2 bench-long bench-seeds

bench: bench-verilator bench-sim bench-bound

# FILE LISTS
$(BENCH_DIR)/plane.f: $(BENCH_RTL) $(BENCH_TB) $(BENCH_CHECKS) $(PACKAGE)
	mkdir -p $(@D)
	printf '%s\n' $(PACKAGE) $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB) $(BENCH_CHECKS) > $@

$(BENCH_DIR)/tile.f: $(TILE_RTL) $(TILE_TB) $(PACKAGE)
	mkdir -p $(@D)
	printf '%s\n' $(PACKAGE) $(TILE_RTL) $(BENCH_CELLS) $(TILE_TB) > $@

$(BENCH_DIR)/plane-vl.f: $(BENCH_RTL) $(BENCH_TB) $(BENCH_CHECKS) $(BENCH_VL_CELLS) $(PACKAGE)
	mkdir -p $(@D)
	printf '%s\n' $(PACKAGE) $(BENCH_RTL) $(BENCH_VL_CELLS) $(BENCH_TB) $(BENCH_CHECKS) > $@

$(BENCH_DIR)/tile-vl.f: $(TILE_RTL) $(TILE_TB) $(BENCH_VL_CELLS) $(PACKAGE)
	mkdir -p $(@D)
	printf '%s\n' $(PACKAGE) $(TILE_RTL) $(BENCH_VL_CELLS) $(TILE_TB) > $@

# VERILATOR
$(BENCH_DIR)/vl/obj/Vxbar_tb: $(BENCH_DIR)/plane-vl.f
	mkdir -p $(@D)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module xbar_tb -Mdir $(@D) -f $<

$(BENCH_DIR)/vl-tile/obj/Vxbar_tile_tb: $(BENCH_DIR)/tile-vl.f
	mkdir -p $(@D)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module xbar_tile_tb -Mdir $(@D) -f $<

bench-verilator: $(BENCH_DIR)/vl/obj/Vxbar_tb $(BENCH_DIR)/vl-tile/obj/Vxbar_tile_tb
	$(check_run_list)
	@rm -f $(BENCH_DIR)/vl/*.failed $(BENCH_DIR)/vl-tile/*.failed
	@for run in $(BENCH_RUNS); do \
	  $(run_args); \
	  $(call bench_run,$(BENCH_DIR)/vl/obj/Vxbar_tb $$args +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/vl/$$name.log); \
	done
	@for run in $(TILE_BENCH_RUNS); do \
	  $(run_args); \
	  $(call bench_run,$(BENCH_DIR)/vl-tile/obj/Vxbar_tile_tb $$args +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/vl-tile/$$name.log); \
	done
	@grep -h '^FIGURE' $(BENCH_DIR)/vl/sustained.log $(BENCH_DIR)/vl/random.log
	@grep -h '^reservations' $(BENCH_DIR)/vl/starve.log
	@grep -h '^credit loop' $(BENCH_DIR)/vl/single.log
	@! ls $(BENCH_DIR)/vl/*.failed $(BENCH_DIR)/vl-tile/*.failed > /dev/null 2>&1

# SEED SWEEP
# Every test of the run list once on each seed from 1 to BENCH_SEEDS, in Verilator. A seed draws
# the phase of pclk against clk as well as the traffic. Runs go side by side with make -j.
BENCH_SEEDS      ?= 30
BENCH_SEED_TESTS  = $(sort $(foreach run,$(BENCH_RUNS),$(firstword $(subst +, ,$(run)))))
BENCH_SEED_LOGS   = $(foreach test,$(BENCH_SEED_TESTS),$(foreach seed,$(shell seq $(BENCH_SEEDS)),$(BENCH_DIR)/seeds/$(test)-seed$(seed).log))

$(BENCH_DIR)/seeds/%.log: $(BENCH_DIR)/vl/obj/Vxbar_tb FORCE
	@mkdir -p $(@D)
	@rm -f $@.failed
	@{ $(call bench_run,$(BENCH_DIR)/vl/obj/Vxbar_tb +test=$(word 1,$(subst -seed, ,$*)) +seed=$(word 2,$(subst -seed, ,$*)) +period_ns=$(BENCH_PERIOD_NS),$@); } | grep -v '^PASS' || true

bench-seeds: $(BENCH_SEED_LOGS)
	$(check_run_list)
	@for test in $(BENCH_SEED_TESTS); do \
	  failed=""; \
	  for seed in $$(seq $(BENCH_SEEDS)); do \
	    test -f $(BENCH_DIR)/seeds/$$test-seed$$seed.log -a ! -f $(BENCH_DIR)/seeds/$$test-seed$$seed.log.failed || failed="$$failed $$seed"; \
	  done; \
	  echo "seeds: $$test passes $$(( $(BENCH_SEEDS) - $$(echo $$failed | wc -w) )) of $(BENCH_SEEDS) seeds$${failed:+, fails on$$failed}"; \
	done | tee $(BENCH_DIR)/seeds/summary.txt
	@! grep -q 'fails on' $(BENCH_DIR)/seeds/summary.txt

# SIMULATOR
# The resets run repeats there from a random start state of the plane.
bench-sim: $(BENCH_DIR)/plane.f $(BENCH_DIR)/tile.f
	$(check_run_list)
	@mkdir -p $(BENCH_DIR)/sim
	@rm -f $(BENCH_DIR)/sim/*.failed
	@for run in $(BENCH_RUNS); do \
	  $(run_args); \
	  $(call bench_run,$(SIM_RUN) $(SIM_THREADS) $(SIM_FILE_LIST) $(BENCH_DIR)/plane.f $(SIM_TOP) xbar_tb $$args +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/sim/$$name.log); \
	done
	@$(call bench_run,$(SIM_RUN) $(SIM_THREADS) $(SIM_RANDOM_START) $(SIM_FILE_LIST) $(BENCH_DIR)/plane.f $(SIM_TOP) xbar_tb +test=resets +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/sim/resets-random-start.log)
	@for run in $(TILE_BENCH_RUNS); do \
	  $(run_args); \
	  $(call bench_run,$(SIM_RUN) $(SIM_THREADS) $(SIM_FILE_LIST) $(BENCH_DIR)/tile.f $(SIM_TOP) xbar_tile_tb $$args +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/sim/tile-$$name.log); \
	done
	@grep -h '^FIGURE' $(BENCH_DIR)/sim/sustained.log $(BENCH_DIR)/sim/random.log
	@grep -h '^reservations' $(BENCH_DIR)/sim/starve.log
	@grep -h '^credit loop' $(BENCH_DIR)/sim/single.log
	@! ls $(BENCH_DIR)/sim/*.failed > /dev/null 2>&1

# BOUND RUNS
# Runs that need the checks bound into the plane, the counter seeds among them, so that they stay
# off the sign-off's list. Both simulators run them.
BOUND_RUNS := $(shell sed -n '/^xbar_tb bound$$/,/^$$/s/^+test=//p' tb/runs.txt)

.PHONY: bench-bound
bench-bound: $(BENCH_DIR)/vl/obj/Vxbar_tb $(BENCH_DIR)/plane.f
	@mkdir -p $(BENCH_DIR)/bound
	@rm -f $(BENCH_DIR)/bound/*.failed
	@for run in $(BOUND_RUNS); do \
	  $(call bench_run,$(BENCH_DIR)/vl/obj/Vxbar_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/bound/$$run-vl.log); \
	  $(call bench_run,$(SIM_RUN) $(SIM_THREADS) $(SIM_FILE_LIST) $(BENCH_DIR)/plane.f $(SIM_TOP) xbar_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/bound/$$run-sim.log); \
	done
	@! ls $(BENCH_DIR)/bound/*.failed > /dev/null 2>&1

# The same runs on the ECO's patched copies, in the ECO's bench folder
.PHONY: bench-bound-eco
bench-bound-eco: eco-sources
	@$(MAKE) --no-print-directory bench-bound $(ECO_BENCH_VARS)

# MUTANT SURVIVORS
# Survivors 1, 2 and 5 of the sign-off's draw change no output, which tb/mutant_proofs.py proves on
# the RTL of either level. Survivor 8 needs 2^27 drops, and the counter run catches it on a copy of
# the RTL with the mutant applied, where it must fail on the drop counter's read.
MUTANT_DIR   ?= $(BUILD)/mutants
MUTANT_LEVEL ?= 21
mutant_rtl_21  := rtl
mutant_rtl_eco := $(BUILD)/eco/rtl
mutant_tb_21   := tb
mutant_tb_eco  := $(BUILD)/eco/tb
MUTANT_RTL = $(mutant_rtl_$(MUTANT_LEVEL))
MUTANT_TB  = $(mutant_tb_$(MUTANT_LEVEL))
MUTANT_COPY = $(MUTANT_DIR)/$(MUTANT_LEVEL)/drop_bit

.PHONY: mutant-proofs mutant-catch
mutant-proofs: $(if $(filter eco,$(MUTANT_LEVEL)),$(BUILD)/eco/sources.done)
	@mkdir -p $(MUTANT_DIR)/$(MUTANT_LEVEL)
	@python3 -B tb/mutant_proofs.py --rtl $(MUTANT_RTL) --work $(MUTANT_DIR)/$(MUTANT_LEVEL)/proofs --jobs $(THREADS) \
	    > $(MUTANT_DIR)/$(MUTANT_LEVEL)/proofs.log 2>&1; status=$$?; cat $(MUTANT_DIR)/$(MUTANT_LEVEL)/proofs.log; exit $$status

mutant-catch: $(if $(filter eco,$(MUTANT_LEVEL)),$(BUILD)/eco/sources.done)
	@rm -rf $(MUTANT_COPY)
	python3 -B tb/mutant_apply.py drop_bit $(MUTANT_RTL) $(MUTANT_COPY)/rtl
	@if $(MAKE) --no-print-directory bench-bound BENCH_DIR=$(MUTANT_COPY)/bench PACKAGE=$(MUTANT_COPY)/rtl/xbar_pkg.sv \
	        BENCH_RTL="$(filter-out $(MUTANT_COPY)/rtl/xbar_pkg.sv,$(patsubst $(MUTANT_RTL)/%,$(MUTANT_COPY)/rtl/%,$(sort $(wildcard $(MUTANT_RTL)/*.sv)))) models/fakeregfile_64x64.sv" \
	        BENCH_TB="$(addprefix $(MUTANT_TB)/,xbar_tb_pkg.sv xbar_ref_model.sv xbar_linecard.sv xbar_apb_master.sv xbar_tb.sv)" \
	        BENCH_CHECKS=$(MUTANT_TB)/xbar_plane_checks.sv > $(MUTANT_COPY)/bench.log 2>&1; then \
	    echo "the counter run passed with bit 27 of input 6's drop counter stuck at 0"; exit 1; \
	fi
	@for log in $(MUTANT_COPY)/bench/bound/counters-vl.log $(MUTANT_COPY)/bench/bound/counters-sim.log; do \
	    grep -m 1 'DROPPED\[6\]' $$log || { echo "$$log: the run failed, but not on input 6's drop counter"; exit 1; }; \
	done
	@echo "survivor 8 caught by the counter run in both simulators"

# TWO INPUTS PER BUFFER
# Release 1.0's configuration, built from a copy of the package with the other value of the
# parameter, never the committed one. The starve run is here because only at two does the bound
# check hold that no head ever waits at the limit behind its partner's reservation, and the random
# run gives the figure at two beside the one at four.
bench-ipb2: $(BENCH_RTL) $(BENCH_TB) $(BENCH_CHECKS)
	mkdir -p $(BENCH_DIR)/ipb2
	sed 's/localparam int INPUTS_PER_BUFFER = 4;/localparam int INPUTS_PER_BUFFER = 2;/' rtl/xbar_pkg.sv > $(BENCH_DIR)/ipb2/xbar_pkg.sv
	grep -q 'INPUTS_PER_BUFFER = 2;' $(BENCH_DIR)/ipb2/xbar_pkg.sv
	printf '%s\n' $(BENCH_DIR)/ipb2/xbar_pkg.sv $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB) $(BENCH_CHECKS) > $(BENCH_DIR)/ipb2/plane.f
	@rm -f $(BENCH_DIR)/ipb2/*.failed
	@for run in $(IPB2_RUNS); do \
	  $(call bench_run,$(SIM_RUN) $(SIM_THREADS) $(SIM_FILE_LIST) $(BENCH_DIR)/ipb2/plane.f $(SIM_TOP) xbar_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/ipb2/$$run.log); \
	done
	@grep -h '^FIGURE\|^hotspot: output\|^starve\|^random destinations: outputs' $(BENCH_DIR)/ipb2/*.log
	@grep -h '^reservations' $(BENCH_DIR)/ipb2/starve.log
	@! ls $(BENCH_DIR)/ipb2/*.failed > /dev/null 2>&1

# LONG RUNS
# Runs far past the time budget of the sign-off's bench, in the simulator only. The drops run
# counts 2^27 drops on every input and takes about half an hour.
BENCH_LONG_RUNS := drops

bench-long: $(BENCH_DIR)/plane.f
	@mkdir -p $(BENCH_DIR)/long
	@rm -f $(BENCH_DIR)/long/*.failed
	@for run in $(BENCH_LONG_RUNS); do \
	  $(call bench_run,$(SIM_RUN) $(SIM_THREADS) $(SIM_FILE_LIST) $(BENCH_DIR)/plane.f $(SIM_TOP) xbar_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/long/$$run.log); \
	done
	@grep -h '^drops' $(BENCH_DIR)/long/drops.log
	@! ls $(BENCH_DIR)/long/*.failed > /dev/null 2>&1
