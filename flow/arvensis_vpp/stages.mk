# Top stages

TOP := arvensis_vpp
TOP_LEVEL := $(TOP)$(LEVEL_SUFFIX)
TOP_BUILD := $(BUILD)/$(TOP_LEVEL)
TOP_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/arvensis_vpp/func.sdc
TOP_SETTINGS := THREADS=$(THREADS) CONFIG=$(CONFIG) $(TOOL_VERSIONS)
TOP_SETUP := flow/arvensis_vpp/setup.tcl flow/arvensis_vpp/levels.tcl flow/config/$(CONFIG).tcl $(TOP_SDC) $(FLOW_LIB)

# Slice views: the slice flow's abstract, which make builds first
# CI synthesizes the top before the slice is laid out, so it asks for the placeholder views.
SLICE_VIEWS_FROM ?= abstract
ifeq ($(SLICE_VIEWS_FROM),placeholder)
SLICE_VIEWS := $(TOP_BUILD)/placeholder
else ifeq ($(SLICE_VIEWS_FROM),abstract)
SLICE_VIEWS := $(SLICE_BUILD)/abstract
else
$(error SLICE_VIEWS_FROM must be abstract or placeholder, not $(SLICE_VIEWS_FROM))
endif
export SLICE_LEF := $(abspath $(SLICE_VIEWS)/vpp_slice.lef)
export SLICE_SLOW_LIB := $(abspath $(SLICE_VIEWS)/vpp_slice_slow.lib)
export SLICE_FAST_LIB := $(abspath $(SLICE_VIEWS)/vpp_slice_fast.lib)

# Slice die, which the floorplan measures margins and channels to
# The placeholder's die fills its abstract.
export SLICE_DIE_DEF := $(if $(filter abstract,$(SLICE_VIEWS_FROM)),$(abspath $(SLICE_BUILD)/final/vpp_slice.def))

# Slice clock figures: its timing views, and the report of its final layout for the register mean
export SLICE_CLOCK_SUMMARY := $(abspath $(SLICE_BUILD)/final/summary.txt)
SLICE_CLOCK := $(SLICE_CLOCK_SUMMARY) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB)
TOP_CLOSING := $(TOP_SETUP) flow/arvensis_vpp/margins.tcl $(SLICE_CLOCK)

.PHONY: arvensis_vpp-synth arvensis_vpp-floorplan arvensis_vpp-place arvensis_vpp-clock \
	arvensis_vpp-picture arvensis_vpp-scan-flush arvensis_vpp-floorplan-check

arvensis_vpp-synth: $(TOP_BUILD)/synth/$(TOP).v
arvensis_vpp-floorplan: $(TOP_BUILD)/floorplan/done
arvensis_vpp-place: $(TOP_BUILD)/place/done
arvensis_vpp-clock: $(TOP_BUILD)/clock/done

# Placeholder slice views
$(TOP_BUILD)/placeholder/key: FORCE
	$(call stage_key,$@,flow/arvensis_vpp/slice_placeholder.py flow/vpp_slice/setup.tcl doc/interface.rst \
		$(wildcard rtl/slice/vpp_slice.sv $(SLICE_BUILD)/floorplan/vpp_slice.def),$(CONFIG))

$(TOP_BUILD)/placeholder/vpp_slice.lef: $(TOP_BUILD)/placeholder/key
	python3 flow/arvensis_vpp/slice_placeholder.py --root . --slice-build $(SLICE_BUILD) --out $(dir $@)

# Synthesis with the slices as black boxes, read from their slow view
$(TOP_BUILD)/synth/key: $(SLICE_VIEWS)/vpp_slice.lef FORCE
	$(call stage_key,$@,$(TOP_RTL) $(TOP_SDC) $(SLICE_SLOW_LIB) tools/synth.tcl tools/tools.mk,$(TOP_SETTINGS))

# Private, so that a slice synthesis that make runs on the way reads only its own libraries
$(TOP_BUILD)/synth/$(TOP).v: private SLOW_CELL_LIB += $(SLICE_SLOW_LIB)
$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth/key
	$(call run_synth,$(TOP),$(TOP_RTL),$(TOP_MACROS),$(TOP_SDC),$(TOP_BUILD)/synth)

