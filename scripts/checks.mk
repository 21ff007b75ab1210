# Own checks of what the sign-off command does not measure

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 1

INSERTION_DB ?= $(BUILD_DIR)/final.odb
TM2_GDS ?= $(BUILD_DIR)/final.gds
POWER_DB ?= $(BUILD_DIR)/final.odb
XPROP_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_PATTERNS ?= 4
BIST_NETLIST ?= $(BUILD_DIR)/final.v
UTILIZATION_DB ?= $(BUILD_DIR)/final.odb
PORT_TIMING_DB ?= $(BUILD_DIR)/final.odb
ANTENNA_GDS ?= $(BUILD_DIR)/final.gds
ANTENNA_THREADS ?= 4

.PHONY: checks check-insertion port-timing check-tm2 check-antenna test-check-antenna check-power check-xprop check-scan check-bist check-utilization test-records

checks: check-insertion check-tm2 check-antenna check-power check-xprop check-scan check-bist check-utilization

# Stop with a clear line when a check's input is missing.
# Arguments: check name, input file.
define need_input
	@mkdir -p $(CHECKS_DIR)/$(1)
	@if [ ! -f $(2) ]; then echo "$(1): FAIL $(2) does not exist"; exit 1; fi
endef

# Give a simulation its netlist: a .v as it is, or the one written from a .odb.
# Arguments: check name, input file.
define netlist_of
	@if [[ $(2) == *.odb ]]; then \
	  echo "$(1): writing the netlist of $(2)"; \
	  CHECK_DB=$(2) CHECK_NETLIST=$(CHECKS_DIR)/$(1)/netlist.v $(CHECK_OPENROAD) scripts/write_netlist.tcl \
	    > $(CHECKS_DIR)/$(1)/netlist.log 2>&1 || { cat $(CHECKS_DIR)/$(1)/netlist.log; echo "$(1): FAIL cannot write the netlist"; exit 1; }; \
	else cp $(2) $(CHECKS_DIR)/$(1)/netlist.v; fi
	@$(PYTHON) scripts/sim_models.py $(CHECKS_DIR)/$(1)/models.v
endef

# Run a compiled Icarus simulation and judge its last line.
# Arguments: check name, plusargs.
define icarus_run
	@echo "$(1): simulating, log in $(CHECKS_DIR)/$(1)/run.log"
	@vvp -n $(CHECKS_DIR)/$(1)/sim.vvp $(2) > $(CHECKS_DIR)/$(1)/run.log 2>&1 || true
	@grep -v ': cycle ' $(CHECKS_DIR)/$(1)/run.log | grep -E '^(xprop|scan_shift|bist):' | tail -n 40
	@grep -E '^(xprop|scan_shift|bist): PASS' $(CHECKS_DIR)/$(1)/run.log > /dev/null || { echo "$(1): FAIL"; exit 1; }
	@echo "$(1): PASS"
endef

# Clock insertion delay, skew and clock slew, one session per corner
check-insertion: $(IO_RING_LIB)
	$(call need_input,check-insertion,$(INSERTION_DB))
	@status=0; \
	for corner in slow typ fast; do \
	  CHECK_DB=$(INSERTION_DB) CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS_DIR)/check-insertion $(CHECK_OPENROAD) scripts/check_insertion.tcl \
	    > $(CHECKS_DIR)/check-insertion/$$corner.log 2>&1 || status=1; \
	  grep '^check_insertion:' $(CHECKS_DIR)/check-insertion/$$corner.log || status=1; \
	  grep -q '^check_insertion: PASS' $(CHECKS_DIR)/check-insertion/$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-insertion: FAIL on $(INSERTION_DB)"; exit 1; fi; \
	echo "check-insertion: PASS at slow, typ and fast on $(INSERTION_DB)"

