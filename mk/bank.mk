# BANK LEVEL
# Global route repairs slew with a 20% margin, as the top's does
# (mk/top.mk), and splits no fan-out there: placement limits fan-out to 32
# (flow/wfvbc_bank/place_buffers.tcl). In release_005's trial of both, the
# stage found 4 slew misses on its estimates and buffered them, and the
# extracted wires had none.

ifeq ($(LEVEL),wfvbc_bank)
export GRT_SLEW_MARGIN := 20
export GRT_MAX_FANOUT := 0
STAGE_SETTINGS_global_route := GRT_SLEW_MARGIN=$(GRT_SLEW_MARGIN) GRT_MAX_FANOUT=$(GRT_MAX_FANOUT)
endif
