# OWN SIGN-OFF CHECKS
# The targets that the sign-off command does not measure. Each check prints one PASS or FAIL
# line with its figure and fails when it cannot run.
OWN          := $(BUILD)/own
OWN_MODELS   := $(OWN)/cells
OWN_THREADS  ?= 4
OWN_OPENROAD  = $(OPENROAD) -exit -no_init -threads $(OWN_THREADS)
OWN_SDC      := constraints/$(DESIGN)_func.sdc
OWN_CHAINS   ?= $(PNR)/scan_chains.txt

# The latest database of each kind, or the one named on the command line.
OWN_LAYOUT_DB ?= $(lastword $(wildcard $(PNR)/3_place_detail.odb $(PNR)/6_final.odb))
OWN_TREE_DB   ?= $(lastword $(wildcard $(PNR)/4_repair.odb $(PNR)/5_route.odb $(PNR)/6_final.odb))

OWN_NETLIST   := $(OWN)/$(notdir $(OWN_LAYOUT_DB:.odb=.v))

OWN_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OWN_RAMS := fakeram7_256x256 fakeram7_2048x39
OWN_RAM_MODELS := $(patsubst %,$(OWN)/models/%.v,$(OWN_RAMS))

.PHONY: own-checks own-checks-fail own-scan own-reset-x own-vt own-skew own-skew-ff own-outline own-power own-netlist

# An OpenROAD check passes only with exit status 0 and a PASS line.
define own_openroad
	@mkdir -p $(OWN)
	@$(3) $(OWN_OPENROAD) $(2) > $(OWN)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(OWN)/$(1).log || echo "FAIL $(1): no result, see $(OWN)/$(1).log"; \
	  [ $$status -eq 0 ] && grep -q '^PASS ' $(OWN)/$(1).log && ! grep -q '^FAIL ' $(OWN)/$(1).log
endef

# MODELS
# Cells from Liberty, and the kit's SRAM models without their specify blocks, which Icarus
# cannot parse, and with each write storing the word as written instead of ORing it in.
$(OWN_MODELS)/cells_liberty.v: scripts/cell_models.tcl
	@mkdir -p $(OWN_MODELS)
	MODEL_DIR=$(OWN_MODELS) $(YOSYS) -q -c scripts/cell_models.tcl

$(OWN)/models/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(@D)
	sed -e '/^ *specify/,/^ *endspecify/d' -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	grep -q '<= wd_in;' $@

# NETLIST
$(OWN_NETLIST): $(OWN_LAYOUT_DB) scripts/write_netlist.tcl
	@mkdir -p $(OWN)
	NETLIST_DB=$(OWN_LAYOUT_DB) NETLIST_OUT=$@ $(OPENROAD) -exit -no_init -threads 1 scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; echo "FAIL netlist: cannot write it from $(OWN_LAYOUT_DB)"; exit 1; }

own-netlist: $(OWN_NETLIST)

# SCAN SHIFT
own-scan: $(OWN_NETLIST) $(OWN_MODELS)/cells_liberty.v
	SCAN_NETLIST=$(OWN_NETLIST) SCAN_CHAINS=$(OWN_CHAINS) MODEL_DIR=$(OWN_MODELS) SCAN_DIR=$(OWN)/scan \
	  tclsh scripts/scan_shift.tcl

# RESET AND UNKNOWN VALUES
# Icarus, four states, from an all-unknown start.
OWN_RESET_RTL ?= $(OWN_RTL)

