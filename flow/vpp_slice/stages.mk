# Slice stages

SLICE := vpp_slice
SLICE_LEVEL := $(SLICE)$(LEVEL_SUFFIX)
SLICE_BUILD := $(BUILD)/$(SLICE_LEVEL)
SLICE_MACROS := RM_IHPSG13_2P_1024x32_c2_bm_bist
SLICE_RTL := $(CONFIG_RTL) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC := constraints/vpp_slice/func.sdc
SLICE_SETTINGS := THREADS=$(THREADS) CONFIG=$(CONFIG) $(TOOL_VERSIONS)
SLICE_SETUP := flow/vpp_slice/setup.tcl flow/config/$(CONFIG).tcl $(SLICE_SDC) $(FLOW_LIB)
SLICE_CLOSING := $(SLICE_SETUP) flow/vpp_slice/margins.tcl

.PHONY: vpp_slice-synth vpp_slice-floorplan vpp_slice-place vpp_slice-equiv vpp_slice-picture \
	vpp_slice-equiv-netlist vpp_slice-equiv-release vpp_slice-equiv-release-case vpp_slice-case vpp_slice-clock

vpp_slice-synth: $(SLICE_BUILD)/synth/$(SLICE).v
vpp_slice-floorplan: $(SLICE_BUILD)/floorplan/done
vpp_slice-place: $(SLICE_BUILD)/place/done
vpp_slice-clock: $(SLICE_BUILD)/clock/done

# Synthesis
$(SLICE_BUILD)/synth/key: FORCE
	$(call stage_key,$@,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(SLICE_SETTINGS))

$(SLICE_BUILD)/synth/$(SLICE).v: $(SLICE_BUILD)/synth/key
	$(call run_synth,$(SLICE),$(SLICE_RTL),$(SLICE_MACROS),$(SLICE_SDC),$(SLICE_BUILD)/synth)

# Floorplan, pins and power grid
$(SLICE_BUILD)/floorplan/key: $(SLICE_BUILD)/synth/$(SLICE).v FORCE
	$(call stage_key,$@,$< $(SLICE_SETUP) $(addprefix flow/vpp_slice/,floorplan.tcl pins.tcl pdn.tcl),$(SLICE_SETTINGS))

$(SLICE_BUILD)/floorplan/done: $(SLICE_BUILD)/floorplan/key
	$(call run_stage,$(SLICE_BUILD),flow/vpp_slice/floorplan.tcl,$(SLICE_BUILD)/floorplan/floorplan.log)
	@touch $@

# Global and detailed placement
$(SLICE_BUILD)/place/key: $(SLICE_BUILD)/floorplan/done FORCE
	$(call stage_key,$@,$(SLICE_BUILD)/floorplan/$(SLICE).odb $(SLICE_SETUP) flow/vpp_slice/place.tcl,$(SLICE_SETTINGS))

$(SLICE_BUILD)/place/done: $(SLICE_BUILD)/place/key
	$(call run_stage,$(SLICE_BUILD),flow/vpp_slice/place.tcl,$(SLICE_BUILD)/place/place.log)
	@touch $@

# Equivalence of the placed netlist with the RTL
vpp_slice-equiv: $(SLICE_BUILD)/place/done
	$(call run_equiv,$(SLICE),$(SLICE_RTL),$(SLICE_MACROS),$(SLICE_BUILD)/place/$(SLICE).v,$(SLICE_BUILD)/synth/stages,$(SLICE_BUILD)/equiv)

# Equivalence of any netlist of the slice, EQ_NETLIST, worked in EQ_WORK
vpp_slice-equiv-netlist:
	$(call run_equiv,$(SLICE),$(SLICE_RTL),$(SLICE_MACROS),$(EQ_NETLIST),$(SLICE_BUILD)/synth/stages,$(EQ_WORK))

# Equivalence of the synthesized netlist with the RTL of release 1.2, whose registers it keeps
RELEASE_RTL_COMMIT ?= 245d948
RELEASE_SYNTH ?= $(SLICE_BUILD)/synth
vpp_slice-equiv-release: $(SLICE_BUILD)/synth/$(SLICE).v
	$(call run_equiv_commit,$(SLICE),$(SLICE_RTL),$(SLICE_MACROS),$(RELEASE_SYNTH)/$(SLICE).v,$(RELEASE_SYNTH)/stages,$(RELEASE_SYNTH)/../equiv_release,$(RELEASE_RTL_COMMIT))

