# Arvensis-VPP implementation flow

THREADS ?= 4
BUILD ?= build
SHELL := /bin/bash

.DELETE_ON_ERROR:
.PHONY: all ci-flow ci-final equiv-slice flow-cases clean-flow FORCE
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

# Levels the release signs off and hands off: both levels laid out from the RTL in rtl/
# Release 1.4's metal-only ECO levels are built from its tag v1.4.
SIGNED_SLICE_BUILD := $(BUILD)/vpp_slice$(LEVEL_SUFFIX)
SIGNED_TOP_BUILD := $(BUILD)/arvensis_vpp$(LEVEL_SUFFIX)
SIGNED_SLICE_NAME := vpp_slice$(LEVEL_SUFFIX)
SIGNED_TOP_NAME := arvensis_vpp$(LEVEL_SUFFIX)
SIGNED_RTL := rtl

# Stage keys
# A stage re-runs only when the hash of its scripts, settings and inputs changes. The key file keeps
# its date while the hash stays, so make compares contents rather than dates. Checks that run side by
# side may refresh one key at once, so each call hashes into a file of its own.
define stage_key
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { echo '$(3)'; sha256sum $(2); } | sha256sum > $$new; \
	if cmp -s $$new $(1); then rm -f $$new; \
	else mv $$new $(1); echo "key: $(1) changed"; fi
endef

# Merge a final DEF with its cells' layouts: $(call merge_gds,DEF,MODULE,LEFS,GDS,OUT)
define merge_gds
	@echo "gds: $(5)"
	$(KLAYOUT_PYTHON) flow/lib/merge_gds.py --def $(1) --top $(2) \
		--tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --lef $(3) \
		--gds $(4) --allow-empty '$(SRAM_EMPTY_CELLS)' --out $(5).part \
		> $(dir $(5))merge_gds.log 2>&1 || { tail -20 $(dir $(5))merge_gds.log; exit 1; }
	@grep '^merge_gds: ' $(dir $(5))merge_gds.log | tail -3
	@mv $(5).part $(5)
endef

# Timing views of a level, one corner a session: $(call write_views,LEVEL_BUILD,SCRIPT,ENVIRONMENT)
define write_views
	@for corner in slow fast typ; do \
		echo "stage: $(2) at $$corner"; \
		log=$(1)/abstract/abstract_$$corner.log; \
		$(3) VIEW_CORNER=$$corner BLOCK_BUILD=$(abspath $(1)) $(PNR) -threads $(THREADS) -no_splash \
			-exit $(2) > $$log 2>&1 \
			|| { grep -E 'FLOW-FAIL|Error|ERROR' $$log | head -20; tail -5 $$log; exit 1; }; \
		grep -E '^(stage|check): ' $$log; \
	done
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
include flow/eco/trial.mk

# Synthesis, floorplan and placement of the slice, with their checks
ci-flow: vpp_slice-place

# Both levels to their final layouts, GDS and views, with their checks
ci-final: arvensis_vpp-final arvensis_vpp-abstract

equiv-slice: vpp_slice-equiv

# Checks that must fail on the inputs in tests/cases/flow
flow-cases:
	tests/cases/flow/run.sh

clean-flow:
	rm -rf $(BUILD)/vpp_slice
