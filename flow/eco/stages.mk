# Release 1.4: metal-only ECO of release 1.3's final layouts
# Each ECO level has a build folder of its own, whose start is a link to the released level's
# final stage, checked first against the release's hand-off manifest.

SLICE_ECO_LEVEL := $(SLICE_LEVEL)_eco
SLICE_ECO_BUILD := $(SIGNED_SLICE_BUILD)
TOP_ECO_LEVEL := $(TOP_LEVEL)_eco
TOP_ECO_BUILD := $(SIGNED_TOP_BUILD)
ECO_FLOW := flow/eco/rewire.tcl flow/eco/compare_def.py

# The ECO writes its own folders and reads the released ones, which must stay as built
ifneq ($(filter $(abspath $(SLICE_BUILD) $(TOP_BUILD)),$(abspath $(SLICE_ECO_BUILD) $(TOP_ECO_BUILD))),)
$(error the ECO levels' build folders must differ from the released levels')
endif
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
RELEASE_13_MANIFEST := runs/handoff$(subst _,-,$(LEVEL_SUFFIX))-manifest-1.3.txt
TECH_PLATFORM_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: eco-rtl vpp_slice-eco-final arvensis_vpp-eco-final vpp_slice-eco-synth arvensis_vpp-eco-synth

# Patched copy of the RTL, and the ECO levels' design descriptions
ECO_RTL := $(BUILD)/eco_rtl
ECO_RTL_KEY := $(ECO_RTL)/key

$(ECO_RTL_KEY): FORCE
	$(call stage_key,$@,$(ECO_PATCHES) $(sort $(wildcard rtl/*/*.sv rtl/config/*/*.sv)) flow/eco/eco_design.py,)

$(ECO_RTL)/done: $(ECO_RTL_KEY)
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_RTL)/rtl
	cp -r rtl $(ECO_RTL)/rtl
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_RTL) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 flow/eco/eco_design.py --design designs/vpp_slice.json --rtl $(ECO_RTL) --out $(ECO_RTL)/vpp_slice_eco.json
	python3 flow/eco/eco_design.py --design designs/vpp_slice_4tap.json --rtl $(ECO_RTL) --out $(ECO_RTL)/vpp_slice_4tap_eco.json
	python3 flow/eco/eco_design.py --design design.json --rtl $(ECO_RTL) --out $(ECO_RTL)/arvensis_vpp_eco.json
	python3 flow/eco/eco_design.py --design designs/arvensis_vpp_4tap.json --rtl $(ECO_RTL) --out $(ECO_RTL)/arvensis_vpp_4tap_eco.json
	@touch $@

eco-rtl: $(ECO_RTL)/done

# Synthesis of the patched RTL, which the ECO's netlist is proved equal to
SLICE_ECO_RTL := $(addprefix $(ECO_RTL)/,$(SLICE_RTL))
TOP_ECO_RTL := $(addprefix $(ECO_RTL)/,$(TOP_RTL))

$(SLICE_ECO_BUILD)/synth/$(SLICE).v: $(ECO_RTL)/done tools/synth.tcl tools/tools.mk
	$(call run_synth,$(SLICE),$(SLICE_ECO_RTL),$(SLICE_MACROS),$(SLICE_SDC),$(SLICE_ECO_BUILD)/synth)

$(TOP_ECO_BUILD)/synth/$(TOP).v: private SLOW_CELL_LIB += $(SLICE_SLOW_LIB)
$(TOP_ECO_BUILD)/synth/$(TOP).v: $(ECO_RTL)/done $(SLICE_BUILD)/abstract/done tools/synth.tcl tools/tools.mk
	$(call run_synth,$(TOP),$(TOP_ECO_RTL),$(TOP_MACROS),$(TOP_SDC),$(TOP_ECO_BUILD)/synth)

vpp_slice-eco-synth: $(SLICE_ECO_BUILD)/synth/$(SLICE).v
arvensis_vpp-eco-synth: $(TOP_ECO_BUILD)/synth/$(TOP).v

