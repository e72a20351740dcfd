# Chantilly-ILKN bridge: build, flow, checks and hand-off views

TOP         := ilkn_bridge
BUILD       := build
STAGE_DEPTH ?= 2
THREADS     ?= 4

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint bench model synth floorplan place check-floorplan signoff ci clean

all: place

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk

clean:
	rm -rf $(BUILD)/$(TOP)
