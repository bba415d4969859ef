# SYNTHESIS
SYNTH       ?= $(BUILD)/synth
SYNTH_INPUT := $(sort $(wildcard rtl/* design.json)) flow/synth.tcl
YOSYS       ?= yosys
STA         ?= sta

.PHONY: synth synth-timing FORCE

synth: $(SYNTH)/$(DESIGN).synth.v

# The stamp changes only when the sources change, so a fresh checkout or a touched file
# does not start a new synthesis.
$(SYNTH)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH)/$(DESIGN).synth.v: $(SYNTH)/sources.sha256
	@rm -f $@ $(SYNTH)/summary.txt $(SYNTH)/stat.txt $(SYNTH)/stat.json $(SYNTH)/units.txt
	@echo "yosys flow/synth.tcl -> $@"
	@SYNTH_DIR=$(SYNTH) TMPDIR=/tmp TERM=xterm $(YOSYS) -c flow/synth.tcl -l $(SYNTH)/synth.log > /dev/null \
	  || { tail -25 $(SYNTH)/synth.log; echo "FAILED synthesis, see $(SYNTH)/synth.log"; exit 1; }
	@cat $(SYNTH)/summary.txt

synth-timing: $(SYNTH)/$(DESIGN).synth.v
	SYNTH_DIR=$(SYNTH) $(STA) -no_splash -exit flow/synth_timing.tcl > $(SYNTH)/timing_func.rpt 2>&1
	@grep -E '^(tns|wns|worst slack|setup violations|hold violations)' $(SYNTH)/timing_func.rpt

FORCE:

# PWR_ OUTPUTS
# The power controller may take pwr_busy from a single asynchronous sample, so every pwr_ pin
# must come from one register through buffers, gated at most by the synchronized core reset.
# The planted netlist decodes pwr_busy from three state bits and must be rejected for it.
PWR_NETLIST ?= $(SYNTH)/$(DESIGN).synth.v
PWR_LIBS    := $(wildcard $(foreach unit,AO INVBUF OA SIMPLE SEQ,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(unit)_*VT_SS_*.lib*)) \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib

.PHONY: check-pwr-outputs check-pwr-outputs-fail

check-pwr-outputs: $(PWR_NETLIST)
	$(PYTHON) scripts/check_pwr_outputs.py $(PWR_NETLIST) $(PWR_LIBS)

check-pwr-outputs-fail:
	@$(PYTHON) scripts/check_pwr_outputs.py tests/cases/pwr_outputs_decode.v $(PWR_LIBS) > $(BUILD)/pwr_outputs_decode.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/pwr_outputs_decode.log; \
	  if [ $$status -eq 0 ]; then echo "pwr_outputs: the check passed the planted decode"; exit 1; fi; \
	  grep -q '^FAIL pwr_busy: 3 registers' $(BUILD)/pwr_outputs_decode.log || { echo "pwr_outputs: the check failed for another reason"; exit 1; }; \
	  echo "pwr_outputs: rejected as it must be"
