# Memory test runs

MBIST_WORK ?= $(BUILD)/mbist$(LEVEL_SUFFIX)
MBIST_RUN = env VERILATE="$(VERILATE)" THREADS=$(THREADS)
MBIST_SLICE_NETLIST := $(SLICE_BUILD)/synth/$(SLICE).v
MBIST_TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v

# The top is synthesized against the slice's views where the slice flow has written them, and
# against the placeholder views otherwise, as for the early sign-off
MBIST_SLICE_VIEWS ?= $(if $(wildcard $(SLICE_BUILD)/abstract/done),abstract,placeholder)

.PHONY: mbist mbist-faults mbist-faults-cases mbist-gates mbist-gates-cases mbist-gates-final

# SRAM faults planted in copies of the kit's models, at RTL
mbist-faults:
	BUILD_DIR=$(MBIST_WORK)/faults $(MBIST_RUN) tests/mbist/faults.sh

# Bad cases: faults that never act, a compare of half the word, and two macros' errors swapped
mbist-faults-cases:
	tests/expect_fail.sh mbist_fault_inert 'fail flags at the end are 0000, expected 0001' \
		env BUILD_DIR=$(MBIST_WORK)/faults_case $(MBIST_RUN) tests/mbist/faults.sh \
		--model-case tests/cases/mbist_fault_inert.sed --only '^(slice_luma_a_stuck|top_fifo1_alias)$$'
	tests/expect_fail.sh mbist_compare_low_half 'fail flags at the end are 0000, expected 0010' \
		env RTL_EDIT=tests/cases/mbist_compare_low_half.sed BUILD_DIR=$(MBIST_WORK)/faults_case $(MBIST_RUN) \
		tests/mbist/faults.sh --only '^slice_.*_stuck$$'
	tests/expect_fail.sh mbist_error_swap 'fail flags at the end are 0010, expected 0001' \
		env RTL_EDIT=tests/cases/mbist_error_swap.sed BUILD_DIR=$(MBIST_WORK)/faults_case $(MBIST_RUN) \
		tests/mbist/faults.sh --only '^slice_luma_a_'

# Each memory wrapper's read gate held shut in the synthesized netlists of both levels
# The top's netlist holds the slices as black boxes, so the slices run from their RTL there.
mbist-gates: $(MBIST_SLICE_NETLIST)
	$(MAKE) --no-print-directory arvensis_vpp-synth SLICE_VIEWS_FROM=$(MBIST_SLICE_VIEWS)
	BUILD_DIR=$(MBIST_WORK)/gates $(MBIST_RUN) tests/mbist/gates.sh \
		--slice-netlist $(MBIST_SLICE_NETLIST) --top-netlist $(MBIST_TOP_NETLIST)

# The same runs on both levels' final netlists, as signed off: scan, buffers, spares and fill in
mbist-gates-final: $(SIGNED_SLICE_BUILD)/final/done $(SIGNED_TOP_BUILD)/final/done
	BUILD_DIR=$(MBIST_WORK)/gates_final $(MBIST_RUN) tests/mbist/gates.sh \
		--slice-netlist $(SIGNED_SLICE_BUILD)/final/$(SLICE).v --top-netlist $(SIGNED_TOP_BUILD)/final/$(TOP).v

# Bad case: the luma A read gate's test enable tied high, so that holding its enable at 0 leaves it open
mbist-gates-cases: $(MBIST_SLICE_NETLIST)
	tests/expect_fail.sh mbist_read_gate_open 'fail flags at the end are 0000, expected 0001' \
		env BUILD_DIR=$(MBIST_WORK)/gates_case $(MBIST_RUN) tests/mbist/gates.sh \
		--slice-netlist $(MBIST_SLICE_NETLIST) --netlist-case tests/cases/mbist_read_gate_open.sed \
		--only '^gates_slice_luma_a$$'

# Every memory test run and its bad cases
mbist:
	$(MAKE) --no-print-directory mbist-faults
	$(MAKE) --no-print-directory mbist-faults-cases
	$(MAKE) --no-print-directory mbist-gates
	$(MAKE) --no-print-directory mbist-gates-cases
