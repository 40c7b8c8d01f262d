# Burford-SPX implementation

.DEFAULT_GOAL := place

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include verify.mk
include kit.mk
include flow/eco.mk
include flow/fast.mk
include flow/compact.mk
include flow/views.mk
include flow/scan_enable.mk