# Slice: start from release 1.3's final layout and views
$(SLICE_ECO_BUILD)/start.done: $(SLICE_BUILD)/final/$(SLICE).gds $(SLICE_BUILD)/abstract/done \
		$(RELEASE_13_MANIFEST) flow/eco/check_start.py
	@mkdir -p $(SLICE_ECO_BUILD)
	python3 flow/eco/check_start.py --manifest $(RELEASE_13_MANIFEST) \
		$(foreach file,$(SLICE).gds $(SLICE).v $(SLICE).spef,--entry $(SLICE_LEVEL)/$(file)=$(SLICE_BUILD)/final/$(file)) \
		$(foreach suffix,.lef _slow.lib _typ.lib _fast.lib,\
			--entry $(SLICE_LEVEL)/$(SLICE)$(suffix)=$(SLICE_BUILD)/abstract/$(SLICE)$(suffix))
	ln -sfn $(abspath $(SLICE_BUILD)/final) $(SLICE_ECO_BUILD)/start
	@touch $@

# Slice: rewire, route the touched nets and compare with the start
$(SLICE_ECO_BUILD)/final/key: $(SLICE_ECO_BUILD)/start.done FORCE
	$(call stage_key,$@,$(SLICE_BUILD)/final/$(SLICE).odb $(SLICE_CLOSING) flow/vpp_slice/metal_eco.tcl $(ECO_FLOW),$(SLICE_SETTINGS))

$(SLICE_ECO_BUILD)/final/done: $(SLICE_ECO_BUILD)/final/key
	$(call run_stage,$(SLICE_ECO_BUILD),flow/vpp_slice/metal_eco.tcl,$(SLICE_ECO_BUILD)/final/eco.log)
	@grep '^eco: ' $(SLICE_ECO_BUILD)/final/eco.log
	python3 flow/eco/compare_def.py --start $(SLICE_BUILD)/final/$(SLICE).def --eco $(SLICE_ECO_BUILD)/final/$(SLICE).def \
		--tech-lef $(TECH_PLATFORM_LEF) --report $(SLICE_ECO_BUILD)/final/reports/masks.txt \
		--nets $$(awk '$$1 == "cut" || $$1 == "joined" { print $$2 }' $(SLICE_ECO_BUILD)/final/reports/rewire.txt)
	@touch $@

$(SLICE_ECO_BUILD)/final/$(SLICE).gds: $(SLICE_ECO_BUILD)/final/done flow/lib/merge_gds.py
	$(call merge_gds,$(SLICE_ECO_BUILD)/final/$(SLICE).def,$(SLICE),$(SLICE_LEFS),$(SLICE_GDS),$@)

$(SLICE_ECO_BUILD)/abstract/key: $(SLICE_ECO_BUILD)/final/done FORCE
	$(call stage_key,$@,$(SLICE_ECO_BUILD)/final/$(SLICE).odb $(SLICE_ECO_BUILD)/final/$(SLICE).spef \
		$(SLICE_SETUP) flow/vpp_slice/abstract.tcl,$(SLICE_SETTINGS))

$(SLICE_ECO_BUILD)/abstract/done: $(SLICE_ECO_BUILD)/abstract/key
	$(call write_views,$(SLICE_ECO_BUILD),flow/vpp_slice/abstract.tcl,)
	@touch $@

vpp_slice-eco-final: $(SLICE_ECO_BUILD)/final/$(SLICE).gds $(SLICE_ECO_BUILD)/abstract/done \
	$(SLICE_ECO_BUILD)/synth/$(SLICE).v