own-reset-x: $(OWN_MODELS)/cells_liberty.v $(OWN_RAM_MODELS)
	@mkdir -p $(OWN)/reset_x
	@iverilog -g2012 -o $(OWN)/reset_x/sim.vvp -s reset_x_tb -I rtl scripts/reset_x_tb.v $(OWN_RESET_RTL) \
	  $(OWN_RAM_MODELS) $(OWN_MODELS)/cells_clock_gate.v > $(OWN)/reset_x/build.log 2>&1 \
	  || { tail -5 $(OWN)/reset_x/build.log; echo "FAIL reset_x: Icarus did not build the bench"; exit 1; }
	@vvp -n $(OWN)/reset_x/sim.vvp > $(OWN)/reset_x/run.log 2>&1; status=$$?; \
	  grep -E '^unknown at' $(OWN)/reset_x/run.log | head -3; \
	  grep -E '^(PASS|FAIL) reset_x' $(OWN)/reset_x/run.log || echo "FAIL reset_x: no result, see $(OWN)/reset_x/run.log"; \
	  [ $$status -eq 0 ] && grep -q '^PASS reset_x' $(OWN)/reset_x/run.log

# THRESHOLD VOLTAGE, OUTLINE AND CLOCK SKEW
own-vt:
	$(call own_openroad,vt_share,scripts/check_vt_share.tcl,CHECK_DB=$(OWN_LAYOUT_DB))

own-outline:
	$(call own_openroad,outline,scripts/check_outline.tcl,CHECK_DB=$(OWN_LAYOUT_DB))

own-skew:
	$(call own_openroad,clock_skew,scripts/check_clock_skew.tcl,CHECK_DB=$(OWN_TREE_DB) CHECK_SDC=$(OWN_SDC))

# The same at FF, for the insertion delay that the top balances at the fast corner. It is a
# figure for the hand-off notes, not one of the own checks below.
own-skew-ff:
	$(call own_openroad,clock_skew_ff,scripts/check_clock_skew.tcl,CHECK_DB=$(OWN_TREE_DB) CHECK_SDC=$(OWN_SDC) CHECK_CORNER=FF)

# IDLE POWER
# The testbench's workload runs on the netlist with toggle coverage, since Verilator's own
# tracing does not build with the bench's forked processes. The bench prints the windows
# of full load and of idle, and further runs stop at their ends.
OWN_POWER       := $(OWN)/power
OWN_BENCH       := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
OWN_BENCH_ARGS  := +test=workload +period_ns=0.941
OWN_POWER_SCOPE ?= power_workload_top.bench.dut

# The C++ is compiled without optimization: at -Os the netlist's evaluation function alone
# takes about half an hour to compile, against minutes of simulation.
OWN_POWER_SOURCES := scripts/power_workload_top.v scripts/power_coverage.cpp

$(OWN_POWER)/sim: $(OWN_POWER_SOURCES) $(OWN_BENCH) $(OWN_NETLIST) $(OWN_MODELS)/cells_liberty.v $(OWN_RAM_MODELS)
	@mkdir -p $(OWN_POWER)
	@rm -rf $(OWN_POWER)/obj
	@verilator --binary --timing --coverage-toggle -Wno-fatal -j $(OWN_THREADS) --top-module power_workload_top \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -Mdir $(OWN_POWER)/obj -o $(abspath $@) $(OWN_POWER_SOURCES) $(OWN_BENCH) $(OWN_NETLIST) \
	  $(OWN_MODELS)/cells_liberty.v $(OWN_MODELS)/cells_clock_gate.v $(OWN_RAM_MODELS) > $(OWN_POWER)/build.log 2>&1 \
	  || { grep -m3 '%Error' $(OWN_POWER)/build.log; echo "FAIL idle_power: Verilator did not build the workload on the netlist"; exit 1; }

# The whole run must pass the bench, as on the RTL.
$(OWN_POWER)/full.dat: $(OWN_POWER)/sim
	@$(OWN_POWER)/sim $(OWN_BENCH_ARGS) +verilator+coverage+file+$@.new > $(OWN_POWER)/full.log 2>&1; \
	  last=$$(grep -v '^- \|^%' $(OWN_POWER)/full.log | tail -1); \
	  if [ "$$last" != "BENCH PASS" ] || [ ! -s $@.new ]; then \
	    echo "FAIL idle_power: the workload does not pass on the netlist: $$(grep -m1 'CHECK FAIL\|BENCH FAIL\|%Error' $(OWN_POWER)/full.log)"; exit 1; fi
	@mv $@.new $@

