# Testbenches and own checks

include tests/flat_timing/ports.mk
include tests/long/long.mk
include tests/scan/capture.mk

export VERILATE
export TEST_LOGS := $(BUILD)/test-logs$(LEVEL_SUFFIX)
SIGNOFF_JOBS ?= 6

.PHONY: bench-slice bench-top model-check latency own-cases \
	signoff-function-slice signoff-function-top signoff-early-slice signoff-early-top

# Testbench runs outside sign-off
# Each configuration builds in folders of its own
bench-slice:
	BUILD_DIR=$(BUILD)/slice_bench$(LEVEL_SUFFIX) tests/slice_bench.sh

bench-top:
	BUILD_DIR=$(abspath $(BUILD))/top_bench$(LEVEL_SUFFIX) tests/top_bench.sh

# Own checks, each with the bad case that it must fail on
model-check:
	tests/model/run.sh
	tests/expect_fail.sh model_bad_tie 'FAIL three-way tie' tests/model/run.sh --case tests/cases/model_bad_tie.patch

latency: export LATENCY_BUILD := $(abspath $(BUILD))/latency$(LEVEL_SUFFIX)
latency:
	tests/latency/run.sh
	tests/expect_fail.sh latency_extra_stage 'head 1 differs from head 0' tests/latency/run.sh \
		--case tests/cases/latency_extra_stage.patch

# Memory test bad cases: $(call slice_bench_case,CASE,MESSAGE) runs the slice's mbist run, and
# $(call top_bench_case,CASE,MESSAGE,RUN) a top run, on the RTL edited by tests/cases/CASE.sed
comma := ,
slice_bench_case = tests/expect_fail.sh $(1) '$(2)' env RTL_EDIT=tests/cases/$(1).sed \
	BUILD_DIR=$(BUILD)/slice_bench_case$(LEVEL_SUFFIX) tests/slice_bench.sh mbist
top_bench_case = tests/expect_fail.sh $(1) '$(2)' env RTL_EDIT=tests/cases/$(1).sed \
	BUILD_DIR=$(BUILD)/top_bench_case$(LEVEL_SUFFIX) tests/top_bench.sh $(3)

own-cases:
	tests/expect_fail.sh top_bench_bt709_red 'BENCH FAIL' env RTL_EDIT=tests/cases/top_bench_bt709_red.sed \
		BUILD_DIR=$(BUILD)/top_bench_case$(LEVEL_SUFFIX) tests/top_bench.sh registers
	tests/expect_fail.sh top_bench_chroma_phase_free 'ERROR head 1 line' \
		env RTL_EDIT=tests/cases/top_bench_chroma_phase_free.sed BUILD_DIR=$(BUILD)/top_bench_case$(LEVEL_SUFFIX) tests/top_bench.sh backpressure
	tests/expect_fail.sh top_bench_line_end_clamp 'ERROR head 1 line' \
		env RTL_EDIT=tests/cases/top_bench_line_end_clamp.sed BUILD_DIR=$(BUILD)/top_bench_case$(LEVEL_SUFFIX) tests/top_bench.sh interlaced
	tests/expect_fail.sh top_bench_line_lock_unreset 'line start before any line_lock' \
		env RTL_EDIT=tests/cases/top_bench_line_lock_unreset.sed BUILD_DIR=$(BUILD)/top_bench_case$(LEVEL_SUFFIX) tests/top_bench.sh core_reset
	tests/expect_fail.sh top_bench_reader_one_credit 'over its clock budget' \
		env RTL_EDIT=tests/cases/top_bench_reader_one_credit.sed BUILD_DIR=$(BUILD)/top_bench_case$(LEVEL_SUFFIX) tests/top_bench.sh workload
	$(call slice_bench_case,slice_bench_mbist_done_early,first test: done rose 20483 clocks after the edge that sampled mbist_start)
	$(call slice_bench_case,slice_bench_mbist_restart_while_busy,first test: done rose 21484 clocks)
	$(call slice_bench_case,slice_bench_mbist_controller_unreset,memory test outputs in reset: busy 1)
	$(call slice_bench_case,slice_bench_mbist_writes_blocked_after_test,line 0 pixel 0: seen)
	$(call slice_bench_case,bench_mbist_checkerboard_bit0,a fail in a passing test)
	$(call top_bench_case,bench_mbist_checkerboard_bit0,MBIST_FAIL after the tests,mbist)
	$(call top_bench_case,top_bench_mbist_fifo_width,FIFOs: done outside,mbist)
	$(call top_bench_case,top_bench_mbist_ready_early,in_ready[0] low for 5125 clocks$(comma) expected 20486,mbist)
	$(call top_bench_case,top_bench_mbist_same_clock,MBIST_STATUS after a start in the clock of a transfer,mbist_refused)
	$(call top_bench_case,top_bench_bridge_takes_cut_request,the write ended with pslverr and,reset_cut)
	$(call top_bench_case,top_bench_mbist_gates_shut_in_reset,refused set by an accepted start,power_up+84)
	$(call top_bench_case,top_bench_mbist_same_clock_strobe,MBIST_STATUS after a start in the clock of a strobe,mbist_refused)
	$(call top_bench_case,top_bench_mbist_regs_unreset,MBIST_STATUS after rst_n,mbist_refused)
	$(call top_bench_case,top_bench_mbist_no_core_reset_error,MBIST_STATUS read in core reset: pslverr 0,mbist_reset)