# Equivalence of the synthesized netlist with the RTL of release 1.2, the slices compared at their pins
.PHONY: arvensis_vpp-equiv-release
arvensis_vpp-equiv-release: private SLOW_CELL_LIB += $(SLICE_SLOW_LIB)
arvensis_vpp-equiv-release: export CLOCKS := clk pclk
arvensis_vpp-equiv-release: $(TOP_BUILD)/synth/$(TOP).v
	$(call run_equiv_commit,$(TOP),$(TOP_RTL),$(TOP_MACROS),$<,$(TOP_BUILD)/synth/stages,$(TOP_BUILD)/equiv_release,$(RELEASE_RTL_COMMIT))

# Floorplan, pins, scan flops and power grid
$(TOP_BUILD)/floorplan/key: $(TOP_BUILD)/synth/$(TOP).v FORCE
	$(call stage_key,$@,$< $(SLICE_LEF) $(SLICE_DIE_DEF) $(TOP_SETUP) flow/lib/scan_swap.tcl \
		$(addprefix flow/arvensis_vpp/,floorplan.tcl pins.tcl pdn.tcl),$(TOP_SETTINGS))

$(TOP_BUILD)/floorplan/done: $(TOP_BUILD)/floorplan/key
	$(call run_stage,$(TOP_BUILD),flow/arvensis_vpp/floorplan.tcl,$(TOP_BUILD)/floorplan/floorplan.log)
	@touch $@

# Global placement, scan stitching, repair and legal placement
$(TOP_BUILD)/place/key: $(TOP_BUILD)/floorplan/done FORCE
	$(call stage_key,$@,$(TOP_BUILD)/floorplan/$(TOP).odb $(TOP_SETUP) flow/lib/scan_stitch.tcl \
		flow/arvensis_vpp/place.tcl,$(TOP_SETTINGS))

$(TOP_BUILD)/place/done: $(TOP_BUILD)/place/key
	$(call run_stage,$(TOP_BUILD),flow/arvensis_vpp/place.tcl,$(TOP_BUILD)/place/place.log)
	@touch $@

# Clock trunk and tree
$(TOP_BUILD)/clock/key: $(TOP_BUILD)/place/done FORCE
	$(call stage_key,$@,$(TOP_BUILD)/place/$(TOP).odb $(TOP_CLOSING) flow/arvensis_vpp/clock.tcl,$(TOP_SETTINGS))

$(TOP_BUILD)/clock/done: $(TOP_BUILD)/clock/key
	$(call run_stage,$(TOP_BUILD),flow/arvensis_vpp/clock.tcl,$(TOP_BUILD)/clock/clock.log)
	@touch $@

# Diodes, global and detailed routing, antenna and timing repair
.PHONY: arvensis_vpp-route
arvensis_vpp-route: $(TOP_BUILD)/route/done

$(TOP_BUILD)/route/key: $(TOP_BUILD)/clock/done FORCE
	$(call stage_key,$@,$(TOP_BUILD)/clock/$(TOP).odb $(TOP_CLOSING) flow/arvensis_vpp/route.tcl \
		flow/arvensis_vpp/wrong_way.py,$(TOP_SETTINGS))

$(TOP_BUILD)/route/done: $(TOP_BUILD)/route/key
	$(call run_stage,$(TOP_BUILD),flow/arvensis_vpp/route.tcl,$(TOP_BUILD)/route/route.log)
	@touch $@

# Trunk ECO on the routed top, which balances the slices' registers against the top's again
# Routing moved the 4-tap top's registers 0.08 ns ahead of the slices' at the slow corner and
# 0.06 ns at the fast one, which took flat hold at the egress ports below zero (record 06).
.PHONY: arvensis_vpp-eco
arvensis_vpp-eco: $(TOP_BUILD)/eco/done

$(TOP_BUILD)/eco/key: $(TOP_BUILD)/route/done FORCE
	$(call stage_key,$@,$(TOP_BUILD)/route/$(TOP).odb $(TOP_CLOSING) flow/arvensis_vpp/eco.tcl,$(TOP_SETTINGS))

