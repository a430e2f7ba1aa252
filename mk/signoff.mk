# SIGN-OFF
# 'make signoff' builds both levels to GDS from the committed files, the bank
# first and the top on the bank's views, then runs the sign-off command on
# each level and the project's own checks. It is not part of CI: a whole run
# takes a few hours. Every step runs even when one before it fails, and the
# target fails if any did. Each sign-off run writes to build/signoff/LEVEL.
# 'make signoff' applies the release bars (--release: an open item fails),
# then puts sign-off's extracted parasitics of each corner into the views and
# reads each level's views against its netlist (views-check). A release run
# compares the figures with runs/signoff.csv, which sign-off writes only in a
# run of its own: after a change that moves the figures, build, run
# 'make signoff-record', commit runs/signoff.csv, and then 'make signoff'.

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_CORNERS := SS TT FF

.PHONY: signoff signoff-build signoff-bank signoff-top signoff-record views-spef

signoff-build:
	$(MAKE) LEVEL=wfvbc_bank gds views scan-shift
	$(MAKE) LEVEL=wfvbc gds views scan-shift-top

signoff-bank:
	$(SIGNOFF) run signoff/wfvbc_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/wfvbc_bank

signoff-top:
	$(SIGNOFF) run signoff/wfvbc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/wfvbc

# RECORD
# Both levels' figures into runs/signoff.csv, each in a sign-off run of its own
# on the built layout.
signoff-record:
	$(MAKE) --no-print-directory signoff-bank SIGNOFF_FLAGS=--record
	$(MAKE) --no-print-directory signoff-top SIGNOFF_FLAGS=--record

# SPEF A CORNER
# The views' parasitics for each corner are sign-off's own extraction of the
# level, one file a corner (views/LEVEL_ss.spef and so on). ASAP7 has one set of
# extraction rules, so the three files may carry the same values; the copy
# names them by corner so that a reader of the views needs no such knowledge.
views-spef:
	@for corner in $(SIGNOFF_CORNERS); do \
	  src=$(SIGNOFF_OUT)/$(LEVEL)/parasitics/$$corner.spef; \
	  dst=build/$(LEVEL)/views/$(LEVEL)_$$(echo $$corner | tr A-Z a-z).spef; \
	  if [ ! -s $$src ]; then echo "views-spef: missing $$src"; exit 1; fi; \
	  mkdir -p $$(dirname $$dst) && cp $$src $$dst && echo "views-spef: $$dst from $$src"; \
	done

# The bank's sign-off run needs only the bank, so it runs beside the top's
# flow on 6 jobs, which with the flow's 8 threads keeps within 15 cores.
signoff:
	@status=0; mkdir -p $(SIGNOFF_OUT); \
	$(MAKE) --no-print-directory LEVEL=wfvbc_bank gds views scan-shift || status=1; \
	$(MAKE) --no-print-directory signoff-bank SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release > $(SIGNOFF_OUT)/wfvbc_bank.log 2>&1 & bank=$$!; \
	$(MAKE) --no-print-directory LEVEL=wfvbc gds views scan-shift-top || status=1; \
	wait $$bank || status=1; cat $(SIGNOFF_OUT)/wfvbc_bank.log; \
	$(MAKE) --no-print-directory signoff-top SIGNOFF_FLAGS=--release || status=1; \
	for level in wfvbc_bank wfvbc; do \
	  $(MAKE) --no-print-directory views-spef LEVEL=$$level || status=1; \
	  $(MAKE) --no-print-directory views-check VIEWS_LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "MAKE SIGNOFF: some steps failed"; else echo "MAKE SIGNOFF: every step passed"; fi; \
	exit $$status