# Sign-off function checks, each in its own folder
signoff-function-slice:
	signoff run signoff/$(SLICE_LEVEL).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/ci-$(SLICE_LEVEL)-function

signoff-function-top:
	signoff run signoff/$(TOP_LEVEL).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/ci-$(TOP_LEVEL)-function

# Constraints and taps before routing
signoff-early-slice: vpp_slice-place
	signoff run signoff/$(SLICE_LEVEL).toml --early $(SLICE_BUILD)/place/vpp_slice.def -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/ci-$(SLICE_LEVEL)-early

signoff-early-top:
	$(MAKE) --no-print-directory arvensis_vpp-synth SLICE_VIEWS_FROM=placeholder
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_BUILD)/synth/arvensis_vpp.v -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/ci-$(TOP_LEVEL)-early

# Floorplan, scan and spare targets of the placed slice
SLICE_FLOORPLAN_CHECK = python3 tests/floorplan_check.py --level slice --def $(SLICE_BUILD)/place/vpp_slice.def \
	--chains $(SLICE_BUILD)/place/reports/scan_chains.rpt

vpp_slice-floorplan-check: vpp_slice-place
	python3 tests/floorplan_check.py --level slice --def $(SLICE_BUILD)/place/vpp_slice.def \
		--chains $(SLICE_BUILD)/place/reports/scan_chains.rpt
	tests/expect_fail.sh floorplan_slice_lane_west 'fte_valid[0] on west' python3 tests/floorplan_check.py --level slice \
		--def $(SLICE_BUILD)/place/vpp_slice.def --chains $(SLICE_BUILD)/place/reports/scan_chains.rpt \
		--case floorplan_slice_lane_west
	tests/expect_fail.sh floorplan_spare_loose 'every spare FIXED (spare_0_nand2 is PLACED)' \
		$(SLICE_FLOORPLAN_CHECK) --case floorplan_spare_loose
	tests/expect_fail.sh floorplan_spare_group_short 'group 5 lacks sg13g2_mux2_1' \
		$(SLICE_FLOORPLAN_CHECK) --case floorplan_spare_group_short
	tests/expect_fail.sh floorplan_spare_off_site 'spare_3_buf_4 off the rows' \
		$(SLICE_FLOORPLAN_CHECK) --case floorplan_spare_off_site
	tests/expect_fail.sh floorplan_spare_flop_clocked 'spare_2_flop_1/CLK on net' \
		$(SLICE_FLOORPLAN_CHECK) --case floorplan_spare_flop_clocked
	tests/expect_fail.sh floorplan_spare_output_used 'spare_1_nand2/Y drives' \
		$(SLICE_FLOORPLAN_CHECK) --case floorplan_spare_output_used
	tests/expect_fail.sh floorplan_spare_on_chain 'no spare on a scan chain (spare_4_flop_0)' \
		$(SLICE_FLOORPLAN_CHECK) --case floorplan_spare_on_chain
	tests/expect_fail.sh floorplan_spare_sparse 'FAIL  every row of the spare regions' \
		$(SLICE_FLOORPLAN_CHECK) --case floorplan_spare_sparse