$(TOP_BUILD)/eco/done: $(TOP_BUILD)/eco/key
	$(call run_stage,$(TOP_BUILD),flow/arvensis_vpp/eco.tcl,$(TOP_BUILD)/eco/eco.log)
	@touch $@

# Fill, final database, netlist and parasitics, from the trunk ECO
# Release 1.0 finished from the routes, at its own commit.
TOP_FINISH_FROM ?= eco
.PHONY: arvensis_vpp-final arvensis_vpp-route-picture
arvensis_vpp-final: $(TOP_BUILD)/final/$(TOP).gds

$(TOP_BUILD)/final/key: $(TOP_BUILD)/$(TOP_FINISH_FROM)/done FORCE
	$(call stage_key,$@,$(TOP_BUILD)/$(TOP_FINISH_FROM)/$(TOP).odb $(TOP_CLOSING) flow/arvensis_vpp/finish.tcl,$(TOP_SETTINGS) from $(TOP_FINISH_FROM))

$(TOP_BUILD)/final/done: export FINISH_FROM := $(TOP_FINISH_FROM)
$(TOP_BUILD)/final/done: $(TOP_BUILD)/final/key
	$(call run_stage,$(TOP_BUILD),flow/arvensis_vpp/finish.tcl,$(TOP_BUILD)/final/final.log)
	@touch $@

# GDS of the final DEF merged with the cells', FIFOs' and slices' layouts
# The slice's layout brings its line stores, whose bit kit holds empty placeholder cells.
SLICE_FINAL_GDS := $(SLICE_BUILD)/final/vpp_slice.gds
TOP_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(TOP_MACROS),$(KIT_REFS)/sg13g2_sram/lef/$(macro).lef) $(SLICE_LEF)
TOP_GDS := $(KIT_REFS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(TOP_MACROS),$(KIT_REFS)/sg13g2_sram/gds/$(macro).gds) $(SLICE_FINAL_GDS)

$(TOP_BUILD)/final/gds.key: $(TOP_BUILD)/final/done $(SLICE_FINAL_GDS) FORCE
	$(call stage_key,$@,$(TOP_BUILD)/final/$(TOP).def $(SLICE_FINAL_GDS) $(SLICE_LEF) flow/lib/merge_gds.py,)

$(TOP_BUILD)/final/$(TOP).gds: $(TOP_BUILD)/final/gds.key
	$(call merge_gds,$(TOP_BUILD)/final/$(TOP).def,$(TOP),$(TOP_LEFS),$(TOP_GDS),$@)

# Flat timing of both levels' final netlists and parasitics
.PHONY: arvensis_vpp-flat-timing arvensis_vpp-flat-timing-case
FLAT_SLICE := $(SIGNED_SLICE_BUILD)/final
FLAT_OUT ?= $(SIGNED_TOP_BUILD)/flat_timing

arvensis_vpp-flat-timing: $(SIGNED_TOP_BUILD)/final/done
	PNR="$(PNR)" THREADS=$(THREADS) FLAT_OUT=$(abspath $(FLAT_OUT)) \
	FLAT_TOP_NETLIST=$(SIGNED_TOP_BUILD)/final/$(TOP).v FLAT_TOP_SPEF=$(SIGNED_TOP_BUILD)/final/$(TOP).spef \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE)/vpp_slice.v FLAT_SLICE_SPEF=$(or $(FLAT_SLICE_SPEF_OVERRIDE),$(FLAT_SLICE)/vpp_slice.spef) \
	FLAT_FUNC_SDC=constraints/arvensis_vpp/func.sdc FLAT_SHIFT_SDC=constraints/arvensis_vpp/shift.sdc \
	FLAT_CAPTURE_SDC=constraints/arvensis_vpp/capture.sdc \
	tests/flat_timing/run.sh