# Delays, transitions and slacks at the pads, one session per corner
port-timing:
	$(call need_input,port-timing,$(PORT_TIMING_DB))
	@status=0; \
	for corner in slow typ fast; do \
	  log=$(CHECKS_DIR)/port-timing/$$corner.log; \
	  echo "port-timing: corner $$corner, log in $$log"; \
	  if ! CHECK_DB=$(PORT_TIMING_DB) CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS_DIR)/port-timing $(CHECK_OPENROAD) scripts/port_timing.tcl \
	    > $$log 2>&1; then \
	    status=1; \
	    grep -q '^port_timing: FAIL' $$log || tail -n 5 $$log; \
	  fi; \
	  grep '^port_timing:' $$log || status=1; \
	  [ -f $(CHECKS_DIR)/port-timing/$$corner.txt ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "port-timing: FAIL on $(PORT_TIMING_DB)"; exit 1; fi; \
	echo "port-timing: slow, typ and fast of $(PORT_TIMING_DB) in $(CHECKS_DIR)/port-timing"

# TopMetal2 spacing beside wide lines (TM2.bR)
check-tm2:
	$(call need_input,check-tm2,$(TM2_GDS))
	@$(PYTHON) scripts/check_tm2.py $(TM2_GDS) --report $(CHECKS_DIR)/check-tm2/violations.txt || { echo "check-tm2: FAIL"; exit 1; }
	@echo "check-tm2: PASS"

# Antenna ratios of the GDS, with the macros' metal and gates, by a strict copy of the kit's
# antenna deck: a diode or driver protects only the metal through which it is joined
check-antenna:
	$(call need_input,check-antenna,$(ANTENNA_GDS))
	@python3 scripts/check_antenna.py $(ANTENNA_GDS) --top ctc_chip --out $(CHECKS_DIR)/check-antenna \
	  --threads $(ANTENNA_THREADS) || { echo "check-antenna: FAIL"; exit 1; }
	@echo "check-antenna: PASS"

# The antenna check on two small layouts: it must fail on a gate with a large plate and no
# diode, and pass the same gate with a diode joined on Metal1
test-check-antenna:
	@mkdir -p $(CHECKS_DIR)/test-antenna
	@$(PYTHON) tests/antenna/make_gds.py $(CHECKS_DIR)/test-antenna
	@if python3 scripts/check_antenna.py $(CHECKS_DIR)/test-antenna/bad.gds --top antenna_test \
	  --out $(CHECKS_DIR)/test-antenna/bad --threads 2; then \
	  echo "test-check-antenna: FAIL the check passed bad.gds"; exit 1; fi
	@python3 scripts/check_antenna.py $(CHECKS_DIR)/test-antenna/good.gds --top antenna_test \
	  --out $(CHECKS_DIR)/test-antenna/good --threads 2 || { echo "test-check-antenna: FAIL the check failed good.gds"; exit 1; }
	@echo "test-check-antenna: PASS"

# Power of the idle, quarter-load and full-load runs, gating and idle macro enables
check-power: $(IO_RING_LIB)
	$(call need_input,check-power,$(POWER_DB))
	@$(PYTHON) scripts/check_power.py $(POWER_DB) --out $(CHECKS_DIR)/check-power --jobs $(CHECK_THREADS) \
	  || { echo "check-power: FAIL"; exit 1; }
	@echo "check-power: PASS"

# Four-state reset of the netlist from all-X
check-xprop:
	$(call need_input,check-xprop,$(XPROP_NETLIST))
	$(call netlist_of,check-xprop,$(XPROP_NETLIST))
	@iverilog -g2012 -s xprop_tb -o $(CHECKS_DIR)/check-xprop/sim.vvp tests/xprop_tb.sv \
	  $(CHECKS_DIR)/check-xprop/netlist.v $(CHECKS_DIR)/check-xprop/models.v || { echo "check-xprop: FAIL cannot compile"; exit 1; }
	$(call icarus_run,check-xprop,)

# Scan shift through the eight chains, then capture patterns predicted from the cell library
check-scan:
	$(call need_input,check-scan,$(SCAN_NETLIST))
	$(call netlist_of,check-scan,$(SCAN_NETLIST))
	@$(PYTHON) scripts/scan_chains.py $(CHECKS_DIR)/check-scan/netlist.v --plusargs $(CHECKS_DIR)/check-scan/chains.args \
	  --capture $(CHECKS_DIR)/check-scan/patterns --liberty $(SCAN_LIBERTY) --patterns $(SCAN_PATTERNS) \
	  || { echo "check-scan: FAIL"; exit 1; }
	@iverilog -g2012 -s scan_shift_tb -o $(CHECKS_DIR)/check-scan/sim.vvp tests/scan_shift_tb.sv \
	  $(CHECKS_DIR)/check-scan/netlist.v $(CHECKS_DIR)/check-scan/models.v || { echo "check-scan: FAIL cannot compile"; exit 1; }
	$(call icarus_run,check-scan,$$(cat $(CHECKS_DIR)/check-scan/chains.args))

# Memory BIST of every macro port through the TAP
check-bist:
	$(call need_input,check-bist,$(BIST_NETLIST))
	$(call netlist_of,check-bist,$(BIST_NETLIST))
	@iverilog -g2012 -s bist_gate_tb -o $(CHECKS_DIR)/check-bist/sim.vvp tests/bist_gate_tb.sv \
	  $(CHECKS_DIR)/check-bist/netlist.v $(CHECKS_DIR)/check-bist/models.v || { echo "check-bist: FAIL cannot compile"; exit 1; }
	$(call icarus_run,check-bist,)

# Scan, memory BIST and four-state reset of one netlist, each timed, all run even after a failure
test-records:
	@mkdir -p $(CHECKS_DIR)/test-records
	@status=0; \
	for check in check-scan check-bist check-xprop; do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $(CHECKS_DIR)/test-records/$$check.log 2>&1; \
	  then result=PASS; else result=FAIL; status=1; fi; \
	  echo "test-records: $$check $$result in $$(( $$(date +%s) - start )) s, log in $(CHECKS_DIR)/test-records/$$check.log"; \
	done; \
	exit $$status

# Utilization of cells and macros over the core
check-utilization:
	$(call need_input,check-utilization,$(UTILIZATION_DB))
	@status=0; \
	CHECK_DB=$(UTILIZATION_DB) $(CHECK_OPENROAD) scripts/check_utilization.tcl \
	  > $(CHECKS_DIR)/check-utilization/run.log 2>&1 || status=$$?; \
	grep '^check_utilization:' $(CHECKS_DIR)/check-utilization/run.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^check_utilization: PASS' $(CHECKS_DIR)/check-utilization/run.log; then \
	  echo "check-utilization: FAIL on $(UTILIZATION_DB) (exit status $$status)"; exit 1; fi
	@echo "check-utilization: PASS"