# Every check of the continuous integration
.PHONY: test
test:
	tests/run_all.sh

# Reset, hold-buffer and bus-plan checks, each with its bad case
CHECKS_BUILD ?= $(BUILD)/checks$(LEVEL_SUFFIX)
TOP_FINAL_DEF := $(SIGNED_TOP_BUILD)/final/arvensis_vpp.def
BUS_PLAN_STAGE := $(if $(wildcard $(TOP_FINAL_DEF)),$(SIGNED_TOP_BUILD)/final,$(TOP_BUILD)/place)

.PHONY: xreset hold-area bus-plan

xreset: export FOUR_STATE_SIM := $(SIM) sim
xreset:
	BUILD_DIR=$(CHECKS_BUILD)/xreset tests/xreset/run.sh
	tests/expect_fail.sh xreset_skid_valid_unreset 'eg0_valid is x after reset' \
		env BUILD_DIR=$(CHECKS_BUILD)/xreset_case tests/xreset/run.sh \
		--case tests/cases/xreset_skid_valid_unreset.patch

# The layouts are read as they stand, so that no flow stage runs from here
hold-area:
	python3 tests/hold_area.py --slice-def $(SIGNED_SLICE_BUILD)/final/vpp_slice.def --top-def $(TOP_FINAL_DEF)
	tests/expect_fail.sh hold_area_delay_cells 'FAIL hold buffers over 10%' python3 tests/hold_area.py \
		--slice-def $(SIGNED_SLICE_BUILD)/final/vpp_slice.def --case hold_area_delay_cells

# Power by unit and clock-gating coverage, from both levels' whole sign-off runs
# The bad case drops the last thousand instances of the slice's table, whose sum must then miss.
POWER_RUNS ?= $(BUILD)/signoff
POWER_CASE := $(CHECKS_BUILD)/power_case
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(CHECKS_BUILD) $(POWER_CASE)/power $(POWER_CASE)/activity
	python3 tests/power_breakdown.py --level slice --run $(POWER_RUNS)/$(SIGNED_SLICE_NAME) \
		--netlist $(SIGNED_SLICE_BUILD)/final/vpp_slice.v --out $(CHECKS_BUILD)/power_$(SIGNED_SLICE_NAME).json
	python3 tests/power_breakdown.py --level top --run $(POWER_RUNS)/$(SIGNED_TOP_NAME) \
		--block vpp_slice=$(POWER_RUNS)/$(SIGNED_SLICE_NAME) \
		--netlist $(SIGNED_TOP_BUILD)/final/arvensis_vpp.v --out $(CHECKS_BUILD)/power_$(SIGNED_TOP_NAME).json
	cp $(POWER_RUNS)/$(SIGNED_SLICE_NAME)/report.json $(POWER_CASE)/
	cp $(POWER_RUNS)/$(SIGNED_SLICE_NAME)/activity/activity.tcl $(POWER_CASE)/activity/
	head -n -1000 $(POWER_RUNS)/$(SIGNED_SLICE_NAME)/power/instances.tsv > $(POWER_CASE)/power/instances.tsv
	tests/expect_fail.sh power_breakdown_short_table 'instances add up to' python3 tests/power_breakdown.py \
		--level slice --run $(POWER_CASE) --netlist $(SIGNED_SLICE_BUILD)/final/vpp_slice.v

