# Fossano-KVA block build

LEVELS := kva_slice kva_top
BUILD := build

include tools/tools.mk
-include tools/sim.mk
include flow/flow.mk
include tb/tb.mk
include model/model.mk

.PHONY: all ci signoff clean-build
all: place

clean-build:
	rm -rf $(BUILD)/kva_slice $(BUILD)/kva_top
