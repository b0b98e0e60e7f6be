# Tool commands of the flow

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Names the rest of the flow uses
PNR := $(LAYPNR)
SIM := $(POPPY)
VERILATE := $(POPPY) verilate

KIT_REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef
SLOW_CELL_LIB := $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_slow_lib = $(KIT_REFS)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null | head -1) \
	$(shell $(LAYPNR) -version 2>/dev/null | head -1)

# Synthesis: $(call run_synth,TOP,SOURCES,MACROS,SDC,OUT_DIR)
# An SDC line that synthesis cannot apply is only its warning SDC-002, so the log is checked for it.
define run_synth
	@mkdir -p $(5)
	@echo "synth: $(1) -> $(5)"
	SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" \
	SYNTH_LIBS="$(SLOW_CELL_LIB) $(foreach macro,$(3),$(call sram_slow_lib,$(macro)))" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC=$(4) SYNTH_RESET=rst_n SYNTH_OUT=$(5) THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(5)/synth.log 2>&1 || { tail -30 $(5)/synth.log; exit 1; }
	@if grep -n 'SDC-002' $(5)/synth.log; then echo "synth: constraints did not apply cleanly"; exit 1; fi
	@grep -E '^(cells|registers|area|worst slack)' $(5)/synth.log
	@awk '$$3 ~ /^sg13g2_buf_/ { buffers += $$1 } $$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_buf_/ { logic += $$1 } \
		$$3 ~ /^sg13g2_/ { area += $$2 } \
		END { printf "cells_without_buffers %d\nbuffers %d\ncell_area_um2 %.1f\n", logic, buffers, area }' \
		$(5)/cells_flat.rpt | tee $(5)/counts.txt
endef

# Layout stage: $(call run_stage,BLOCK_BUILD,SCRIPT,LOG[,ENVIRONMENT])
define run_stage
	@echo "stage: $(2)"
	$(4) BLOCK_BUILD=$(abspath $(1)) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(2) > $(3) 2>&1 \
		|| { grep -E 'FLOW-FAIL|Error|ERROR' $(3) | head -40; tail -5 $(3); exit 1; }
	@grep -E '^(stage|check|floorplan|pins): ' $(3) | tail -25
endef

# Equivalence of a flow netlist with its RTL: $(call run_equiv,TOP,SOURCES,MACROS,NETLIST,SYNTH_DIR,WORK)
define run_equiv
	TOP=$(1) SOURCES="$(2)" MACROS="$(3)" NETLIST=$(4) STAGES=$(5) WORK=$(6) THREADS=$(THREADS) \
	CELL_LIB="$(SLOW_CELL_LIB)" SRAM_LIBS="$(foreach macro,$(3),$(call sram_slow_lib,$(macro)))" \
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/eqcheck/run.sh
endef

# The same against the RTL of an earlier commit: $(call run_equiv_commit,TOP,SOURCES,MACROS,NETLIST,SYNTH_DIR,WORK,COMMIT)
# Registers keep their names, so a change that only moves enables onto clock gates proves equal.
define run_equiv_commit
	rm -rf $(6)/golden && mkdir -p $(6)/golden
	git archive $(7) rtl | tar -x -C $(6)/golden
	GOLDEN_SOURCES="$(addprefix $(6)/golden/,$(2))" GOLDEN_NAME="commit $(7)" \
	$(call run_equiv,$(1),$(2),$(3),$(4),$(5),$(6))
endef
