# OWN CHECKS
# These read what the flow and signoff left and rebuild nothing. Each prints PASS or FAIL and
# exits non-zero on a failure, a missing input or a time-out. Arguments go through the *_ARGS
# variables, for example CLOCK_REPORT_ARGS='-bank-db build/wfvbc_bank/3_place.odb -bank-spef estimate'.

CHECKS_OUT := build/own_checks
FLAT_TIMING_ARGS ?=
CLOCK_REPORT_ARGS ?=
DESIGN_FIGURES_ARGS ?=
FOURSTATE_ARGS ?=
PORT_BUDGETS_ARGS ?=
VIEWS_CHECK_ARGS ?=

# $(call checked,NAME,COMMAND)
define checked
	@mkdir -p $(CHECKS_OUT)
	@( $(2) ) > $(CHECKS_OUT)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|INFO|[A-Z ]+ (PASS|FAIL))' $(CHECKS_OUT)/$(1).log; \
	echo "$(1): $(CHECKS_OUT)/$(1).log"; exit $$status
endef

.PHONY: own-checks flat-timing clock-report design-figures fourstate hop-loop hold-classes port-budgets views-check

own-checks:
	@status=0; \
	for check in fourstate design-figures clock-report flat-timing; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "OWN CHECKS FAIL"; else echo "OWN CHECKS PASS"; fi; exit $$status

flat-timing:
	$(call checked,flat_timing,tclsh scripts/flat_timing.tcl -out $(CHECKS_OUT)/flat_timing $(FLAT_TIMING_ARGS))

clock-report:
	$(call checked,clock_report,tclsh scripts/clock_report.tcl -out $(CHECKS_OUT)/clock_report $(CLOCK_REPORT_ARGS))

design-figures:
	$(call checked,design_figures,timeout 600 $(OPENROAD) -no_init -no_splash -exit -threads 2 -python scripts/design_figures.py $(DESIGN_FIGURES_ARGS))

fourstate:
	$(call checked,fourstate,tests/fourstate/run.sh $(FOURSTATE_ARGS))

# A report of the bank's hop loop, not a check.
hop-loop:
	@mkdir -p $(CHECKS_OUT)/hop_loop
	HOP_OUT=$(CHECKS_OUT)/hop_loop timeout 1800 $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/hop_loop.tcl

# The bank's port budgets beside what each level delivered, a report, not a check.
port-budgets:
	$(call checked,port_budgets,tclsh scripts/port_budgets.tcl -out $(CHECKS_OUT)/port_budgets $(PORT_BUDGETS_ARGS))

# One level's hand-off views against its netlist, the top unless VIEWS_LEVEL=wfvbc_bank.
VIEWS_LEVEL ?= wfvbc
views-check:
	$(call checked,views_check_$(VIEWS_LEVEL),tclsh scripts/views_check.tcl -level $(VIEWS_LEVEL) -out $(CHECKS_OUT)/views_check_$(VIEWS_LEVEL) $(VIEWS_CHECK_ARGS))

# The hold cells of both levels by path class, a report, not a check.
hold-classes:
	tclsh scripts/hold_classes.tcl -out $(CHECKS_OUT)/hold_classes
