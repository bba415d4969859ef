# TESTBENCH
BENCH_DIR    := $(BUILD)/bench
BENCH_TOP    := ldpc_engine_tb
BENCH_SOURCE := tb/ldpc_engine_tb.sv
BENCH_JOBS   := 4
BENCH_PLUSARGS ?=
# The probes reach inside the design, which sign-off's bench must not, so only make builds them.
BENCH_DEFINES ?= -DBENCH_PROBES
KIT_VERILOG  := $(FLOW_HOME)/platforms/asap7/verilog

# design files and run list from design.json once it exists
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(DESIGN_FILES)),)
DESIGN_FILES := $(wildcard rtl/*.v)
endif
DESIGN_INC   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))' 2>/dev/null || echo rtl)
BENCH_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null || echo 0.941)
# runs are separated by semicolons, since a run may name several tests (+test=NAME,NAME)
BENCH_DEFAULT_RUNS := +test=workload;+test=groups;+test=small;+test=slack;+test=descriptors;+test=core_reset;+test=cfg_reset;+test=realign;+test=registers,cuts;+test=small +seed=2;+test=descriptors,core_reset,cfg_reset,registers,ticks,rate_change,short_stream +period_ns=3.764;+test=realign,descriptors,core_reset,cfg_reset,registers,ticks,rate_change +seed=3 +period_ns=1.882

# LOCAL MODELS
# The RTL instantiates the kit's clock-gate cell, whose model the kit provides.
BENCH_MODELS ?= $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_RAMS     := $(sort $(shell grep -ho 'fakeram7_[0-9]*x[0-9]*' $(DESIGN_FILES) /dev/null))
RAM_MODELS   := $(patsubst %,$(BENCH_DIR)/models/%.v,$(KIT_RAMS))

.PHONY: bench bench-run bench-build regress

# The kit's model ORs each write into the old word, so the local copy stores the word as written.
$(BENCH_DIR)/models/%.v: $(KIT_VERILOG)/%.v
	mkdir -p $(dir $@)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	grep -q '<= wd_in;' $@

$(BENCH_DIR)/$(BENCH_TOP): $(BENCH_SOURCE) $(DESIGN_FILES) $(BENCH_MODELS) $(RAM_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module $(BENCH_TOP) $(BENCH_DEFINES) \
	  -Mdir $(BENCH_DIR)/obj -o $(abspath $@) $(addprefix -I,$(DESIGN_INC)) \
	  $(BENCH_SOURCE) $(DESIGN_FILES) $(BENCH_MODELS) $(RAM_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_DIR)/$(BENCH_TOP)

$(BENCH_DIR)/runs.txt: FORCE_RUNS
	mkdir -p $(BENCH_DIR)
	@$(PYTHON) -c 'import json,sys; \
	  runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	  print("\n".join(runs))' > $@ 2>/dev/null \
	  || echo '$(BENCH_DEFAULT_RUNS)' | tr ';' '\n' > $@

.PHONY: FORCE_RUNS
FORCE_RUNS:

bench: vectors $(BENCH_DIR)/$(BENCH_TOP) $(BENCH_DIR)/runs.txt
	mkdir -p $(BENCH_DIR)/logs
	@failed=0; start=$$(date +%s.%N); \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  t0=$$(date +%s.%N); \
	  $(BENCH_DIR)/$(BENCH_TOP) $$args $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v '^- \|^%' $$log | tail -1); \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$t1 - $$t0 }"); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$name ($$seconds s)"; \
	  else \
	    failed=1; \
	    echo "FAIL $$name ($$seconds s): $$(grep -m1 'CHECK FAIL\|BENCH FAIL\|%Error' $$log)"; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench total $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
	exit $$failed

TEST ?= workload
SEED ?= 1
bench-run: vectors $(BENCH_DIR)/$(BENCH_TOP)
	mkdir -p $(BENCH_DIR)/logs
	$(BENCH_DIR)/$(BENCH_TOP) +test=$(TEST) +seed=$(SEED) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD) | tee $(BENCH_DIR)/logs/$(TEST).log
	grep -v '^- \|^%' $(BENCH_DIR)/logs/$(TEST).log | tail -1 | grep -qx 'BENCH PASS'

# REGRESSION
# Both graphs at all 51 lifting sizes, each case decoded once at every group setting. It runs
# outside CI, for about half an hour.
REGRESS_VECTORS := $(REGRESS_DIR)/vectors
regress: regress-vectors $(BENCH_DIR)/$(BENCH_TOP)
	mkdir -p $(BENCH_DIR)/regress
	@failed=0; count=0; \
	for path in $(REGRESS_VECTORS)/*.tb.hex; do \
	  name=$$(basename $$path .tb.hex); \
	  log=$(BENCH_DIR)/regress/$$name.log; \
	  $(BENCH_DIR)/$(BENCH_TOP) +test=case +case=$$name +vectors=$(REGRESS_VECTORS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  count=$$((count + 1)); \
	  if [ "$$(grep -v '^- \|^%' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name: $$(grep -m1 'CHECK FAIL\|BENCH FAIL\|%Error' $$log)"; \
	  fi; \
	done; \
	echo "regress: $$failed of $$count cases failed"; \
	[ $$count -gt 0 ] && [ $$failed -eq 0 ]
