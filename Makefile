# Lazurite-CTC build

DESIGN := ctc
BUILD_DIR ?= build/$(DESIGN)
RTL_DIR ?= rtl
THREADS ?= 8
CLUSTERS_PER_CROSSING ?= 2
FUNC_SDC := constraints/ctc_func.sdc
SDC_FILE ?= $(FUNC_SDC)

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

export BUILD_DIR RTL_DIR SDC_FILE CLUSTERS_PER_CROSSING PDK_ROOT FLOW_HOME
export FLOW_THREADS := $(THREADS)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
KLAYOUT ?= klayout

LOGS := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps
SETTINGS := flow/scripts/settings.tcl

.PHONY: all synth floorplan scan pdn place cts grt route eco1 eco pin_eco final gds picture ci ci-model ci-function ci-place ci-early check-floorplan FORCE
all: place

# Flow stages
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/place.png
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
eco1: $(BUILD_DIR)/eco1.odb
eco: $(BUILD_DIR)/eco.odb
pin_eco: $(BUILD_DIR)/pin_eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
picture: $(BUILD_DIR)/place.png

# Write a content stamp of a stage's inputs, and touch it only when that content changes.
# Arguments: stamp file, input files, settings that are not files.
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(BUILD_DIR)/reports
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "make: inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Run one stage's tool with its log, time it, and fail on an error line. A script names an
# error that it has worked around on a line 'handled: TEXT'.
# Arguments: stage name, command.
define run_stage
	@echo "make: $(1) started, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -n 30 $(LOGS)/$(1).log; echo "make: $(1) failed"; exit 1; fi; \
	if grep -E '^\[ERROR|^ERROR:|^Error:' $(LOGS)/$(1).log | grep -v -F -f <(sed -n 's/^handled: //p' $(LOGS)/$(1).log); then \
	  echo "make: $(1) logged an error"; exit 1; fi; \
	echo "$$(( $$(date +%s) - start ))" > $(LOGS)/$(1).seconds; \
	echo "make: $(1) finished in $$(cat $(LOGS)/$(1).seconds) s"
endef

TOOLS := $(shell $(YOSYS) -V) $(shell openroad -version 2>/dev/null)

