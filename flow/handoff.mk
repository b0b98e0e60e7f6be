# Hand-off views of both levels of the build configuration
# Release 1.0 (CONFIG=2tap) writes build/handoff, the derivative (CONFIG=4tap) build/handoff_4tap,
# each with a folder a level and its own manifest.

HANDOFF := $(BUILD)/handoff$(LEVEL_SUFFIX)
HANDOFF_BLOCKS := $(TOP_LEVEL) $(SLICE_LEVEL)
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no),+uncommitted)

.PHONY: handoff handoff-all

# Copy one level's final layout and views, write its constraints of every mode and list its spare cells
# $(call handoff_block,LEVEL,MODULE,LEVEL_BUILD[,ENVIRONMENT])
define handoff_block
	@mkdir -p $(HANDOFF)/$(1)
	cp $(foreach suffix,gds v spef,$(3)/final/$(2).$(suffix)) $(HANDOFF)/$(1)/
	cp $(foreach suffix,.lef _slow.lib _typ.lib _fast.lib,$(3)/abstract/$(2)$(suffix)) $(HANDOFF)/$(1)/
	@mkdir -p $(3)/handoff
	@for mode in func shift capture; do \
		log=$(3)/handoff/$$mode.log; \
		$(4) LEVEL_SETUP=flow/$(2)/setup.tcl MODE_SDC=constraints/$(2)/$$mode.sdc SDC_OUT=$(HANDOFF)/$(1)/$$mode.sdc \
		BLOCK_BUILD=$(abspath $(3)) $(PNR) -threads $(THREADS) -no_splash -exit flow/lib/handoff_sdc.tcl \
			> $$log 2>&1 || { grep -E 'FLOW-FAIL|Error|ERROR' $$log | head -20; tail -5 $$log; exit 1; }; \
		grep -E '^(handoff|check): ' $$log; \
	done
	$(4) LEVEL_SETUP=flow/$(2)/setup.tcl SPARE_LIST=$(HANDOFF)/$(1)/$(2)_spares.txt BLOCK_BUILD=$(abspath $(3)) \
		$(PNR) -threads $(THREADS) -no_splash -exit flow/lib/spare_list.tcl > $(3)/handoff/spares.log 2>&1 \
		|| { grep -E 'FLOW-FAIL|Error|ERROR' $(3)/handoff/spares.log | head -20; tail -5 $(3)/handoff/spares.log; exit 1; }
	@grep -E '^handoff: ' $(3)/handoff/spares.log
endef

handoff: vpp_slice-final vpp_slice-abstract arvensis_vpp-final arvensis_vpp-abstract
	rm -rf $(HANDOFF)
	$(call handoff_block,$(TOP_LEVEL),$(TOP),$(SIGNED_TOP_BUILD))
	$(call handoff_block,$(SLICE_LEVEL),$(SLICE),$(SIGNED_SLICE_BUILD))
	@cd $(HANDOFF) && { \
		echo "# Arvensis-VPP hand-off views, built from commit $(HANDOFF_COMMIT)$(if $(LEVEL_SUFFIX), (build configuration $(CONFIG)))"; \
		echo "# file, size in bytes, SHA-256"; \
		find $(HANDOFF_BLOCKS) -type f | sort | while read -r file; do \
			printf '%s %s %s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d' ' -f1)"; \
		done; } > manifest.txt
	@cat $(HANDOFF)/manifest.txt
	@test $$(grep -c '^[av]' $(HANDOFF)/manifest.txt) -eq 22 || { echo "handoff: expected 22 views"; exit 1; }

# Views of both configurations, one after the other
handoff-all:
	$(MAKE) --no-print-directory handoff CONFIG=2tap
	$(MAKE) --no-print-directory handoff CONFIG=4tap
