# Scan capture with clock gate enable faults

CAPTURE_SLICE_NETLIST ?= $(SIGNED_SLICE_BUILD)/final/$(SLICE).v
CAPTURE_TOP_NETLIST ?= $(SIGNED_TOP_BUILD)/final/$(TOP).v
CAPTURE_SLICE_CHAINS ?= $(SLICE_BUILD)/place/reports/scan_chains.rpt
CAPTURE_TOP_CHAINS ?= $(TOP_BUILD)/place/reports/scan_chains.rpt
CAPTURE_PATTERNS ?= 32
CAPTURE_WORK ?= $(BUILD)/scan_capture$(LEVEL_SUFFIX)
CAPTURE_RUN = env VERILATE="$(VERILATE)" THREADS=$(THREADS) tests/scan/scan_capture.sh --patterns $(CAPTURE_PATTERNS)

.PHONY: vpp_slice-scan-capture arvensis_vpp-scan-capture scan-capture-case scan-capture

# The netlists are read as they stand, so that no flow stage runs from here
vpp_slice-scan-capture:
	$(CAPTURE_RUN) --top $(SLICE) --netlist $(CAPTURE_SLICE_NETLIST) --chains $(CAPTURE_SLICE_CHAINS) \
		--work $(CAPTURE_WORK)/slice

# The top's gates, with the four slices simulated from their netlist
arvensis_vpp-scan-capture:
	$(CAPTURE_RUN) --top $(TOP) --netlist $(CAPTURE_TOP_NETLIST) --netlist $(CAPTURE_SLICE_NETLIST) \
		--through vpp_slice=$(CAPTURE_SLICE_CHAINS) --chains $(CAPTURE_TOP_CHAINS) --work $(CAPTURE_WORK)/top

# Bad cases: the head registers' access gate, then a memory test collar's compare gate, back on test_mode
scan-capture-case:
	tests/expect_fail.sh capture_gate_on_test_mode 'FAIL: stuck-at-0 of u_regs.u_access_gate.u_cell is not detected' \
		$(CAPTURE_RUN) --top $(SLICE) --netlist $(CAPTURE_SLICE_NETLIST) --chains $(CAPTURE_SLICE_CHAINS) \
		--case capture_gate_on_test_mode --work $(CAPTURE_WORK)/case
	tests/expect_fail.sh mbist_capture_collar_gate_on_test_mode 'FAIL: stuck-at-0 of u_chroma.u_collar.' \
		$(CAPTURE_RUN) --top $(SLICE) --netlist $(CAPTURE_SLICE_NETLIST) --chains $(CAPTURE_SLICE_CHAINS) \
		--case mbist_capture_collar_gate_on_test_mode --work $(CAPTURE_WORK)/case

# Both levels, then the bad cases
scan-capture:
	$(MAKE) --no-print-directory vpp_slice-scan-capture
	$(MAKE) --no-print-directory arvensis_vpp-scan-capture
	$(MAKE) --no-print-directory scan-capture-case
