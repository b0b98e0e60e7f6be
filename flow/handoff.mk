# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_BLOCKS := arvensis_vpp vpp_slice
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no),+uncommitted)

.PHONY: handoff

# Copy each block's final layout and views, and write its constraints of both modes
define handoff_block
	@mkdir -p $(HANDOFF)/$(1)
	cp $(foreach suffix,gds v spef,$(BUILD)/$(1)/final/$(1).$(suffix)) $(HANDOFF)/$(1)/
	cp $(foreach suffix,.lef _slow.lib _typ.lib _fast.lib,$(BUILD)/$(1)/abstract/$(1)$(suffix)) $(HANDOFF)/$(1)/
	@mkdir -p $(BUILD)/$(1)/handoff
	@for mode in func shift; do \
		log=$(BUILD)/$(1)/handoff/$$mode.log; \
		LEVEL_SETUP=flow/$(1)/setup.tcl MODE_SDC=constraints/$(1)/$$mode.sdc SDC_OUT=$(HANDOFF)/$(1)/$$mode.sdc \
		BLOCK_BUILD=$(abspath $(BUILD)/$(1)) $(PNR) -threads $(THREADS) -no_splash -exit flow/lib/handoff_sdc.tcl \
			> $$log 2>&1 || { grep -E 'FLOW-FAIL|Error|ERROR' $$log | head -20; tail -5 $$log; exit 1; }; \
		grep -E '^(handoff|check): ' $$log; \
	done
endef

handoff: vpp_slice-final vpp_slice-abstract arvensis_vpp-final arvensis_vpp-abstract
	rm -rf $(HANDOFF)
	$(call handoff_block,arvensis_vpp)
	$(call handoff_block,vpp_slice)
	@cd $(HANDOFF) && { \
		echo "# Arvensis-VPP hand-off views, built from commit $(HANDOFF_COMMIT)"; \
		echo "# file, size in bytes, SHA-256"; \
		find $(HANDOFF_BLOCKS) -type f | sort | while read -r file; do \
			printf '%s %s %s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d' ' -f1)"; \
		done; } > manifest.txt
	@cat $(HANDOFF)/manifest.txt
	@test $$(grep -c '^[av]' $(HANDOFF)/manifest.txt) -eq 18 || { echo "handoff: expected 18 views"; exit 1; }