$(OWN_POWER)/windows.txt: $(OWN_POWER)/full.dat
	@for name in power_from_ns power_to_ns idle_from_ns idle_to_ns; do \
	  value=$$(sed -n "s/^FIGURE $$name //p" $(OWN_POWER)/full.log); \
	  [ -n "$$value" ] || { echo "FAIL idle_power: the workload printed no $$name"; exit 1; }; \
	  echo "$$name $$value"; \
	done > $@.new
	@pids=""; \
	for name in power_from_ns power_to_ns idle_from_ns; do \
	  stop=$$(sed -n "s/^$$name //p" $@.new); \
	  $(OWN_POWER)/sim $(OWN_BENCH_ARGS) +stop_ns=$$stop +verilator+coverage+file+$(OWN_POWER)/$$name.dat \
	    > $(OWN_POWER)/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for name in power_from_ns power_to_ns idle_from_ns; do \
	  grep -q '^STOPPED at' $(OWN_POWER)/$$name.log && [ -s $(OWN_POWER)/$$name.dat ] || failed=1; \
	done; \
	[ $$failed -eq 0 ] || { echo "FAIL idle_power: a run stopped at a window end failed, see $(OWN_POWER)/*_ns.log"; exit 1; }
	@mv $@.new $@

$(OWN_POWER)/load.activity $(OWN_POWER)/idle.activity: $(OWN_POWER)/windows.txt scripts/toggle_activity.tcl
	@window() { sed -n "s/^$$1 //p" $(OWN_POWER)/windows.txt; }; \
	tclsh scripts/toggle_activity.tcl $(OWN_POWER)/power_from_ns.dat $(OWN_POWER)/power_to_ns.dat \
	  $$(( $$(window power_to_ns) - $$(window power_from_ns) )) $(OWN_POWER_SCOPE) $(OWN_POWER)/load.activity \
	&& tclsh scripts/toggle_activity.tcl $(OWN_POWER)/idle_from_ns.dat $(OWN_POWER)/full.dat \
	  $$(( $$(window idle_to_ns) - $$(window idle_from_ns) )) $(OWN_POWER_SCOPE) $(OWN_POWER)/idle.activity \
	|| { echo "FAIL idle_power: the toggle counts could not be read"; exit 1; }

own-power: $(OWN_POWER)/load.activity $(OWN_POWER)/idle.activity
	$(call own_openroad,idle_power,scripts/check_idle_power.tcl,POWER_DB=$(OWN_LAYOUT_DB) POWER_SDC=$(OWN_SDC) POWER_LOAD_ACTIVITY=$(OWN_POWER)/load.activity POWER_IDLE_ACTIVITY=$(OWN_POWER)/idle.activity)

# ALL OWN CHECKS
# Every check runs, and the target fails if any of them failed.
OWN_CHECK_TARGETS := own-scan own-reset-x own-vt own-outline own-skew own-power check-pwr-outputs

own-checks:
	@failed=""; \
	for check in $(OWN_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED"

# SIGN-OFF
# The whole flow through GDS, the model's vectors for the bench runs, the sign-off command and
# the own checks. Every part runs, and the target fails if any part failed. Without a final
# database the sign-off and the own checks are counted as failed and not started: in f13 the
# own checks' prerequisites started the failed ECO stage again.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory final || failed="$$failed final"; \
	$(MAKE) --no-print-directory vectors || failed="$$failed vectors"; \
	if [ -n "$$failed" ] && [ "$${failed# final}" != "$$failed" ]; then \
	  echo "no final database: sign-off and own checks not run"; failed="$$failed signoff own-checks"; \
	else \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff || failed="$$failed signoff"; \
	  $(MAKE) --no-print-directory own-checks OWN_LAYOUT_DB=$(PNR)/6_final.odb OWN_TREE_DB=$(PNR)/6_final.odb \
	    || failed="$$failed own-checks"; \
	fi; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAILED:$$failed"; exit 1; fi

# BAD INPUTS
# Each check must fail on a corrupted copy under $(OWN)/bad. A demonstration passes only if
# the check failed for the planted reason. The power check is given the full-load activity
# as its idle activity.
OWN_BAD := $(OWN)/bad

define own_expect_failure
	@$(1) > $(OWN_BAD)/$(2).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|chain [0-9]+: FAIL)' $(OWN_BAD)/$(2).log; \
	  if [ $$status -eq 0 ]; then echo "$(2): the check passed a corrupted input"; exit 1; fi; \
	  grep -Eq '$(3)' $(OWN_BAD)/$(2).log || { echo "$(2): the check failed for another reason"; exit 1; }; \
	  echo "$(2): rejected as it must be"
