# A stage is redone when the content of its inputs changes, not their dates.
# Each stage has a stamp of input hashes that is rewritten only when they
# differ, so make sees a new date only then.

THREADS := 8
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

# A level may carry its own scan swap script, and buffers of its own at
# placement.
SCAN_SCRIPT := $(firstword $(wildcard $(LEVEL_FLOW)/scan_swap.tcl) flow/common/scan_swap.tcl)
PLACE_SCRIPT := flow/common/place.tcl
PLACE_BUFFERS_TCL := $(wildcard $(LEVEL_FLOW)/place_buffers.tcl)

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
# A level with a global placement script of its own has its chains stitched
# by location before repair and detailed placement, which its placement script
# then does. Other levels place in one stage.
GLOBAL_PLACE_SCRIPT := $(wildcard $(LEVEL_FLOW)/global_place.tcl)
PLACE_INPUT := $(if $(GLOBAL_PLACE_SCRIPT),$(BUILD)/3_2_scan_stitch.odb,$(BUILD)/2_3_scan.odb)

ifneq ($(GLOBAL_PLACE_SCRIPT),)
$(STAMPS)/global_place.sha: $(BUILD)/2_3_scan.odb FORCE
	$(call content_stamp,$< $(SDC_FUNC) $(GLOBAL_PLACE_SCRIPT) flow/common/open.tcl flow/common/constraints.tcl,)

$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place.sha $(BUILD)/2_3_scan.odb
	$(call logged,3_1_global_place,INPUT_DB=$(BUILD)/2_3_scan.odb OUTPUT_DB=$@ SDC_FILE=$(SDC_FUNC) $(STAGE_ENV) $(RUN_OPENROAD) $(GLOBAL_PLACE_SCRIPT))

# SCAN STITCH
$(STAMPS)/scan_stitch.sha: $(BUILD)/3_1_global_place.odb FORCE
	$(call content_stamp,$< flow/common/scan_stitch.tcl flow/common/open.tcl,)

$(BUILD)/3_2_scan_stitch.odb: $(STAMPS)/scan_stitch.sha $(BUILD)/3_1_global_place.odb
	$(call logged,3_2_scan_stitch,INPUT_DB=$(BUILD)/3_1_global_place.odb OUTPUT_DB=$@ $(STAGE_ENV) $(RUN_OPENROAD) flow/common/scan_stitch.tcl)
endif

$(STAMPS)/place.sha: $(PLACE_INPUT) FORCE
	$(call content_stamp,$< $(SDC_FUNC) $(PLACE_SCRIPT) $(PLACE_BUFFERS_TCL) flow/common/open.tcl flow/common/constraints.tcl flow/common/cell_report.tcl flow/common/picture.tcl,)

$(BUILD)/3_place.odb: $(STAMPS)/place.sha $(PLACE_INPUT)
	$(call logged,3_place,INPUT_DB=$(PLACE_INPUT) OUTPUT_DB=$@ SDC_FILE=$(SDC_FUNC) PLACE_BUFFERS_TCL=$(PLACE_BUFFERS_TCL) $(STAGE_ENV) $(RUN_OPENROAD) $(PLACE_SCRIPT))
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

# BACK END
# Each stage below reads the database of the one before and writes its own.
# A level may carry its own copy of any stage script.
stage_script = $(firstword $(wildcard $(LEVEL_FLOW)/$(1).tcl) flow/common/$(1).tcl)
COMMON_TCL := flow/common/open.tcl flow/common/constraints.tcl flow/common/corners.tcl
SDC_SHIFT := constraints/$(LEVEL).shift.sdc
VIEWS := $(BUILD)/views

.PHONY: cts scan-order cts-repair grt route route-repair antenna eco fill final gds views scan-shift
cts: $(BUILD)/4_1_cts.odb
scan-order: $(BUILD)/4_1_scan_order.odb
cts-repair: $(BUILD)/4_2_cts_repair.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
route-repair: $(BUILD)/5_2_route_repair.odb
antenna: $(BUILD)/5_3_antenna.odb
eco: $(BUILD)/5_3_eco.odb
fill: $(BUILD)/5_4_fill.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.png
gds: $(BUILD)/6_final.gds
views: $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL)_ss.lib $(VIEWS)/$(LEVEL)_ff.lib $(VIEWS)/$(LEVEL).v

