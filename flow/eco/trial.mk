# Spare cell trial ECO of the 2-tap slice
# The trial wires a spare NAND2 and a spare flop into the slice's final layout by metal only. It is
# not released: it shows that the spares serve, in a build folder of its own.

TRIAL := vpp_slice_spare_trial
TRIAL_BUILD := $(BUILD)/$(TRIAL)
TRIAL_FLOW := flow/eco/spare_trial.tcl flow/eco/rewire.tcl flow/eco/compare_def.py flow/lib/spares.tcl
TRIAL_SIGNOFF := $(BUILD)/signoff/vpp_slice-spare-trial
TRIAL_CHECKS := frozen,goals,placement,bench,drc,lvs
TRIAL_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
TRIAL_CASE := $(BUILD)/vpp_slice_spare_trial_swapped
TRIAL_NET_CASE := $(BUILD)/vpp_slice_spare_trial_cases

.PHONY: vpp_slice-spare-trial vpp_slice-spare-trial-signoff vpp_slice-spare-trial-cases

ifneq ($(CONFIG),2tap)
vpp_slice-spare-trial vpp_slice-spare-trial-signoff vpp_slice-spare-trial-cases:
	@echo "trial: the spare cell trial runs on the 2-tap slice, not on CONFIG=$(CONFIG)"
	@exit 1
else

# Rewire the spares, route the touched nets and compare with the start
$(TRIAL_BUILD)/final/key: $(SLICE_BUILD)/final/done FORCE
	$(call stage_key,$@,$(SLICE_BUILD)/final/$(SLICE).odb $(SLICE_BUILD)/final/$(SLICE).def $(SLICE_CLOSING) \
		$(TRIAL_FLOW),$(SLICE_SETTINGS))

# The comparison takes net names with brackets, which the shell must not expand
$(TRIAL_BUILD)/final/done: $(TRIAL_BUILD)/final/key
	ln -sfn $(abspath $(SLICE_BUILD)/final) $(TRIAL_BUILD)/start
	$(call run_stage,$(TRIAL_BUILD),flow/eco/spare_trial.tcl,$(TRIAL_BUILD)/final/trial.log)
	@grep '^trial: ' $(TRIAL_BUILD)/final/trial.log
	set -f; python3 flow/eco/compare_def.py --start $(SLICE_BUILD)/final/$(SLICE).def \
		--eco $(TRIAL_BUILD)/final/$(SLICE).def --tech-lef $(TRIAL_TECH_LEF) --report $(TRIAL_BUILD)/final/reports/masks.txt \
		--nets $$(awk '$$1 == "cut" || $$1 == "joined" { print $$2 }' $(TRIAL_BUILD)/final/reports/rewire.txt) \
		--new-nets $$(awk '$$1 == "new" { print $$2 }' $(TRIAL_BUILD)/final/reports/rewire.txt)
	@touch $@

$(TRIAL_BUILD)/final/$(SLICE).gds: $(TRIAL_BUILD)/final/done flow/lib/merge_gds.py
	$(call merge_gds,$(TRIAL_BUILD)/final/$(SLICE).def,$(SLICE),$(SLICE_LEFS),$(SLICE_GDS),$@)

vpp_slice-spare-trial: $(TRIAL_BUILD)/final/$(SLICE).gds

# Sign-off of what the trial may change, and the layout decks
# The goals include the slice's die area and bench figures, so placement and bench run with them.
vpp_slice-spare-trial-signoff: vpp_slice-spare-trial
	signoff run signoff/vpp_slice_spare_trial.toml -D build=$(BUILD) --only $(TRIAL_CHECKS) -j $(THREADS) \
		--out $(TRIAL_SIGNOFF)

# Bad cases: the trial on a start whose chosen NAND2 swapped places with its neighbour must fail
# frozen, and the comparison must refuse a net that the plan does not add
vpp_slice-spare-trial-cases: $(TRIAL_BUILD)/final/done
	rm -rf $(TRIAL_CASE) && mkdir -p $(TRIAL_CASE)/start $(TRIAL_CASE)/final
	TRIAL_REPORT=$(abspath $(TRIAL_BUILD))/final/reports/rewire.txt \
	START_DB=$(abspath $(SLICE_BUILD))/final/$(SLICE).odb BLOCK_BUILD=$(abspath $(TRIAL_CASE)) \
	$(PNR) -threads $(THREADS) -no_splash -exit tests/cases/spare_trial_swapped_spare.tcl \
		> $(TRIAL_CASE)/start/swap.log 2>&1 || { tail -20 $(TRIAL_CASE)/start/swap.log; exit 1; }
	@grep '^case: ' $(TRIAL_CASE)/start/swap.log
	$(call run_stage,$(TRIAL_CASE),flow/eco/spare_trial.tcl,$(TRIAL_CASE)/final/trial.log)
	tests/expect_fail.sh spare_trial_swapped_spare 'fail placement: 2 changes' \
		signoff run signoff/vpp_slice_spare_trial.toml -D build=$(BUILD) -D trial=$(notdir $(TRIAL_CASE)) \
		--only frozen -j $(THREADS) --out $(BUILD)/signoff/vpp_slice-spare-trial-swapped
	@mkdir -p $(TRIAL_NET_CASE)
	sed -f tests/cases/eco_compare_unplanned_new_net.sed tests/cases/eco/start.def > $(TRIAL_NET_CASE)/new_net.def
	python3 flow/eco/compare_def.py --start tests/cases/eco/start.def --eco $(TRIAL_NET_CASE)/new_net.def \
		--tech-lef $(TRIAL_TECH_LEF) --report $(TRIAL_NET_CASE)/masks.txt --nets mid --new-nets spare_y
	tests/expect_fail.sh eco_compare_unplanned_new_net 'net spare_y was added, which the ECO does not plan' \
		python3 flow/eco/compare_def.py --start tests/cases/eco/start.def --eco $(TRIAL_NET_CASE)/new_net.def \
		--tech-lef $(TRIAL_TECH_LEF) --report $(TRIAL_NET_CASE)/masks_case.txt --nets mid

endif