# Top: the slice's ECO views stand in for release 1.3's
TOP_ECO_VIEWS := SLICE_LEF=$(abspath $(SLICE_ECO_BUILD)/abstract/vpp_slice.lef) \
	SLICE_SLOW_LIB=$(abspath $(SLICE_ECO_BUILD)/abstract/vpp_slice_slow.lib) \
	SLICE_FAST_LIB=$(abspath $(SLICE_ECO_BUILD)/abstract/vpp_slice_fast.lib) \
	SLICE_DIE_DEF=$(abspath $(SLICE_ECO_BUILD)/final/vpp_slice.def) \
	SLICE_CLOCK_SUMMARY=$(abspath $(SLICE_ECO_BUILD)/final/summary.txt)

$(TOP_ECO_BUILD)/start.done: $(TOP_BUILD)/final/$(TOP).gds $(TOP_BUILD)/abstract/done \
		$(RELEASE_13_MANIFEST) flow/eco/check_start.py
	@mkdir -p $(TOP_ECO_BUILD)
	python3 flow/eco/check_start.py --manifest $(RELEASE_13_MANIFEST) \
		$(foreach file,$(TOP).gds $(TOP).v $(TOP).spef,--entry $(TOP_LEVEL)/$(file)=$(TOP_BUILD)/final/$(file)) \
		$(foreach suffix,.lef _slow.lib _typ.lib _fast.lib,\
			--entry $(TOP_LEVEL)/$(TOP)$(suffix)=$(TOP_BUILD)/abstract/$(TOP)$(suffix))
	ln -sfn $(abspath $(TOP_BUILD)/final) $(TOP_ECO_BUILD)/start
	@touch $@

$(TOP_ECO_BUILD)/final/key: $(TOP_ECO_BUILD)/start.done $(SLICE_ECO_BUILD)/abstract/done FORCE
	$(call stage_key,$@,$(TOP_BUILD)/final/$(TOP).odb $(TOP_SETUP) flow/arvensis_vpp/margins.tcl \
		$(addprefix $(SLICE_ECO_BUILD)/,final/summary.txt abstract/vpp_slice.lef abstract/vpp_slice_slow.lib \
		abstract/vpp_slice_fast.lib) flow/arvensis_vpp/metal_eco.tcl $(ECO_FLOW),$(TOP_SETTINGS))

$(TOP_ECO_BUILD)/final/done: $(TOP_ECO_BUILD)/final/key
	$(call run_stage,$(TOP_ECO_BUILD),flow/arvensis_vpp/metal_eco.tcl,$(TOP_ECO_BUILD)/final/eco.log,$(TOP_ECO_VIEWS))
	@grep '^eco: ' $(TOP_ECO_BUILD)/final/eco.log
	python3 flow/eco/compare_def.py --start $(TOP_BUILD)/final/$(TOP).def --eco $(TOP_ECO_BUILD)/final/$(TOP).def \
		--tech-lef $(TECH_PLATFORM_LEF) --report $(TOP_ECO_BUILD)/final/reports/masks.txt \
		--nets $$(awk '$$1 == "cut" || $$1 == "joined" { print $$2 }' $(TOP_ECO_BUILD)/final/reports/rewire.txt)
	@touch $@

TOP_ECO_LEFS := $(filter-out $(SLICE_LEF),$(TOP_LEFS)) $(SLICE_ECO_BUILD)/abstract/vpp_slice.lef
TOP_ECO_GDS := $(filter-out $(SLICE_FINAL_GDS),$(TOP_GDS)) $(SLICE_ECO_BUILD)/final/vpp_slice.gds

$(TOP_ECO_BUILD)/final/$(TOP).gds: $(TOP_ECO_BUILD)/final/done $(SLICE_ECO_BUILD)/final/vpp_slice.gds flow/lib/merge_gds.py
	$(call merge_gds,$(TOP_ECO_BUILD)/final/$(TOP).def,$(TOP),$(TOP_ECO_LEFS),$(TOP_ECO_GDS),$@)

