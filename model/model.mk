# Reference models and model checks

MODEL_BUILD ?= build/model
PYTHON ?= python3
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

MURPHI_MODELS := stamp_flow bank_pipeline

# Broken variants, each with the errors that its checker may report first.
# With two threads the first error found can differ from run to run.
MURPHI_BROKEN := stamp_flow_v1 bank_pipeline_v1 bank_pipeline_v2 bank_pipeline_v3 \
  bank_pipeline_v4 bank_pipeline_v5 bank_pipeline_v6 bank_pipeline_v7
stamp_flow_v1_ERROR := pass read a bank before every stamp of the frame was written
bank_pipeline_v1_ERROR := a write lost an update of its word|modify used a read that collided
bank_pipeline_v2_ERROR := engine read collided with a write of its word|engine read a count
bank_pipeline_v3_ERROR := modify used a read that collided with a write of its word

# Memory test of release 1.1
bank_pipeline_v4_ERROR := first read of an element met the last write of the element before
bank_pipeline_v5_ERROR := test read met the write of its own word on one edge
bank_pipeline_v6_ERROR := test read returned a forwarded word
bank_pipeline_v7_ERROR := memory test ran with a stamp in the pipeline

.SECONDARY:

.PHONY: model model-reference model-throughput model-murphi model-broken

model: model-reference model-throughput model-murphi model-broken

$(MODEL_BUILD):
	mkdir -p $@

model-reference: | $(MODEL_BUILD)
	$(PYTHON) model/flim_model.py --self-test
	$(PYTHON) model/flim_model.py --sweep | tee $(MODEL_BUILD)/error_sweep.txt
	$(PYTHON) model/flim_model.py --mem-table | tee $(MODEL_BUILD)/mem_test_faults.txt

model-throughput: | $(MODEL_BUILD)
	$(PYTHON) model/throughput.py | tee $(MODEL_BUILD)/throughput.txt

# Build a broken variant by changing its VARIANT constant
$(MODEL_BUILD)/%.m: $(MURPHI_MODELS:%=model/%.m) | $(MODEL_BUILD)
	sed 's/^  VARIANT: 0;/  VARIANT: $(lastword $(subst _v, ,$*));/' \
	  model/$(firstword $(subst _v, ,$*)).m > $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A checker that runs past the time-out fails
model-murphi: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.checker)
	@for name in $(MURPHI_MODELS); do \
	  echo "model check $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.checker > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 'State Space Explored' $(MODEL_BUILD)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "FAIL $$name (exit $$status), see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "ok   $$name"; \
	done

# Each broken variant must fail with its own error
model-broken: $(MURPHI_BROKEN:%=$(MODEL_BUILD)/%.checker)
	@for name in $(MURPHI_BROKEN); do \
	  echo "model check $$name, expected to fail"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.checker > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  case $$name in \
	    stamp_flow_v1) expected='$(stamp_flow_v1_ERROR)';; \
	    bank_pipeline_v1) expected='$(bank_pipeline_v1_ERROR)';; \
	    bank_pipeline_v2) expected='$(bank_pipeline_v2_ERROR)';; \
	    bank_pipeline_v3) expected='$(bank_pipeline_v3_ERROR)';; \
	    bank_pipeline_v4) expected='$(bank_pipeline_v4_ERROR)';; \
	    bank_pipeline_v5) expected='$(bank_pipeline_v5_ERROR)';; \
	    bank_pipeline_v6) expected='$(bank_pipeline_v6_ERROR)';; \
	    bank_pipeline_v7) expected='$(bank_pipeline_v7_ERROR)';; \
	  esac; \
	  if [ $$status -ne 1 ] || ! grep -qE "$$expected" $(MODEL_BUILD)/$$name.log; then \
	    echo "FAIL $$name did not report: $$expected (exit $$status)"; exit 1; \
	  fi; \
	  echo "ok   $$name reports: $$(grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