# The same on a slice parasitics file that the case's script spoils; it must fail
FLAT_CASE ?= tests/cases/flat_timing/slice_spef_without_nets.sed
arvensis_vpp-flat-timing-case: $(SIGNED_TOP_BUILD)/final/done
	@mkdir -p $(SIGNED_TOP_BUILD)/flat_timing_case
	sed -f $(FLAT_CASE) $(FLAT_SLICE)/vpp_slice.spef > $(SIGNED_TOP_BUILD)/flat_timing_case/vpp_slice.spef
	@if $(MAKE) --no-print-directory arvensis_vpp-flat-timing FLAT_OUT=$(SIGNED_TOP_BUILD)/flat_timing_case \
		FLAT_SLICE_SPEF_OVERRIDE=$(SIGNED_TOP_BUILD)/flat_timing_case/vpp_slice.spef; then \
		echo "flat-timing case $(FLAT_CASE): accepted, the check is broken"; exit 1; \
	else \
		echo "flat-timing case $(FLAT_CASE): refused, as it must be"; \
	fi

# Picture of the routed top
arvensis_vpp-route-picture: $(TOP_BUILD)/final/done
	PICTURE_DEF=$(abspath $(TOP_BUILD)/final/$(TOP).def) PICTURE_PNG=$(abspath $(TOP_BUILD)/final/$(TOP).png) \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/arvensis_vpp/picture.tcl \
		> $(TOP_BUILD)/final/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/final/picture.log; exit 1; }
	@echo "picture: $(TOP_BUILD)/final/$(TOP).png"

# Picture of the placed top
arvensis_vpp-picture: $(TOP_BUILD)/place/done
	PICTURE_DEF=$(TOP_BUILD)/place/$(TOP).def PICTURE_PNG=$(TOP_BUILD)/place/$(TOP).png \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/arvensis_vpp/picture.tcl \
		> $(TOP_BUILD)/place/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/place/picture.log; exit 1; }
	@echo "picture: $(TOP_BUILD)/place/$(TOP).png"

# Floorplan, scan and spare targets of the placed top
TOP_FLOORPLAN_CHECK = python3 tests/floorplan_check.py --level top --def $(TOP_BUILD)/place/$(TOP).def \
	--lef $(SLICE_LEF) --slice-def $(SLICE_BUILD)/final/vpp_slice.def --chains $(TOP_BUILD)/place/reports/scan_chains.rpt

arvensis_vpp-floorplan-check: $(TOP_BUILD)/place/done
	$(TOP_FLOORPLAN_CHECK)
	tests/expect_fail.sh floorplan_pin_wrong_side 'eg0_valid on west' $(TOP_FLOORPLAN_CHECK) --case floorplan_pin_wrong_side
	tests/expect_fail.sh floorplan_slice_dies_apart 'between the slice dies 40.28 um' \
		$(TOP_FLOORPLAN_CHECK) --case floorplan_slice_dies_apart
	tests/expect_fail.sh floorplan_spare_top_east_bare 'FAIL  every row of the spare regions' \
		$(TOP_FLOORPLAN_CHECK) --case floorplan_spare_top_east_bare

# Flush of every chain, through the placed slice netlist
# Without a placed slice, only the top's own chains 4 and 5 are shifted, and the run says so.
SLICE_PLACED := $(SLICE_BUILD)/place
arvensis_vpp-scan-flush: $(TOP_BUILD)/place/done
	tests/scan/scan_flush.sh --top $(TOP) --netlist $(TOP_BUILD)/place/$(TOP).v \
		--chains $(TOP_BUILD)/place/reports/scan_chains.rpt --work $(TOP_BUILD)/scan_flush \
		$(if $(wildcard $(SLICE_PLACED)/vpp_slice.v),--netlist $(SLICE_PLACED)/vpp_slice.v \
		--through vpp_slice=$(SLICE_PLACED)/reports/scan_chains.rpt,--shell $(SLICE_SLOW_LIB) --only 4,5)

# Abstract and timing views of the top, one corner a session
.PHONY: arvensis_vpp-abstract
arvensis_vpp-abstract: $(TOP_BUILD)/abstract/done

$(TOP_BUILD)/abstract/key: $(TOP_BUILD)/final/done FORCE
	$(call stage_key,$@,$(TOP_BUILD)/final/$(TOP).odb $(TOP_BUILD)/final/$(TOP).spef \
		$(TOP_SETUP) flow/arvensis_vpp/abstract.tcl,$(TOP_SETTINGS))

$(TOP_BUILD)/abstract/done: $(TOP_BUILD)/abstract/key
	$(call write_views,$(TOP_BUILD),flow/arvensis_vpp/abstract.tcl,)
	@touch $@
