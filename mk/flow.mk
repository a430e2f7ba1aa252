# A stage is redone when the content of its inputs changes, not their dates.
# Each stage has a stamp of input hashes that is rewritten only when they
# differ, so make sees a new date only then.

THREADS := 4
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff

BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
LEVEL_FLOW := flow/$(LEVEL)

ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(LEVEL)/base
ORFS_VARS := $(ORFS_WORK)/objects/asap7/$(LEVEL)/base/vars.tcl

# DFFHQx4 has no scan twin. The platform sets its own list with '=', so the
# whole list is given on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LEVEL_FLOW)/config.mk WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(THREADS) 'DONT_USE_CELLS=$(DONT_USE)'

DESIGN_JSON := designs/$(LEVEL).json
RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FUNC := constraints/$(LEVEL).func.sdc

# A level may carry its own scan swap or placement script.
SCAN_SCRIPT := $(firstword $(wildcard $(LEVEL_FLOW)/scan_swap.tcl) flow/common/scan_swap.tcl)
PLACE_SCRIPT := $(firstword $(wildcard $(LEVEL_FLOW)/place.tcl) flow/common/place.tcl)

STAGE_ENV := ORFS_VARS=$(ORFS_VARS) FLOW_DIR=flow REPORT_DIR=$(REPORTS)
RUN_OPENROAD := $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# $(call logged,STAGE,COMMAND)
define logged
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if ! ( $(2) ) > $(LOGS)/$(1).log 2>&1; then tail -25 $(LOGS)/$(1).log; echo "$(1) failed"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtimes.txt
endef

.PHONY: FORCE synth floorplan pdn scan place check-floorplan early ci-bank clean-level
FORCE:

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/2_3_scan.odb
place: $(BUILD)/3_place.odb

# SYNTHESIS
$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(RTL) $(DESIGN_JSON) $(LEVEL_FLOW)/config.mk $(SDC_FUNC) flow/common/synth_canonicalize.tcl flow/common/clock_gate_icg.v,$(DONT_USE))

$(BUILD)/1_synth.odb: $(STAMPS)/synth.sha
	rm -rf $(ORFS_WORK) $(REPORTS)/runtimes.txt
	$(call logged,1_synth,$(ORFS) synth && $(ORFS) vars)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	$(call logged,1_synth_report,INPUT_DB=$@ $(STAGE_ENV) $(RUN_OPENROAD) flow/common/synth_report.tcl)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.odb

# FLOORPLAN
$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.odb FORCE
	$(call content_stamp,$< $(ORFS_VARS) $(LEVEL_FLOW)/floorplan.tcl flow/common/open.tcl,)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha $(BUILD)/1_synth.odb
	$(call logged,2_1_floorplan,INPUT_DB=$(BUILD)/1_synth.odb OUTPUT_DB=$@ $(STAGE_ENV) $(RUN_OPENROAD) $(LEVEL_FLOW)/floorplan.tcl)

# POWER GRID
$(STAMPS)/pdn.sha: $(BUILD)/2_1_floorplan.odb FORCE
	$(call content_stamp,$< $(LEVEL_FLOW)/pdn.tcl flow/common/open.tcl,)

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.sha $(BUILD)/2_1_floorplan.odb
	$(call logged,2_2_pdn,INPUT_DB=$(BUILD)/2_1_floorplan.odb OUTPUT_DB=$@ $(STAGE_ENV) $(RUN_OPENROAD) $(LEVEL_FLOW)/pdn.tcl)

# SCAN SWAP
$(STAMPS)/scan.sha: $(BUILD)/2_2_pdn.odb FORCE
	$(call content_stamp,$< $(SCAN_SCRIPT) flow/common/open.tcl,)

$(BUILD)/2_3_scan.odb: $(STAMPS)/scan.sha $(BUILD)/2_2_pdn.odb
	$(call logged,2_3_scan,INPUT_DB=$(BUILD)/2_2_pdn.odb OUTPUT_DB=$@ $(STAGE_ENV) $(RUN_OPENROAD) $(SCAN_SCRIPT))

# PLACEMENT
$(STAMPS)/place.sha: $(BUILD)/2_3_scan.odb FORCE
	$(call content_stamp,$< $(SDC_FUNC) $(PLACE_SCRIPT) flow/common/open.tcl flow/common/constraints.tcl flow/common/cell_report.tcl flow/common/picture.tcl,)

$(BUILD)/3_place.odb: $(STAMPS)/place.sha $(BUILD)/2_3_scan.odb
	$(call logged,3_place,INPUT_DB=$(BUILD)/2_3_scan.odb OUTPUT_DB=$@ SDC_FILE=$(SDC_FUNC) $(STAGE_ENV) $(RUN_OPENROAD) $(PLACE_SCRIPT))
	$(call logged,3_place_picture,INPUT_DB=$@ IMAGE=$(BUILD)/3_place.png QT_QPA_PLATFORM=offscreen $(RUN_OPENROAD) flow/common/picture.tcl)

# CHECKS
# These read what the flow left and rebuild nothing.
check-floorplan:
	$(RUN_OPENROAD) -python scripts/check_floorplan.py --build $(BUILD) --vars $(ORFS_VARS)

early:
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(BUILD)/3_place.odb

# CI
ci-bank:
	$(MAKE) LEVEL=wfvbc_bank place
	$(MAKE) LEVEL=wfvbc_bank check-floorplan
	$(MAKE) LEVEL=wfvbc_bank early

clean-level:
	rm -rf $(BUILD)