$(TOP_ECO_BUILD)/abstract/key: $(TOP_ECO_BUILD)/final/done FORCE
	$(call stage_key,$@,$(TOP_ECO_BUILD)/final/$(TOP).odb $(TOP_ECO_BUILD)/final/$(TOP).spef \
		$(TOP_SETUP) flow/arvensis_vpp/abstract.tcl,$(TOP_SETTINGS))

$(TOP_ECO_BUILD)/abstract/done: $(TOP_ECO_BUILD)/abstract/key
	$(call write_views,$(TOP_ECO_BUILD),flow/arvensis_vpp/abstract.tcl,$(TOP_ECO_VIEWS))
	@touch $@

arvensis_vpp-eco-final: vpp_slice-eco-final $(TOP_ECO_BUILD)/final/$(TOP).gds $(TOP_ECO_BUILD)/abstract/done \
	$(TOP_ECO_BUILD)/synth/$(TOP).v

# Equivalence of the ECO's final netlists
# With scan_en held at 0, each must equal the patched RTL whatever test_mode does, and release
# 1.3's RTL once test_mode is held at 0 too. Release 1.3's own netlist must fail the first proof.
RELEASE_13_COMMIT ?= 5ae942a
ECO_EQUIV_NETLIST ?= $(SLICE_ECO_BUILD)/final/$(SLICE).v
TOP_ECO_EQUIV_NETLIST ?= $(TOP_ECO_BUILD)/final/$(TOP).v
.PHONY: vpp_slice-eco-equiv vpp_slice-eco-equiv-case arvensis_vpp-eco-equiv arvensis_vpp-eco-equiv-case

vpp_slice-eco-equiv: $(SLICE_ECO_BUILD)/final/done $(ECO_RTL)/done
	GOLDEN_SOURCES="$(SLICE_ECO_RTL)" GOLDEN_NAME="the ECO" \
	$(call run_equiv,$(SLICE),$(SLICE_RTL),$(SLICE_MACROS),$(ECO_EQUIV_NETLIST),$(SLICE_BUILD)/synth/stages,$(SLICE_ECO_BUILD)/equiv)
	EQUIV_CONSTANTS='scan_en: 0, test_mode: 0' $(MAKE) --no-print-directory vpp_slice-eco-equiv-1.3

.PHONY: vpp_slice-eco-equiv-1.3 arvensis_vpp-eco-equiv-1.3
vpp_slice-eco-equiv-1.3:
	$(call run_equiv_commit,$(SLICE),$(SLICE_RTL),$(SLICE_MACROS),$(ECO_EQUIV_NETLIST),$(SLICE_BUILD)/synth/stages,$(SLICE_ECO_BUILD)/equiv_1.3,$(RELEASE_13_COMMIT))

# The slice's proof ends with no answer there, but its runs find the gates' inputs apart with
# test_mode at 1, which the message must name.
vpp_slice-eco-equiv-case: $(SLICE_BUILD)/final/done $(ECO_RTL)/done
	tests/expect_fail.sh equiv_release_1.3_netlist 'differ in runs (the first with test_mode = 1)' \
		env GOLDEN_SOURCES="$(SLICE_ECO_RTL)" GOLDEN_NAME="the ECO" \
		$(MAKE) --no-print-directory vpp_slice-equiv-netlist EQ_NETLIST=$(SLICE_BUILD)/final/$(SLICE).v \
		EQ_WORK=$(SLICE_ECO_BUILD)/equiv_case

arvensis_vpp-eco-equiv: private SLOW_CELL_LIB += $(SLICE_ECO_BUILD)/abstract/vpp_slice_slow.lib
arvensis_vpp-eco-equiv: export CLOCKS := clk pclk
arvensis_vpp-eco-equiv: $(TOP_ECO_BUILD)/final/done $(ECO_RTL)/done
	GOLDEN_SOURCES="$(TOP_ECO_RTL)" GOLDEN_NAME="the ECO" \
	$(call run_equiv,$(TOP),$(TOP_RTL),$(TOP_MACROS),$(TOP_ECO_EQUIV_NETLIST),$(TOP_BUILD)/synth/stages,$(TOP_ECO_BUILD)/equiv)
	EQUIV_CONSTANTS='scan_en: 0, test_mode: 0' $(MAKE) --no-print-directory arvensis_vpp-eco-equiv-1.3

