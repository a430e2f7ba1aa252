# FAN-OUT
# Nets with many loads read far slower on extracted wires than on any
# estimate. In release_005's bank a BUFx10 that placement's repair added
# drove 66 allocator inputs down a 40 um column: no miss at global route,
# 0.39 ns at SS and 0.41 ns at FF on the extracted wires, against the
# 0.32 ns limit. As in the top (flow/wfvbc/place_buffers.tcl), repair here
# splits every signal net to 32 loads at most, so that the tree's repair and
# global route size the new buffers on their wires. The limit holds only in
# this flow, not in sign-off's checks. With it, and the global-route slew
# margin of mk/bank.mk, the trial in release_005 had no pin over the limit.
set_max_fanout 32 [current_design]