# Until the top is routed this runs on its placement, where the layers cannot be judged and it fails.
# The bad cases run first, so that they are seen while the routed top still misses the plan.
BUS_PLAN_INPUTS = --def $(BUS_PLAN_STAGE)/arvensis_vpp.def \
	--netlist $(BUS_PLAN_STAGE)/arvensis_vpp.v \
	--slice-netlist $(SIGNED_SLICE_BUILD)/final/vpp_slice.v --slice-lef $(SIGNED_SLICE_BUILD)/abstract/vpp_slice.lef

bus-plan:
	@mkdir -p $(CHECKS_BUILD)
	sed -f tests/cases/bus_plan_lanes_metal2.sed doc/bus_plan.rst > $(CHECKS_BUILD)/bus_plan_lanes_metal2.rst
	tests/expect_fail.sh bus_plan_lanes_metal2 'paths between the pins on Metal2' python3 tests/bus_plan_check.py \
		$(BUS_PLAN_INPUTS) --plan $(CHECKS_BUILD)/bus_plan_lanes_metal2.rst
	sed -f tests/cases/bus_plan_memory_test_3_cycles.sed doc/bus_plan.rst > $(CHECKS_BUILD)/bus_plan_memory_test_3_cycles.rst
	tests/expect_fail.sh bus_plan_memory_test_3_cycles 'memory test back: 16 of 16 bits leave the slice from a flop and meet a register at the top, 2 cycles (plan 3)' \
		python3 tests/bus_plan_check.py $(BUS_PLAN_INPUTS) --plan $(CHECKS_BUILD)/bus_plan_memory_test_3_cycles.rst
	python3 tests/bus_plan_check.py $(BUS_PLAN_INPUTS)

# Hand-off views of both levels are made by flow/handoff.mk
.PHONY: signoff signoff-slice signoff-top

# Whole sign-off of both levels, the slice first, then the project's own checks
# SIGNOFF_FLAGS=--release holds both runs to the release bars.
SIGNOFF_FLAGS ?=

