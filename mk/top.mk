# TOP LEVEL
# The top runs the stages of flow.mk with LEVEL=wfvbc. It is synthesized with
# wfvbc_bank as a black box read from the bank's Liberty, and placed with the
# bank's abstract, so its synthesis waits for the bank views.

TOP := wfvbc

.PHONY: top top-views top-early top-congestion

top:
	$(MAKE) LEVEL=$(TOP) place cells-picture

top-views:
	$(MAKE) LEVEL=$(TOP) bank-views

top-early:
	$(MAKE) LEVEL=$(TOP) early

top-congestion:
	$(MAKE) LEVEL=$(TOP) congestion

ifeq ($(LEVEL),$(TOP))

# BANK VIEWS
# Written from the bank level's placed database, one corner a session. The
# Liberty comes from the bank's functional SDC without set_driving_cell.
BANK_BUILD := build/wfvbc_bank
BANK_SOURCE ?= $(BANK_BUILD)/3_place.odb
BANK_ORFS_VARS := $(BANK_BUILD)/orfs/objects/asap7/wfvbc_bank/base/vars.tcl
BANK_SDC := constraints/wfvbc_bank.func.sdc
BANK_VIEWS := $(BUILD)/bank
BANK_CORNERS := ss tt ff
BANK_LIBS := $(foreach corner,$(BANK_CORNERS),$(BANK_VIEWS)/wfvbc_bank_$(corner).lib)

.PHONY: bank-views cells-picture congestion
bank-views: $(BANK_LIBS) $(BANK_VIEWS)/wfvbc_bank.lef

$(BANK_SOURCE) $(BANK_ORFS_VARS):
	@echo "$@ is missing: the bank level is built with 'make LEVEL=wfvbc_bank place'"
	@exit 1

$(STAMPS)/bank_views.sha: $(BANK_SOURCE) $(BANK_ORFS_VARS) FORCE
	$(call content_stamp,$(BANK_SOURCE) $(BANK_ORFS_VARS) $(BANK_SDC) flow/wfvbc/bank_views.tcl flow/common/open.tcl,$(BANK_CORNERS))

$(BANK_VIEWS)/wfvbc_bank.sdc: $(STAMPS)/bank_views.sha
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(BANK_SDC) > $@

$(BANK_VIEWS)/wfvbc_bank_%.lib: $(BANK_VIEWS)/wfvbc_bank.sdc
	$(call logged,0_bank_view_$*,INPUT_DB=$(BANK_SOURCE) ORFS_VARS=$(BANK_ORFS_VARS) FLOW_DIR=flow VIEW_CORNER=$* VIEW_SDC=$< VIEW_DIR=$(BANK_VIEWS) $(RUN_OPENROAD) flow/wfvbc/bank_views.tcl)

$(BANK_VIEWS)/wfvbc_bank.lef: $(BANK_VIEWS)/wfvbc_bank_ss.lib

$(BUILD)/1_synth.odb: $(BANK_LIBS) $(BANK_VIEWS)/wfvbc_bank.lef

# PICTURE
cells-picture: $(BUILD)/3_place_cells.png

$(BUILD)/3_place_cells.png: $(BUILD)/3_place.odb flow/wfvbc/picture.tcl
	$(call logged,3_place_cells_picture,INPUT_DB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(RUN_OPENROAD) flow/wfvbc/picture.tcl)

# CONGESTION
# A global route of the placed top, for its overflow. Nothing is written back.
congestion: $(BUILD)/3_place.odb
	$(call logged,3_congestion,INPUT_DB=$< $(STAGE_ENV) $(RUN_OPENROAD) flow/wfvbc/congestion.tcl)

endif
