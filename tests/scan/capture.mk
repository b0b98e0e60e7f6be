# Scan capture with clock gate enable faults

# Release 1.3's final netlists before the ECO, the ECO's after it
CAPTURE_WHEN ?= before
CAPTURE_ECO := $(if $(filter after,$(CAPTURE_WHEN)),_eco)
CAPTURE_SLICE_NETLIST ?= $(BUILD)/$(SLICE_LEVEL)$(CAPTURE_ECO)/final/$(SLICE).v
CAPTURE_PATTERNS ?= 32

# CAPTURE_FLAGS=--text-eco makes the ECO by text, on netlists of release 1.3
CAPTURE_FLAGS ?=
CAPTURE_WORK ?= $(BUILD)/scan_capture$(LEVEL_SUFFIX)
CAPTURE_RUN = env VERILATE="$(VERILATE)" THREADS=$(THREADS) tests/scan/scan_capture.sh --patterns $(CAPTURE_PATTERNS)

.PHONY: vpp_slice-scan-capture arvensis_vpp-scan-capture scan-capture-case

# The netlists are read as they stand, so that no flow stage runs from here
# A metal-only ECO keeps the chains, so release 1.3's chain reports serve both netlists.
vpp_slice-scan-capture: CAPTURE_NETLIST ?= $(CAPTURE_SLICE_NETLIST)
vpp_slice-scan-capture:
	$(CAPTURE_RUN) --top $(SLICE) --netlist $(CAPTURE_NETLIST) \
		--chains $(SLICE_BUILD)/place/reports/scan_chains.rpt --when $(CAPTURE_WHEN) \
		--work $(CAPTURE_WORK)/slice_$(CAPTURE_WHEN) $(CAPTURE_FLAGS)

# The top's gates, with the four slices simulated from their netlist
arvensis_vpp-scan-capture: CAPTURE_NETLIST ?= $(BUILD)/$(TOP_LEVEL)$(CAPTURE_ECO)/final/$(TOP).v
arvensis_vpp-scan-capture:
	$(CAPTURE_RUN) --top $(TOP) --netlist $(CAPTURE_NETLIST) --netlist $(CAPTURE_SLICE_NETLIST) \
		--through vpp_slice=$(SLICE_BUILD)/place/reports/scan_chains.rpt \
		--chains $(TOP_BUILD)/place/reports/scan_chains.rpt --when $(CAPTURE_WHEN) \
		--work $(CAPTURE_WORK)/top_$(CAPTURE_WHEN) $(CAPTURE_FLAGS)

# Bad case: the slice after the ECO with the head registers' access gate back on test_mode
# Until the ECO's slice is built, the ECO is made by text on release 1.3's slice.
CAPTURE_CASE_ECO := $(BUILD)/$(SLICE_LEVEL)_eco/final/$(SLICE).v
scan-capture-case:
	tests/expect_fail.sh capture_gate_on_test_mode 'FAIL: stuck-at-0 of u_regs.u_access_gate.u_cell is not detected' \
		$(CAPTURE_RUN) --top $(SLICE) --chains $(SLICE_BUILD)/place/reports/scan_chains.rpt --when after \
		$(if $(wildcard $(CAPTURE_CASE_ECO)),--netlist $(CAPTURE_CASE_ECO),--netlist $(SLICE_BUILD)/final/$(SLICE).v --text-eco) \
		--case capture_gate_on_test_mode --work $(CAPTURE_WORK)/case

# Both levels before and after the ECO, then the bad case
.PHONY: scan-capture
scan-capture:
	$(MAKE) --no-print-directory vpp_slice-scan-capture CAPTURE_WHEN=before
	$(MAKE) --no-print-directory vpp_slice-scan-capture CAPTURE_WHEN=after
	$(MAKE) --no-print-directory arvensis_vpp-scan-capture CAPTURE_WHEN=before
	$(MAKE) --no-print-directory arvensis_vpp-scan-capture CAPTURE_WHEN=after
	$(MAKE) --no-print-directory scan-capture-case