# $(call stage_rule,NAME,INPUT,OUTPUT)
# A level may name further inputs of a stage in STAGE_INPUTS_<name>, and the
# settings that it passes to the stage in its environment in
# STAGE_SETTINGS_<name>, so that a changed setting redoes the stage.
define stage_rule
$(STAMPS)/$(1).sha: $(2) $$(STAGE_INPUTS_$(1)) FORCE
	$$(call content_stamp,$(2) $(SDC_FUNC) $(SDC_SHIFT) $(call stage_script,$(1)) $(COMMON_TCL) flow/common/cell_report.tcl $$(STAGE_INPUTS_$(1)),$$(STAGE_SETTINGS_$(1)))

$(3): $(STAMPS)/$(1).sha $(2)
	$$(call logged,$(basename $(notdir $(3))),INPUT_DB=$(2) OUTPUT_DB=$(3) SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) $(STAGE_ENV) $(RUN_OPENROAD) $(call stage_script,$(1)))
endef

# CLOCK TREE
$(eval $(call stage_rule,cts,$(BUILD)/3_place.odb,$(BUILD)/4_1_cts.odb))

# SCAN ORDER
# Once the tree stands, each chain is put in an order that steps from later
# to earlier clocks, ahead of the hold repair (scan_order.tcl).
$(eval $(call stage_rule,scan_order,$(BUILD)/4_1_cts.odb,$(BUILD)/4_1_scan_order.odb))

# POST-CTS REPAIR
$(eval $(call stage_rule,cts_repair,$(BUILD)/4_1_scan_order.odb,$(BUILD)/4_2_cts_repair.odb))

# GLOBAL ROUTE
STAGE_INPUTS_global_route := flow/common/clock_steps.tcl
$(eval $(call stage_rule,global_route,$(BUILD)/4_2_cts_repair.odb,$(BUILD)/5_1_grt.odb))

# DETAILED ROUTE
$(eval $(call stage_rule,detail_route,$(BUILD)/5_1_grt.odb,$(BUILD)/5_2_route.odb))

# ROUTE REPAIR
# The nets of any violation that the detailed router leaves are routed again,
# each try in a session of its own (route_repair_run.tcl).
STAGE_INPUTS_route_repair := $(REPORTS)/5_2_route_drc.rpt flow/common/route_repair_run.tcl
$(REPORTS)/5_2_route_drc.rpt: $(BUILD)/5_2_route.odb
$(eval $(call stage_rule,route_repair,$(BUILD)/5_2_route.odb,$(BUILD)/5_2_route_repair.odb))

# ANTENNA
$(eval $(call stage_rule,antenna,$(BUILD)/5_2_route_repair.odb,$(BUILD)/5_3_antenna.odb))

# ECO
# Setup repair on extracted parasitics by threshold-voltage swaps, which
# leave the wires as they are. A database that meets timing passes through
# unchanged.
STAGE_INPUTS_eco := flow/common/eco_apply.tcl
$(eval $(call stage_rule,eco,$(BUILD)/5_3_antenna.odb,$(BUILD)/5_3_eco.odb))

# FILL
$(eval $(call stage_rule,fill,$(BUILD)/5_3_eco.odb,$(BUILD)/5_4_fill.odb))

# FINAL
# The database, DEF and netlist are written ahead of extraction, and the
# parasitics of both corners are read back for the final timing.
$(eval $(call stage_rule,final,$(BUILD)/5_4_fill.odb,$(BUILD)/6_final.odb))

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

$(BUILD)/6_final.png: $(BUILD)/6_final.odb flow/common/picture.tcl
	$(call logged,6_final_picture,INPUT_DB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(RUN_OPENROAD) flow/common/picture.tcl)

