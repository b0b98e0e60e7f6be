# Top stages

TOP := arvensis_vpp
TOP_BUILD := $(BUILD)/$(TOP)
TOP_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/arvensis_vpp/func.sdc
TOP_SETTINGS := THREADS=$(THREADS) $(TOOL_VERSIONS)
TOP_SETUP := flow/arvensis_vpp/setup.tcl $(TOP_SDC) $(FLOW_LIB)

# Slice views: the slice flow's abstract when it exists, else a placeholder
SLICE_ABSTRACT ?= $(BUILD)/vpp_slice/abstract
ifneq ($(wildcard $(SLICE_ABSTRACT)/vpp_slice.lef),)
SLICE_VIEWS := $(SLICE_ABSTRACT)
else
SLICE_VIEWS := $(TOP_BUILD)/placeholder
endif
export SLICE_LEF := $(abspath $(SLICE_VIEWS)/vpp_slice.lef)
export SLICE_SLOW_LIB := $(abspath $(SLICE_VIEWS)/vpp_slice_slow.lib)
export SLICE_FAST_LIB := $(abspath $(SLICE_VIEWS)/vpp_slice_fast.lib)

.PHONY: arvensis_vpp-synth arvensis_vpp-floorplan arvensis_vpp-place arvensis_vpp-clock \
	arvensis_vpp-picture arvensis_vpp-scan-flush arvensis_vpp-floorplan-check

arvensis_vpp-synth: $(TOP_BUILD)/synth/$(TOP).v
arvensis_vpp-floorplan: $(TOP_BUILD)/floorplan/done
arvensis_vpp-place: $(TOP_BUILD)/place/done
arvensis_vpp-clock: $(TOP_BUILD)/clock/done

# Placeholder slice views
$(TOP_BUILD)/placeholder/key: FORCE
	$(call stage_key,$@,flow/arvensis_vpp/slice_placeholder.py flow/vpp_slice/setup.tcl doc/interface.rst \
		$(wildcard rtl/slice/vpp_slice.sv $(BUILD)/vpp_slice/floorplan/vpp_slice.def),)

$(TOP_BUILD)/placeholder/vpp_slice.lef: $(TOP_BUILD)/placeholder/key
	python3 flow/arvensis_vpp/slice_placeholder.py --root . --build $(BUILD) --out $(dir $@)

# Synthesis with the slices as black boxes, read from their slow view
$(TOP_BUILD)/synth/key: $(SLICE_VIEWS)/vpp_slice.lef FORCE
	$(call stage_key,$@,$(TOP_RTL) $(TOP_SDC) $(SLICE_SLOW_LIB) tools/synth.tcl tools/tools.mk,$(TOP_SETTINGS))

$(TOP_BUILD)/synth/$(TOP).v: SLOW_CELL_LIB += $(SLICE_SLOW_LIB)
$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth/key
	$(call run_synth,$(TOP),$(TOP_RTL),$(TOP_MACROS),$(TOP_SDC),$(TOP_BUILD)/synth)

# Floorplan, pins, scan flops and power grid
$(TOP_BUILD)/floorplan/key: $(TOP_BUILD)/synth/$(TOP).v FORCE
	$(call stage_key,$@,$< $(SLICE_LEF) $(TOP_SETUP) flow/lib/scan_swap.tcl \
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
	$(call stage_key,$@,$(TOP_BUILD)/place/$(TOP).odb $(TOP_SETUP) flow/arvensis_vpp/clock.tcl,$(TOP_SETTINGS))

$(TOP_BUILD)/clock/done: $(TOP_BUILD)/clock/key
	$(call run_stage,$(TOP_BUILD),flow/arvensis_vpp/clock.tcl,$(TOP_BUILD)/clock/clock.log)
	@touch $@

# Picture of the placed top
arvensis_vpp-picture: $(TOP_BUILD)/place/done
	PICTURE_DEF=$(TOP_BUILD)/place/$(TOP).def PICTURE_PNG=$(TOP_BUILD)/place/$(TOP).png \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/arvensis_vpp/picture.tcl \
		> $(TOP_BUILD)/place/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/place/picture.log; exit 1; }
	@echo "picture: $(TOP_BUILD)/place/$(TOP).png"

# Floorplan and scan targets of the placed top
arvensis_vpp-floorplan-check: $(TOP_BUILD)/place/done
	python3 tests/floorplan_check.py --level top --def $(TOP_BUILD)/place/$(TOP).def \
		--lef $(SLICE_LEF) --chains $(TOP_BUILD)/place/reports/scan_chains.rpt

# Flush of every chain, through the placed slice netlist
# Without a placed slice, only the top's own chains 4 and 5 are shifted, and the run says so.
SLICE_PLACED := $(BUILD)/vpp_slice/place
arvensis_vpp-scan-flush: $(TOP_BUILD)/place/done
	tests/scan/scan_flush.sh --top $(TOP) --netlist $(TOP_BUILD)/place/$(TOP).v \
		--chains $(TOP_BUILD)/place/reports/scan_chains.rpt --work $(TOP_BUILD)/scan_flush \
		$(if $(wildcard $(SLICE_PLACED)/vpp_slice.v),--netlist $(SLICE_PLACED)/vpp_slice.v \
		--through vpp_slice=$(SLICE_PLACED)/reports/scan_chains.rpt,--shell $(SLICE_SLOW_LIB) --only 4,5)