# The same for a copy of the RTL with a gate enable a clock early; the proof must fail
EQUIV_CASE ?= tests/cases/equiv_read_gate_early.sed
EQUIV_CASE_NAME ?= $(basename $(notdir $(EQUIV_CASE)))
EQUIV_CASE_BUILD := $(SLICE_BUILD)/equiv_case
vpp_slice-equiv-release-case:
	rm -rf $(EQUIV_CASE_BUILD) && mkdir -p $(EQUIV_CASE_BUILD)
	cp -r rtl $(EQUIV_CASE_BUILD)/rtl
	sed -i -f $(EQUIV_CASE) $(EQUIV_CASE_BUILD)/rtl/*/*.sv
	@if diff -rq rtl $(EQUIV_CASE_BUILD)/rtl > /dev/null; then echo "$(EQUIV_CASE) changed nothing"; exit 1; fi
	$(call run_synth,$(SLICE),$(addprefix $(EQUIV_CASE_BUILD)/,$(SLICE_RTL)),$(SLICE_MACROS),$(SLICE_SDC),$(EQUIV_CASE_BUILD)/synth)
	tests/expect_fail.sh $(EQUIV_CASE_NAME) 'equiv: FAIL, not equivalent' \
		$(MAKE) --no-print-directory vpp_slice-equiv-release RELEASE_SYNTH=$(EQUIV_CASE_BUILD)/synth

# Mutants that survive the mutation check behind a clock gate (record 08): each edit must differ
# from the RTL of release 1.2 with scan shift off, and equal it once test_mode is held at 0 too, so
# that only test mode, where the gate stays open, can tell it from the design
SURVIVOR_CASES ?= $(sort $(wildcard tests/cases/equiv_survivor_*.sed))
.PHONY: vpp_slice-equiv-survivors
vpp_slice-equiv-survivors:
	@test -n "$(SURVIVOR_CASES)" || { echo "equiv-survivors: no case in tests/cases"; exit 1; }
	@for case in $(SURVIVOR_CASES); do \
		echo "equiv-survivors: $$case with scan_en held at 0"; \
		$(MAKE) --no-print-directory vpp_slice-equiv-release-case EQUIV_CASE=$$case || exit 1; \
		echo "equiv-survivors: $$case with scan_en and test_mode held at 0"; \
		EQUIV_CONSTANTS='scan_en: 0, test_mode: 0' $(MAKE) --no-print-directory vpp_slice-equiv-release \
			RELEASE_SYNTH=$(EQUIV_CASE_BUILD)/synth || exit 1; \
	done
	@echo "equiv-survivors: PASS, each edit differs from the design only in test mode"

# One bad layout of tests/cases/flow, FLOW_CASE, which the checks must refuse
vpp_slice-case:
	FLOW_CASE=$(FLOW_CASE) BLOCK_BUILD=$(abspath $(SLICE_BUILD)) \
	$(PNR) -threads $(THREADS) -no_splash -exit tests/cases/flow/bad_layout.tcl

# Picture of the placed slice
vpp_slice-picture: $(SLICE_BUILD)/place/done
	PICTURE_DEF=$(SLICE_BUILD)/place/$(SLICE).def PICTURE_MACROS="$(SLICE_MACROS)" \
	PICTURE_PNG=$(SLICE_BUILD)/place/$(SLICE).png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/lib/picture.tcl > $(SLICE_BUILD)/place/picture.log 2>&1 \
		|| { tail -20 $(SLICE_BUILD)/place/picture.log; exit 1; }
	@echo "picture: $(SLICE_BUILD)/place/$(SLICE).png"

# Clock tree and timing repair
$(SLICE_BUILD)/clock/key: $(SLICE_BUILD)/place/done FORCE
	$(call stage_key,$@,$(SLICE_BUILD)/place/$(SLICE).odb $(SLICE_CLOSING) flow/vpp_slice/clock.tcl,$(SLICE_SETTINGS))

$(SLICE_BUILD)/clock/done: $(SLICE_BUILD)/clock/key
	$(call run_stage,$(SLICE_BUILD),flow/vpp_slice/clock.tcl,$(SLICE_BUILD)/clock/clock.log)
	@touch $@

# Cells by unit, from a synthesis that keeps the hierarchy
.PHONY: vpp_slice-units
vpp_slice-units: export SYNTH_KEEP_HIERARCHY := 1
vpp_slice-units:
	$(call run_synth,$(SLICE),$(SLICE_RTL),$(SLICE_MACROS),$(SLICE_SDC),$(SLICE_BUILD)/units)
	@echo "units: $(SLICE_BUILD)/units/cells.rpt"

.PHONY: vpp_slice-route vpp_slice-final vpp_slice-abstract vpp_slice-eco vpp_slice-route-picture

vpp_slice-route: $(SLICE_BUILD)/route/done
vpp_slice-final: $(SLICE_BUILD)/final/$(SLICE).gds
vpp_slice-abstract: $(SLICE_BUILD)/abstract/done

# Global and detailed routing, antenna and timing repair
$(SLICE_BUILD)/route/key: $(SLICE_BUILD)/clock/done FORCE
	$(call stage_key,$@,$(SLICE_BUILD)/clock/$(SLICE).odb $(SLICE_CLOSING) flow/vpp_slice/route.tcl,$(SLICE_SETTINGS))

$(SLICE_BUILD)/route/done: $(SLICE_BUILD)/route/key
	$(call run_stage,$(SLICE_BUILD),flow/vpp_slice/route.tcl,$(SLICE_BUILD)/route/route.log)
	@touch $@

# Fill, final database, netlist and parasitics, from the routes or from an ECO of them
SLICE_FINISH_FROM ?= route

$(SLICE_BUILD)/final/key: $(SLICE_BUILD)/$(SLICE_FINISH_FROM)/done FORCE
	$(call stage_key,$@,$(SLICE_BUILD)/$(SLICE_FINISH_FROM)/$(SLICE).odb $(SLICE_CLOSING) \
		flow/vpp_slice/finish.tcl,$(SLICE_SETTINGS) from $(SLICE_FINISH_FROM))

$(SLICE_BUILD)/final/done: export FINISH_FROM := $(SLICE_FINISH_FROM)
$(SLICE_BUILD)/final/done: $(SLICE_BUILD)/final/key
	$(call run_stage,$(SLICE_BUILD),flow/vpp_slice/finish.tcl,$(SLICE_BUILD)/final/final.log)
	@touch $@

# GDS of the final DEF merged with the cells' and line stores' layouts
# The DEF names its generated vias after the platform's technology LEF, which sign-off reads too.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SLICE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(SLICE_MACROS),$(KIT_REFS)/sg13g2_sram/lef/$(macro).lef)
SLICE_GDS := $(KIT_REFS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(SLICE_MACROS),$(KIT_REFS)/sg13g2_sram/gds/$(macro).gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(SLICE_BUILD)/final/$(SLICE).gds: $(SLICE_BUILD)/final/done flow/lib/merge_gds.py
	$(call merge_gds,$(SLICE_BUILD)/final/$(SLICE).def,$(SLICE),$(SLICE_LEFS),$(SLICE_GDS),$@)

# The line stores' layouts hold empty placeholder cells of their bit kit
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Abstract and timing views, one corner a session
$(SLICE_BUILD)/abstract/key: $(SLICE_BUILD)/final/done FORCE
	$(call stage_key,$@,$(SLICE_BUILD)/final/$(SLICE).odb $(SLICE_BUILD)/final/$(SLICE).spef \
		$(SLICE_SETUP) flow/vpp_slice/abstract.tcl,$(SLICE_SETTINGS))

$(SLICE_BUILD)/abstract/done: $(SLICE_BUILD)/abstract/key
	$(call write_views,$(SLICE_BUILD),flow/vpp_slice/abstract.tcl,)
	@touch $@

$(addprefix $(SLICE_BUILD)/abstract/$(SLICE),.lef _slow.lib _fast.lib _typ.lib): $(SLICE_BUILD)/abstract/done ;

# Picture of the routed slice
vpp_slice-route-picture: $(SLICE_BUILD)/route/done
	PICTURE_DEF=$(SLICE_BUILD)/route/$(SLICE).def PICTURE_MACROS="$(SLICE_MACROS)" \
	PICTURE_PNG=$(SLICE_BUILD)/route/$(SLICE).png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/lib/picture.tcl > $(SLICE_BUILD)/route/picture.log 2>&1 \
		|| { tail -20 $(SLICE_BUILD)/route/picture.log; exit 1; }
	@echo "picture: $(SLICE_BUILD)/route/$(SLICE).png"

# ECO of the routed slice on sign-off's parasitics, run only where sign-off timing has misses
SLICE_SIGNOFF := $(BUILD)/signoff/$(SLICE_LEVEL)-pnr

$(SLICE_BUILD)/eco/key: $(SLICE_BUILD)/route/done FORCE
	$(call stage_key,$@,$(SLICE_BUILD)/route/$(SLICE).odb $(SLICE_CLOSING) flow/vpp_slice/eco.tcl \
		$(wildcard $(SLICE_SIGNOFF)/parasitics/*.spef),$(SLICE_SETTINGS))

$(SLICE_BUILD)/eco/done: export ECO_PARASITICS := $(abspath $(SLICE_SIGNOFF))/parasitics
$(SLICE_BUILD)/eco/done: $(SLICE_BUILD)/eco/key
	$(call run_stage,$(SLICE_BUILD),flow/vpp_slice/eco.tcl,$(SLICE_BUILD)/eco/eco.log)
	@touch $@

vpp_slice-eco:
	@python3 flow/lib/timing_misses.py $(SLICE_SIGNOFF)/report.json; status=$$?; \
	if [ $$status -eq 0 ]; then \
		$(MAKE) --no-print-directory $(SLICE_BUILD)/eco/done && \
		$(MAKE) --no-print-directory vpp_slice-final vpp_slice-abstract SLICE_FINISH_FROM=eco; \
	elif [ $$status -eq 1 ]; then \
		echo "eco: sign-off timing in $(SLICE_SIGNOFF) has no misses, nothing to mend"; \
	else \
		exit 1; \
	fi