# GDS
# The layer map is the platform's technology file, with its LEF paths taken
# from the DEF's folder, since KLayout reads them from there, tech LEF first.
# Cells stay instances. The SRAMs have no layout and stay empty.
KLAYOUT_TECH := $(BUILD)/klayout.lyt

$(KLAYOUT_TECH): $(BUILD)/6_final.def $(BUILD)/6_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(BUILD) \
	  --lef-files $$(for name in TECH_LEF SC_LEF ADDITIONAL_LEFS; do \
	    sed -n "s/^set env($$name) \"\(.*\)\"$$/\1/p" $(ORFS_VARS); done | sed 's|\$$::env(FLOW_HOME)|$(FLOW_HOME)|g')

# make keeps the old dates of files that a rule without a recipe makes, so
# whatever the final stage writes also depends on its database.
$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/6_final.odb $(KLAYOUT_TECH)
	$(call logged,6_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$$(sed -n 's/^set env(GDS_FILES) "\(.*\)"$$/\1/p' $(ORFS_VARS) | sed 's|\$$::env(FLOW_HOME)|$(FLOW_HOME)|g')" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# HAND-OFF VIEWS
# The abstract, a timing model a corner, the netlist, the parasitics, the
# GDS and both modes' SDC, in build/LEVEL/views. Each timing model is written
# in a session of its own, so that it has only its own corner's delays, from
# an SDC without set_driving_cell, which write_timing_model would count into
# every arc. VIEW_SOURCE and VIEWS may point at an earlier database: without
# the final parasitics the models then carry estimated wires and an ideal
# clock, which serves to synthesize against.
VIEW_SOURCE ?= $(BUILD)/6_final.odb
VIEW_SPEF := $(if $(filter %/6_final.odb,$(VIEW_SOURCE)),$(BUILD)/6_final.spef)
VIEW_CORNERS := ss tt ff
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib)

.PHONY: views-timing
views-timing: $(VIEW_LIBS) $(VIEWS)/$(LEVEL).lef
views: views-timing $(VIEWS)/$(LEVEL).v $(VIEWS)/$(LEVEL).spef $(VIEWS)/$(LEVEL).gds \
  $(VIEWS)/$(LEVEL).func.sdc $(VIEWS)/$(LEVEL).shift.sdc

$(STAMPS)/$(notdir $(VIEWS)).sha: $(VIEW_SOURCE) FORCE
	$(call content_stamp,$(VIEW_SOURCE) $(VIEW_SPEF) $(SDC_FUNC) flow/common/views.tcl flow/common/open.tcl,$(VIEW_CORNERS))

$(VIEWS)/$(LEVEL).timing.sdc: $(STAMPS)/$(notdir $(VIEWS)).sha
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(SDC_FUNC) > $@

$(VIEWS)/$(LEVEL)_%.lib: $(VIEWS)/$(LEVEL).timing.sdc
	$(call logged,7_views_$*,INPUT_DB=$(VIEW_SOURCE) VIEW_CORNER=$* VIEW_SDC=$< VIEW_SPEF=$(VIEW_SPEF) VIEW_DIR=$(VIEWS) $(STAGE_ENV) $(RUN_OPENROAD) flow/common/views.tcl)

$(VIEWS)/$(LEVEL).lef: $(VIEWS)/$(LEVEL)_ss.lib

$(VIEWS)/$(LEVEL).v: $(BUILD)/6_final.v $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(LEVEL).spef: $(BUILD)/6_final.spef $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(LEVEL).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(LEVEL).%.sdc: constraints/$(LEVEL).%.sdc
	@mkdir -p $(@D)
	cp $< $@

# SCAN SHIFT
# A zero-delay shift through every chain of the final netlist.
scan-shift: $(BUILD)/6_final.v
	tests/scan/run_scan_shift.sh $< $(REPORTS)/scan_chains.txt $(ORFS_VARS) $(BUILD)/scan_shift
