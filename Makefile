# Arvensis-VPP implementation flow

THREADS ?= 4
BUILD ?= build
SHELL := /bin/bash

.DELETE_ON_ERROR:
.PHONY: all ci-flow equiv-slice flow-cases clean-flow FORCE
FORCE:

all: ci-flow

include tools/tools.mk

# Build configuration: 2tap builds release 1.0 (levels vpp_slice and arvensis_vpp), 4tap the
# derivative of release 1.1 (levels vpp_slice_4tap and arvensis_vpp_4tap). Module names stay the
# same; the configuration names the RTL's configuration package, the build folders, the flow's
# settings file and the sign-off configurations.
CONFIG ?= 2tap
CONFIGS := 2tap 4tap
ifeq ($(filter $(CONFIG),$(CONFIGS)),)
$(error CONFIG must be one of $(CONFIGS), not $(CONFIG))
endif
LEVEL_SUFFIX := $(if $(filter 2tap,$(CONFIG)),,_$(CONFIG))
CONFIG_RTL := rtl/config/$(CONFIG)/vpp_config_pkg.sv
export VPP_CONFIG := $(CONFIG)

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
