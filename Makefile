SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

BUILD := build

include tools/synth.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: help unit-%

help:
	@echo "targets: unit-NAME"

# unit benches
unit-%:
	$(call sim_unit,$*)

-include murphi/model.mk