# Print the settings that a stage reads, so that a change elsewhere in the file leaves it alone.
# The thread count changes no result and is left out.
settings = $(shell echo 'source $(SETTINGS); unset design(threads); foreach group {design kit $(1)} {puts [lsort -stride 2 -index 0 [array get $$group]]}' | tclsh)

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$@,$(sort $(wildcard $(RTL_DIR)/*.sv)) flow/scripts/synth.tcl,$(CLUSTERS_PER_CROSSING) $(TOOLS) $(call settings,synth))

$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sha
	$(call run_stage,synth,$(YOSYS) -c flow/scripts/synth.tcl)
	@grep '^synth:' $(LOGS)/synth.log

$(STAMPS)/floorplan.sha: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$@,$< flow/scripts/floorplan.tcl flow/scripts/netlist.tcl flow/scripts/timing.tcl,$(TOOLS) $(call settings,floorplan route scan spare))

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan,$(OPENROAD) flow/scripts/floorplan.tcl)
	@grep '^floorplan:' $(LOGS)/floorplan.log

$(STAMPS)/scan.sha: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,$@,$< flow/scripts/scan.tcl flow/scripts/netlist.tcl flow/scripts/timing.tcl,$(TOOLS) $(call settings,scan))

$(BUILD_DIR)/scan.odb: $(STAMPS)/scan.sha
	$(call run_stage,scan,$(OPENROAD) flow/scripts/scan.tcl)
	@grep '^scan:' $(LOGS)/scan.log

$(STAMPS)/pdn.sha: $(BUILD_DIR)/scan.odb FORCE
	$(call stamp,$@,$< flow/scripts/pdn.tcl flow/scripts/netlist.tcl,$(TOOLS) $(call settings,floorplan pdn))

$(BUILD_DIR)/pdn.odb: $(STAMPS)/pdn.sha
	$(call run_stage,pdn,$(OPENROAD) flow/scripts/pdn.tcl)

$(STAMPS)/place.sha: $(BUILD_DIR)/pdn.odb $(SDC_FILE) FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(wildcard constraints/*) flow/scripts/place.tcl flow/scripts/report.tcl flow/scripts/stitch.tcl flow/scripts/netlist.tcl flow/scripts/timing.tcl,$(TOOLS) $(call settings,synth scan place route))

$(BUILD_DIR)/place.odb: $(STAMPS)/place.sha
	$(call run_stage,place,$(OPENROAD) flow/scripts/place.tcl)
	@grep -E '^stitch: chain' $(LOGS)/place.log
	$(call run_stage,place_report,$(OPENROAD) flow/scripts/report.tcl)
	@grep -E '^(place:|Design area)' $(LOGS)/place_report.log

# Stages after placement report timing in a fresh session of their own
LAYOUT_SCRIPTS := flow/scripts/netlist.tcl flow/scripts/timing.tcl flow/scripts/clocks.tcl flow/scripts/layout_report.tcl

$(STAMPS)/cts.sha: $(BUILD_DIR)/place.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(wildcard constraints/*) flow/scripts/cts.tcl $(LAYOUT_SCRIPTS),$(TOOLS) $(call settings,synth floorplan scan cts))

$(BUILD_DIR)/cts.odb: $(STAMPS)/cts.sha
	$(call run_stage,cts,$(OPENROAD) flow/scripts/cts.tcl)
	@grep '^cts:' $(LOGS)/cts.log
	$(call run_stage,cts_report,REPORT_STAGE=cts $(OPENROAD) flow/scripts/layout_report.tcl)
	@grep '^cts:' $(LOGS)/cts_report.log

$(STAMPS)/grt.sha: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(wildcard constraints/*) flow/scripts/grt.tcl flow/scripts/diodes.tcl $(LAYOUT_SCRIPTS),$(TOOLS) $(call settings,synth place cts route global_route))

$(BUILD_DIR)/grt.odb: $(STAMPS)/grt.sha
	$(call run_stage,grt,$(OPENROAD) flow/scripts/grt.tcl)
	@grep '^grt:' $(LOGS)/grt.log

$(STAMPS)/route.sha: $(BUILD_DIR)/grt.odb FORCE
	$(call stamp,$@,$< flow/scripts/drt.tcl flow/scripts/timing.tcl,$(TOOLS) $(call settings,route global_route detail_route))

$(BUILD_DIR)/route.odb: $(STAMPS)/route.sha
	$(call run_stage,route,$(OPENROAD) flow/scripts/drt.tcl)
	@grep '^route:' $(LOGS)/route.log

# Two rounds of timing ECO, each in a session of its own: the first balances the routed
# clock trees again and repairs, the second repairs what the first one's routes left
$(STAMPS)/eco1.sha: $(BUILD_DIR)/route.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(wildcard constraints/*) flow/scripts/eco.tcl flow/scripts/diodes.tcl $(LAYOUT_SCRIPTS),$(TOOLS) $(call settings,synth place cts route global_route detail_route eco))

$(BUILD_DIR)/eco1.odb: $(STAMPS)/eco1.sha
	$(call run_stage,eco1,ECO_ROUND=1 $(OPENROAD) flow/scripts/eco.tcl)
	@grep '^eco:' $(LOGS)/eco1.log

$(STAMPS)/eco.sha: $(BUILD_DIR)/eco1.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(wildcard constraints/*) flow/scripts/eco.tcl flow/scripts/diodes.tcl $(LAYOUT_SCRIPTS),$(TOOLS) $(call settings,synth place cts route global_route detail_route eco))

$(BUILD_DIR)/eco.odb: $(STAMPS)/eco.sha
	$(call run_stage,eco,ECO_ROUND=2 $(OPENROAD) flow/scripts/eco.tcl)
	@grep '^eco:' $(LOGS)/eco.log

# Antenna ECO on the routed chip: a buffer beside each macro input that the strict antenna
# check lists in pin_eco(pins)
$(STAMPS)/pin_eco.sha: $(BUILD_DIR)/eco.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(wildcard constraints/*) flow/scripts/pin_eco.tcl flow/scripts/diodes.tcl $(LAYOUT_SCRIPTS),$(TOOLS) $(call settings,synth place cts route global_route detail_route eco pin_eco))

$(BUILD_DIR)/pin_eco.odb: $(STAMPS)/pin_eco.sha
	$(call run_stage,pin_eco,$(OPENROAD) flow/scripts/pin_eco.tcl)
	@grep '^pin_eco:' $(LOGS)/pin_eco.log

$(STAMPS)/final.sha: $(BUILD_DIR)/pin_eco.odb FORCE
	$(call stamp,$@,$< $(SDC_FILE) $(wildcard constraints/*) flow/scripts/finish.tcl $(LAYOUT_SCRIPTS),$(TOOLS) $(call settings,finish))

$(BUILD_DIR)/final.odb: $(STAMPS)/final.sha
	$(call run_stage,final,$(OPENROAD) flow/scripts/finish.tcl)
	@grep '^final:' $(LOGS)/final.log
	$(call run_stage,final_report,REPORT_STAGE=final $(OPENROAD) flow/scripts/layout_report.tcl)
	@grep '^final:' $(LOGS)/final_report.log

# Stream the GDS with the kit's cell, pad and SRAM layouts, add the seal ring and Activ fill,
# then fill the metals with the kit's own script
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT := KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2 $(KLAYOUT) -n sg13g2 -zz

$(STAMPS)/gds.sha: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,$@,$< $(BUILD_DIR)/final.def flow/scripts/gds.py,$(shell $(KLAYOUT) -v))

$(BUILD_DIR)/final.gds: $(STAMPS)/gds.sha
	$(call run_stage,gds,$(KLAYOUT_KIT) -rd build=$(BUILD_DIR) -r flow/scripts/gds.py)
	@grep '^gds:' $(LOGS)/gds.log
	$(call run_stage,fill,$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd output_file=$@ -rd no_activ $(BUILD_DIR)/final_unfilled.gds)
	@grep -E '^(Start|Filling)' $(LOGS)/fill.log

# Picture of the placed chip for the README
$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb scripts/layout_picture.py
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def_file=$(BUILD_DIR)/place.def -rd png_file=$@ \
	  -r scripts/layout_picture.py > $(LOGS)/picture.log 2>&1 || { cat $(LOGS)/picture.log; exit 1; }
	@tail -n 1 $(LOGS)/picture.log

# Picture of the routed chip
$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.odb scripts/layout_picture.py
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def_file=$(BUILD_DIR)/final.def -rd png_file=$@ -rd routed=1 \
	  -r scripts/layout_picture.py > $(LOGS)/final_picture.log 2>&1 || { cat $(LOGS)/final_picture.log; exit 1; }
	@tail -n 1 $(LOGS)/final_picture.log

# The pad ring's corner and filler cells, which no corner view of the pads holds, in a Liberty
# of their own, written from the kit's dummy pad library without its untimed pad cells, so
# that each cell of the layout has one definition at each corner
IO_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
IO_RING_LIB := $(BUILD_DIR)/lib/sg13g2_io_ring_cells.lib
export CHECK_IO_RING_LIB := $(IO_RING_LIB)

.PHONY: io-ring-lib
io-ring-lib: $(IO_RING_LIB)
$(IO_RING_LIB): scripts/io_ring_lib.py
	@mkdir -p $(dir $@)
	python3 scripts/io_ring_lib.py $(IO_LIB_DIR)/sg13g2_io_dummy.lib $@ $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	  $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# Sign-off: the flow from the checkout to GDS, the whole sign-off run on it, the own
# checks and the hand-off views. Every part runs before the target fails, so that one report
# shows every miss. The own checks and the port timing report run beside the sign-off run,
# CHECK_JOBS at a time, with their output in one log that is printed when they end. The views
# follow both, since they compare the GDS that sign-off judged.
SIGNOFF_OUT ?= build/signoff/ctc
SIGNOFF_ARGS ?=
CHECK_JOBS ?= 4

.PHONY: signoff signoff-run
signoff: gds $(BUILD_DIR)/final.png
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	echo "make: own checks run beside the sign-off run, log in $(CHECKS_DIR)/checks.log"; \
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) checks port-timing > $(CHECKS_DIR)/checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	python3 scripts/check_pending.py $(SIGNOFF_OUT)/report.json || status=1; \
	wait $$checks || status=1; \
	cat $(CHECKS_DIR)/checks.log; \
	$(MAKE) --no-print-directory views || status=1; \
	if [ $$status -ne 0 ]; then echo "make: signoff found misses, see $(SIGNOFF_OUT)/report.json and $(CHECKS_DIR)"; exit 1; fi; \
	echo "make: signoff passed"

signoff-run: $(IO_RING_LIB)
	$(SIGNOFF) run signoff/ctc.toml -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Continuous integration: the model and cases, the antenna check's test, the function checks, the flow
# through placement with its floorplan checks, and the early sign-off run
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

ci: ci-model test-check-antenna ci-function ci-place ci-early

ci-model:
	python3 model/test_model.py
	python3 model/make_cases.py --check
	python3 scripts/check_pending.py tests/pending/open_tdo.json
	@for report in open_data_net no_electrical; do \
	  if python3 scripts/check_pending.py tests/pending/$$report.json; then \
	    echo "make: check_pending passed the bad report $$report"; exit 1; fi; \
	done

ci-function: $(IO_RING_LIB)
	$(SIGNOFF) run signoff/ctc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

ci-early: ci-place $(IO_RING_LIB)
	$(SIGNOFF) run signoff/ctc.toml -D build=$(BUILD_DIR) --early $(BUILD_DIR)/place.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

ci-place: place check-floorplan
	@echo "make: checking the constraints in $(LOGS)/place_report.log"
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(LOGS)/place_report.log; then \
	  echo "make: a constraint matches nothing"; exit 1; fi
	python3 scripts/setup_report.py $(BUILD_DIR)/reports/place_check_setup.rpt
	@echo "make: ci-place passed"

check-floorplan: $(BUILD_DIR)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

FORCE:

# Own checks of what the sign-off command does not measure
include scripts/checks.mk
include scripts/views.mk