signoff-slice: vpp_slice-final vpp_slice-abstract
	signoff run signoff/$(SLICE_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: arvensis_vpp-final
	signoff run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff:
	tests/run_all.sh handoff eco-cases signoff-slice signoff-top arvensis_vpp-flat-timing arvensis_vpp-scan-flush \
		xreset hold-area bus-plan latency vpp_slice-floorplan-check arvensis_vpp-floorplan-check flat-ports \
		long-top long-slice wrap-slice vpp_slice-final-equiv vpp_slice-final-equiv-case arvensis_vpp-final-equiv \
		scan-capture mbist mbist-gates-final power-breakdown

# Equivalence of both levels' final netlists with the RTL, then the slice's against an edited copy
# The copy opens a read gate a clock early, which the proof must find.
FINAL_EQUIV_CASE := tests/cases/equiv_read_gate_early.sed
FINAL_EQUIV_CASE_RTL := $(SLICE_BUILD)/final_equiv_case/rtl
.PHONY: vpp_slice-final-equiv vpp_slice-final-equiv-case arvensis_vpp-final-equiv

vpp_slice-final-equiv: $(SLICE_BUILD)/final/done
	$(call run_equiv,$(SLICE),$(SLICE_RTL),$(SLICE_MACROS),$(SLICE_BUILD)/final/$(SLICE).v,$(SLICE_BUILD)/synth/stages,$(SLICE_BUILD)/equiv_final)

vpp_slice-final-equiv-case: $(SLICE_BUILD)/final/done
	rm -rf $(FINAL_EQUIV_CASE_RTL) && mkdir -p $(dir $(FINAL_EQUIV_CASE_RTL))
	cp -r rtl $(FINAL_EQUIV_CASE_RTL)
	sed -i -f $(FINAL_EQUIV_CASE) $(FINAL_EQUIV_CASE_RTL)/*/*.sv
	@if diff -rq rtl $(FINAL_EQUIV_CASE_RTL) > /dev/null; then echo "$(FINAL_EQUIV_CASE) changed nothing"; exit 1; fi
	tests/expect_fail.sh final_equiv_read_gate_early 'equiv: FAIL, not equivalent' \
		env GOLDEN_SOURCES="$(addprefix $(dir $(FINAL_EQUIV_CASE_RTL)),$(SLICE_RTL))" GOLDEN_NAME="$(FINAL_EQUIV_CASE)" \
		$(MAKE) --no-print-directory vpp_slice-equiv-netlist EQ_NETLIST=$(SLICE_BUILD)/final/$(SLICE).v \
		EQ_WORK=$(SLICE_BUILD)/equiv_final_case

arvensis_vpp-final-equiv: private SLOW_CELL_LIB += $(SLICE_SLOW_LIB)
arvensis_vpp-final-equiv: export CLOCKS := clk pclk
arvensis_vpp-final-equiv: $(TOP_BUILD)/final/done
	$(call run_equiv,$(TOP),$(TOP_RTL),$(TOP_MACROS),$(TOP_BUILD)/final/$(TOP).v,$(TOP_BUILD)/synth/stages,$(TOP_BUILD)/equiv_final)

# Layout pictures for runs/pictures, made smaller to commit
.PHONY: pictures
pictures: vpp_slice-route-picture arvensis_vpp-route-picture
	@mkdir -p runs/pictures
	convert $(SLICE_BUILD)/route/vpp_slice.png -resize 480x -strip runs/pictures/$(SLICE_LEVEL).png
	convert $(TOP_BUILD)/final/arvensis_vpp.png -resize 960x -strip runs/pictures/$(TOP_LEVEL).png

# Start and layout comparisons that a metal-only ECO reuses, each on the small layout in tests/cases/eco
# The edited copy reroutes two nets: the comparison passes when both are planned and fails when one is not,
# and the start check passes on the copy in the manifest and fails on the edited one.
ECO_CASE := $(CHECKS_BUILD)/eco_case
.PHONY: eco-cases
eco-cases:
	@mkdir -p $(ECO_CASE)
	sed -f tests/cases/eco_compare_unplanned_net.sed tests/cases/eco/start.def > $(ECO_CASE)/eco_case.def
	python3 flow/eco/check_start.py --manifest tests/cases/eco/manifest.txt \
		--entry eco_case/eco_case.def=tests/cases/eco/start.def
	tests/expect_fail.sh eco_start_changed_layout 'differs from eco_case/eco_case.def' \
		python3 flow/eco/check_start.py --manifest tests/cases/eco/manifest.txt \
		--entry eco_case/eco_case.def=$(ECO_CASE)/eco_case.def
	python3 flow/eco/compare_def.py --start tests/cases/eco/start.def --eco $(ECO_CASE)/eco_case.def \
		--tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --report $(ECO_CASE)/masks.txt --nets mid out
	tests/expect_fail.sh eco_compare_unplanned_net 'net out was rerouted, which the ECO does not plan' \
		python3 flow/eco/compare_def.py --start tests/cases/eco/start.def --eco $(ECO_CASE)/eco_case.def \
		--tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --report $(ECO_CASE)/masks_case.txt --nets mid

# The derivative of release 1.1 (4 scaler taps)
.PHONY: signoff-4tap function-4tap

# Both derivative levels from whatever the build folder holds (from nothing in an empty one), their
# whole sign-off and every own check, as make signoff does for release 1.0
signoff-4tap:
	$(MAKE) --no-print-directory signoff CONFIG=4tap

# The derivative's lock, design and bench checks of both levels, for the continuous integration
function-4tap:
	signoff run signoff/vpp_slice_4tap.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/ci-vpp_slice_4tap-function
	signoff run signoff/arvensis_vpp_4tap.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/ci-arvensis_vpp_4tap-function

# Memory test runs
include tests/mbist/mbist.mk
