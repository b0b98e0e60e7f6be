# Arvensis-VPP implementation flow

THREADS ?= 4
BUILD ?= build
SHELL := /bin/bash

.DELETE_ON_ERROR:
.PHONY: all ci-flow equiv-slice flow-cases clean-flow FORCE
FORCE:

all: ci-flow

include tools/tools.mk

# Stage keys
# A stage re-runs only when the hash of its scripts, settings and inputs changes. The key file keeps
# its date while the hash stays, so make compares contents rather than dates.
define stage_key
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; \
	else mv $(1).new $(1); echo "key: $(1) changed"; fi
endef

FLOW_LIB := $(filter-out flow/lib/picture.tcl,$(sort $(wildcard flow/lib/*.tcl)))

# Slice stages
include flow/vpp_slice/stages.mk

# Top stages
include flow/arvensis_vpp/stages.mk

# Hand-off views
include flow/handoff.mk

# Testbenches and own checks
include tests/tests.mk

# Synthesis, floorplan and placement of the slice, with their checks
ci-flow: vpp_slice-place

equiv-slice: vpp_slice-equiv

# Checks that must fail on the inputs in tests/cases/flow
flow-cases:
	tests/cases/flow/run.sh

clean-flow:
	rm -rf $(BUILD)/vpp_slice