endef

$(OWN_BAD)/%.odb: tests/cases/own_checks_corrupt.tcl
	@mkdir -p $(OWN_BAD)
	CORRUPT_KIND=$(firstword $(subst _, ,$*)) CORRUPT_FROM=$(if $(findstring skew,$*),$(OWN_TREE_DB),$(OWN_LAYOUT_DB)) CORRUPT_TO=$@ \
	  $(OPENROAD) -exit -no_init -threads 1 $< > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@grep '^corrupted' $@.log

# scan_in[2] tied low in a copy of the netlist, so chain 2 carries no pattern
$(OWN_BAD)/netlist.v: $(OWN_NETLIST)
	@mkdir -p $(OWN_BAD)
	sed "s/(\.A(scan_in\[2\]),/(.A(1'b0),/" $< > $@
	! cmp -s $< $@

# the reset of the miss flag dropped in a copy of the gating sequencer
$(OWN_BAD)/rtl/gating_sequencer.v: rtl/gating_sequencer.v
	@mkdir -p $(@D)
	sed '0,/target_miss <= 1.b0;/{/target_miss <= 1.b0;/d}' $< > $@
	! cmp -s $< $@

own-checks-fail: $(OWN_BAD)/vt.odb $(OWN_BAD)/outline.odb $(OWN_BAD)/skew.odb $(OWN_BAD)/netlist.v \
    $(OWN_BAD)/rtl/gating_sequencer.v $(OWN_MODELS)/cells_liberty.v $(OWN_RAM_MODELS) $(OWN_POWER)/load.activity
	$(call own_expect_failure,$(MAKE) --no-print-directory own-vt OWN=$(OWN_BAD)/vt_run OWN_LAYOUT_DB=$(OWN_BAD)/vt.odb,vt_share,^FAIL vt_share: SLVT)
	$(call own_expect_failure,$(MAKE) --no-print-directory own-outline OWN=$(OWN_BAD)/outline_run OWN_LAYOUT_DB=$(OWN_BAD)/outline.odb,outline,^FAIL outline_ratio)
	$(call own_expect_failure,$(MAKE) --no-print-directory own-skew OWN=$(OWN_BAD)/skew_run OWN_TREE_DB=$(OWN_BAD)/skew.odb,clock_skew,^FAIL clock_skew: [0-9.]+ ps)
	$(call own_expect_failure,$(MAKE) --no-print-directory own-reset-x OWN_RESET_RTL="$(filter-out rtl/gating_sequencer.v,$(OWN_RTL)) $(OWN_BAD)/rtl/gating_sequencer.v",reset_x,^unknown at .* pwr_miss x)
	$(call own_expect_failure,POWER_DB=$(OWN_LAYOUT_DB) POWER_SDC=$(OWN_SDC) POWER_LOAD_ACTIVITY=$(OWN_POWER)/load.activity POWER_IDLE_ACTIVITY=$(OWN_POWER)/load.activity $(OWN_OPENROAD) scripts/check_idle_power.tcl,idle_power,^FAIL idle_power: idle)
	$(call own_expect_failure,SCAN_NETLIST=$(OWN_BAD)/netlist.v SCAN_CHAINS=$(OWN_CHAINS) MODEL_DIR=$(OWN_MODELS) SCAN_DIR=$(OWN_BAD)/scan tclsh scripts/scan_shift.tcl,scan_shift,^chain 2: FAIL)
	$(MAKE) --no-print-directory check-pwr-outputs-fail
