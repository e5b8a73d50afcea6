# PROTOCOL MODELS
# The variants in build/model are generated from the two committed models by sed, one per
# INPUTS_PER_BUFFER value and seeded fault, and are never edited by hand. The committed models
# are the design's, at 4, and the variants at 2 are release 1.0's. Rumur itself is not
# installed here.

MODEL_SRC := model
MODEL_OUT := build/model
MODEL_TIMEOUT := 300
MODEL_THREADS := 4
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16
RUMUR := rumur

MODEL_RUNS := \
  credit_messages_ipb2 \
  credit_messages_ipb4 \
  credit_pipeline_ipb2 \
  credit_pipeline_ipb4

MODEL_FAULTS := \
  credit_messages_ipb2_fault1 \
  credit_messages_ipb4_fault1 \
  credit_messages_ipb2_fault2 \
  credit_messages_ipb4_fault2 \
  credit_messages_ipb2_fault3 \
  credit_messages_ipb2_fault4 \
  credit_messages_ipb4_fault4 \
  credit_messages_ipb2_fault5 \
  credit_messages_ipb2_fault6 \
  credit_messages_ipb4_fault6 \
  credit_pipeline_ipb2_fault1 \
  credit_pipeline_ipb4_fault1 \
  credit_pipeline_ipb2_fault2 \
  credit_pipeline_ipb4_fault2 \
  credit_pipeline_ipb2_fault3

# Expected report of each fault run
EXPECT_credit_messages_ipb2_fault1 := invariant "crosspoint count within 0..2" failed
EXPECT_credit_messages_ipb4_fault1 := invariant "crosspoint count within 0..2" failed
EXPECT_credit_messages_ipb2_fault2 := invariant "link credit conservation" failed
EXPECT_credit_messages_ipb4_fault2 := invariant "link credit conservation" failed
EXPECT_credit_messages_ipb2_fault3 := invariant "link credit conservation" failed
EXPECT_credit_messages_ipb2_fault4 := invariant "no cell taken in for an output out of service" failed
EXPECT_credit_messages_ipb4_fault4 := invariant "no cell taken in for an output out of service" failed
EXPECT_credit_messages_ipb2_fault5 := invariant "link credit conservation" failed
EXPECT_credit_messages_ipb2_fault6 := invariant "link credit conservation" failed
EXPECT_credit_messages_ipb4_fault6 := invariant "link credit conservation" failed
EXPECT_credit_pipeline_ipb2_fault1 := invariant "crosspoint count within 0..2" failed
EXPECT_credit_pipeline_ipb4_fault1 := invariant "crosspoint count within 0..2" failed
EXPECT_credit_pipeline_ipb2_fault2 := output idle for a cycle while the next cell of the buffer is ready
EXPECT_credit_pipeline_ipb4_fault2 := output idle for a cycle while the next cell of the buffer is ready
EXPECT_credit_pipeline_ipb2_fault3 := watched queue head not served within the bound

.PHONY: model model-faults

model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.pass)

model-faults: $(MODEL_FAULTS:%=$(MODEL_OUT)/%.found)

# VARIANTS
# The name gives the model, the INPUTS_PER_BUFFER value and the fault (0 if absent).
$(MODEL_OUT)/%.m: $(MODEL_SRC)/credit_messages.m $(MODEL_SRC)/credit_pipeline.m
	@mkdir -p $(MODEL_OUT)
	name=$*; \
	source=$(MODEL_SRC)/$${name%%_ipb*}.m; \
	rest=$${name#*_ipb}; \
	ipb=$${rest%%_*}; \
	fault=0; \
	case $$rest in *_fault*) fault=$${rest#*_fault};; esac; \
	sed -e "s/^  INPUTS_PER_BUFFER: 4;/  INPUTS_PER_BUFFER: $$ipb;/" \
	    -e "s/^  FAULT: 0;/  FAULT: $$fault;/" $$source > $@.tmp; \
	grep -q "^  INPUTS_PER_BUFFER: $$ipb;" $@.tmp; \
	grep -q "^  FAULT: $$fault;" $@.tmp; \
	mv $@.tmp $@

# VERIFIERS
$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# RUNS
# A run passes only with exit status 0 and the verifier's own "No error found". A time-out, a
# crash, a deadlock or any failed property fails the target.
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.verifier
	rm -f $@
	/usr/bin/time -f "wall %e s, peak %M KB" timeout $(MODEL_TIMEOUT) $(abspath $<) > $(MODEL_OUT)/$*.log 2>&1 || \
	  { status=$$?; tail -n 40 $(MODEL_OUT)/$*.log; echo "model $* failed (status $$status)"; exit 1; }
	grep -q "No error found" $(MODEL_OUT)/$*.log
	grep -E "states, .* rules fired|wall" $(MODEL_OUT)/$*.log | tee $@

# A fault run must stop with the expected report, within the time-out.
$(MODEL_OUT)/%.found: $(MODEL_OUT)/%.verifier
	rm -f $@
	status=0; timeout $(MODEL_TIMEOUT) $(abspath $<) > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	  echo "fault $* not found (status $$status)"; exit 1; \
	fi
	grep -F -q '$(EXPECT_$*)' $(MODEL_OUT)/$*.log || { echo "fault $*: expected '$(EXPECT_$*)'"; exit 1; }
	grep -F '$(EXPECT_$*)' $(MODEL_OUT)/$*.log | head -n 1 | tee $@
	grep -E "states, .* rules fired" $(MODEL_OUT)/$*.log | tee -a $@

.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.verifier
