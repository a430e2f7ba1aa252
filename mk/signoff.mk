# SIGN-OFF
# 'make signoff' builds both levels to GDS from the committed files, the bank
# first and the top on the bank's views, then runs the sign-off command on
# each level and the project's own checks. It is not part of CI: a whole run
# takes a few hours. Every step runs even when one before it fails, and the
# target fails if any did. Each sign-off run writes to build/signoff/LEVEL.

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff

.PHONY: signoff signoff-build signoff-bank signoff-top

signoff-build:
	$(MAKE) LEVEL=wfvbc_bank gds views scan-shift
	$(MAKE) LEVEL=wfvbc gds views scan-shift-top

signoff-bank:
	$(SIGNOFF) run signoff/wfvbc_bank.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/wfvbc_bank

signoff-top:
	$(SIGNOFF) run signoff/wfvbc.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/wfvbc

# The bank's sign-off run needs only the bank, so it runs beside the top's
# flow on 6 jobs, which with the flow's 8 threads keeps within 15 cores.
signoff:
	@status=0; mkdir -p $(SIGNOFF_OUT); \
	$(MAKE) --no-print-directory LEVEL=wfvbc_bank gds views scan-shift || status=1; \
	$(MAKE) --no-print-directory signoff-bank SIGNOFF_JOBS=6 > $(SIGNOFF_OUT)/wfvbc_bank.log 2>&1 & bank=$$!; \
	$(MAKE) --no-print-directory LEVEL=wfvbc gds views scan-shift-top || status=1; \
	wait $$bank || status=1; cat $(SIGNOFF_OUT)/wfvbc_bank.log; \
	for step in signoff-top own-checks; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "MAKE SIGNOFF: some steps failed"; else echo "MAKE SIGNOFF: every step passed"; fi; \
	exit $$status
