# Lazurite-CTC build

DESIGN := ctc
BUILD_DIR ?= build/$(DESIGN)
RTL_DIR ?= rtl
THREADS ?= 4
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

.PHONY: all synth floorplan scan pdn place picture ci ci-model ci-function ci-place ci-early check-floorplan FORCE
all: place

# Flow stages
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/place.png
picture: $(BUILD_DIR)/place.png

# Write a content stamp of a stage's inputs, and touch it only when that content changes.
# Arguments: stamp file, input files, settings that are not files.
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(BUILD_DIR)/reports
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "make: inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Run one stage's tool with its log, time it, and fail on an error line
# Arguments: stage name, command.
define run_stage
	@echo "make: $(1) started, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -n 30 $(LOGS)/$(1).log; echo "make: $(1) failed"; exit 1; fi; \
	if grep -E '^\[ERROR|^ERROR:|^Error:' $(LOGS)/$(1).log; then echo "make: $(1) logged an error"; exit 1; fi; \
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
	$(call stamp,$@,$< flow/scripts/floorplan.tcl flow/scripts/netlist.tcl flow/scripts/timing.tcl,$(TOOLS) $(call settings,floorplan route scan))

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

# Picture of the placed chip for the README
$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb scripts/layout_picture.py
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def_file=$(BUILD_DIR)/place.def -rd png_file=$@ \
	  -r scripts/layout_picture.py > $(LOGS)/picture.log 2>&1 || { cat $(LOGS)/picture.log; exit 1; }
	@tail -n 1 $(LOGS)/picture.log

# Continuous integration: the model and cases, the function checks, the flow
# through placement with its floorplan checks, and the early sign-off run
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

ci: ci-model ci-function ci-place ci-early

ci-model:
	python3 model/test_model.py
	python3 model/make_cases.py --check

ci-function:
	$(SIGNOFF) run signoff/ctc.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

ci-early: ci-place
	$(SIGNOFF) run signoff/ctc.toml --early $(BUILD_DIR)/place.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

ci-place: place check-floorplan
	@echo "make: checking the constraints in $(LOGS)/place_report.log"
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(LOGS)/place_report.log; then \
	  echo "make: a constraint matches nothing"; exit 1; fi
	@if [ -s $(BUILD_DIR)/reports/place_check_setup.rpt ]; then cat $(BUILD_DIR)/reports/place_check_setup.rpt; \
	  echo "make: check_setup is not clean"; exit 1; fi
	@echo "make: ci-place passed"

check-floorplan: $(BUILD_DIR)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

FORCE:

# Own checks of what the sign-off command does not measure
include scripts/checks.mk
