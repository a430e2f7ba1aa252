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
	$(MAKE) LEVEL=wfvbc gds scan-shift-top

signoff-bank:
	$(SIGNOFF) run signoff/wfvbc_bank.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/wfvbc_bank

signoff-top:
	$(SIGNOFF) run signoff/wfvbc.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/wfvbc

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-build || status=1; \
	for step in signoff-bank signoff-top own-checks; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "MAKE SIGNOFF: some steps failed"; else echo "MAKE SIGNOFF: every step passed"; fi; \
	exit $$status
