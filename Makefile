LEVEL ?= wfvbc_bank

.DEFAULT_GOAL := place

include $(sort $(wildcard mk/*.mk))