arvensis_vpp-eco-equiv-1.3: private SLOW_CELL_LIB += $(SLICE_ECO_BUILD)/abstract/vpp_slice_slow.lib
arvensis_vpp-eco-equiv-1.3: export CLOCKS := clk pclk
arvensis_vpp-eco-equiv-1.3:
	$(call run_equiv_commit,$(TOP),$(TOP_RTL),$(TOP_MACROS),$(TOP_ECO_EQUIV_NETLIST),$(TOP_BUILD)/synth/stages,$(TOP_ECO_BUILD)/equiv_1.3,$(RELEASE_13_COMMIT))

arvensis_vpp-eco-equiv-case: $(TOP_BUILD)/final/done $(ECO_RTL)/done
	tests/expect_fail.sh equiv_release_1.3_top_netlist 'equiv: FAIL, not equivalent' \
		$(MAKE) --no-print-directory arvensis_vpp-eco-equiv TOP_ECO_EQUIV_NETLIST=$(TOP_BUILD)/final/$(TOP).v

# Bad cases of the ECO's own checks: a netlist compared with another level's manifest entry, and
# the slice's ECO compared as if it had planned only one of its two nets
.PHONY: eco-cases
eco-cases: $(SLICE_ECO_BUILD)/final/done
	tests/expect_fail.sh eco_start_other_level 'differs from $(TOP_LEVEL)/$(TOP).v' \
		python3 flow/eco/check_start.py --manifest $(RELEASE_13_MANIFEST) \
		--entry $(TOP_LEVEL)/$(TOP).v=$(SLICE_BUILD)/final/$(SLICE).v
	tests/expect_fail.sh eco_compare_unplanned_net 'which the ECO does not plan' \
		python3 flow/eco/compare_def.py --start $(SLICE_BUILD)/final/$(SLICE).def \
		--eco $(SLICE_ECO_BUILD)/final/$(SLICE).def --tech-lef $(TECH_PLATFORM_LEF) \
		--report $(SLICE_ECO_BUILD)/final/reports/masks_case.txt \
		--nets $$(awk '$$1 == "joined" { print $$2 }' $(SLICE_ECO_BUILD)/final/reports/rewire.txt)

# Pictures of the ECO layouts
.PHONY: vpp_slice-eco-picture arvensis_vpp-eco-picture
vpp_slice-eco-picture: $(SLICE_ECO_BUILD)/final/done
	PICTURE_DEF=$(SLICE_ECO_BUILD)/final/$(SLICE).def PICTURE_MACROS="$(SLICE_MACROS)" \
	PICTURE_PNG=$(SLICE_ECO_BUILD)/final/$(SLICE).png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/lib/picture.tcl > $(SLICE_ECO_BUILD)/final/picture.log 2>&1 \
		|| { tail -20 $(SLICE_ECO_BUILD)/final/picture.log; exit 1; }
	@echo "picture: $(SLICE_ECO_BUILD)/final/$(SLICE).png"

arvensis_vpp-eco-picture: $(TOP_ECO_BUILD)/final/done
	PICTURE_DEF=$(abspath $(TOP_ECO_BUILD)/final/$(TOP).def) PICTURE_PNG=$(abspath $(TOP_ECO_BUILD)/final/$(TOP).png) \
	$(TOP_ECO_VIEWS) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/arvensis_vpp/picture.tcl \
		> $(TOP_ECO_BUILD)/final/picture.log 2>&1 || { tail -20 $(TOP_ECO_BUILD)/final/picture.log; exit 1; }
	@echo "picture: $(TOP_ECO_BUILD)/final/$(TOP).png"
