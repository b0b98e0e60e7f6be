# Slack through the slice ports, flat over both levels
# The layouts are read as they stand, so that no flow stage runs from here.
.PHONY: flat-ports

PORTS_OUT ?= $(SIGNED_TOP_BUILD)/flat_ports
PORTS_CASES = $(PORTS_OUT)/cases
PORTS_ENV = PNR="$(PNR)" THREADS=4 \
	FLAT_TOP_NETLIST=$(abspath $(SIGNED_TOP_BUILD)/final/arvensis_vpp.v) \
	FLAT_TOP_SPEF=$(abspath $(SIGNED_TOP_BUILD)/final/arvensis_vpp.spef) \
	FLAT_SLICE_NETLIST=$(abspath $(SIGNED_SLICE_BUILD)/final/vpp_slice.v) \
	FLAT_SLICE_SPEF=$(abspath $(SIGNED_SLICE_BUILD)/final/vpp_slice.spef) \
	FLAT_FUNC_SDC=$(abspath constraints/arvensis_vpp/func.sdc) \
	FLAT_SHIFT_SDC=$(abspath constraints/arvensis_vpp/shift.sdc) \
	FLAT_CAPTURE_SDC=$(abspath constraints/arvensis_vpp/capture.sdc)

# The bad cases run first, one with a group's pattern misspelled and one with a port in no group
flat-ports:
	@mkdir -p $(PORTS_CASES)/misspelled $(PORTS_CASES)/missing
	sed -f tests/cases/flat_timing/port_group_misspelled.sed tests/flat_timing/port_groups.txt \
		> $(PORTS_CASES)/misspelled/port_groups.txt
	tests/expect_fail.sh flat_ports_misspelled_group 'group src: no pin matches u_slice0/source_*' \
		env $(PORTS_ENV) FLAT_OUT=$(abspath $(PORTS_CASES)/misspelled) tests/flat_timing/ports.sh \
		--groups $(PORTS_CASES)/misspelled/port_groups.txt
	sed -f tests/cases/flat_timing/port_group_missing.sed tests/flat_timing/port_groups.txt \
		> $(PORTS_CASES)/missing/port_groups.txt
	tests/expect_fail.sh flat_ports_missing_group 'u_slice0/status_error is in no group' \
		env $(PORTS_ENV) FLAT_OUT=$(abspath $(PORTS_CASES)/missing) tests/flat_timing/ports.sh \
		--groups $(PORTS_CASES)/missing/port_groups.txt
	$(PORTS_ENV) FLAT_OUT=$(abspath $(PORTS_OUT)) tests/flat_timing/ports.sh
