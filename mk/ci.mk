# CONTINUOUS INTEGRATION
# The README's test command. Function checks on both levels, the bank through
# placement, and the constraints of both levels against their limits.

CI_OUT := build/ci
JOBS ?= 12

.PHONY: ci test-model function-top function-bank early-top

ci: test-model function-top function-bank
	$(MAKE) ci-bank
	$(MAKE) early-top

test-model:
	$(PYTHON) -m pytest -q tests

function-top:
	$(SIGNOFF) run signoff/wfvbc.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/wfvbc

function-bank:
	$(SIGNOFF) run signoff/wfvbc_bank.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/wfvbc_bank

early-top:
	$(MAKE) LEVEL=wfvbc_bank VIEW_SOURCE=build/wfvbc_bank/3_place.odb VIEWS=build/wfvbc_bank/views_placed views-timing
	$(MAKE) LEVEL=wfvbc BANK_VIEWS=build/wfvbc_bank/views_placed synth
	$(SIGNOFF) run signoff/wfvbc.toml -D bank_views=build/wfvbc_bank/views_placed --early build/wfvbc/1_synth.v \
	  --out $(CI_OUT)/wfvbc.early

# README PICTURE
# doc/images/wfvbc_bank_place.png and wfvbc_place.png are generated here from
# the placed bank and top.
.PHONY: doc-picture
doc-picture:
	INPUT_DB=build/wfvbc_bank/3_place.odb IMAGE=doc/images/wfvbc_bank_place.png IMAGE_WIDTH=640 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads 2 flow/common/picture.tcl
	INPUT_DB=build/wfvbc/3_place.odb IMAGE=doc/images/wfvbc_place.png IMAGE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads 2 flow/wfvbc/picture.tcl
