# Flat timing across both levels, and the targets that the sign-off command does not measure

.PHONY: flat-timing check-targets check-targets-bad-input

FLAT_OUT ?= $(BUILD)/flat_timing
FLAT_TOP_NETLIST ?= $(TOP_FINAL)/riu_top.v
FLAT_TOP_SPEF ?= $(TOP_FINAL)/riu_top.spef
FLAT_SLICE_NETLIST ?= $(SLICE_VIEWS)/riu_slice.v
FLAT_SLICE_SPEF_SS ?= $(SLICE_VIEWS)/riu_slice_SS.spef
FLAT_SLICE_SPEF_FF ?= $(SLICE_VIEWS)/riu_slice_FF.spef
FLAT_SLICE_DEF ?= $(SLICE_FINAL)/riu_slice.def
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF_SS) $(FLAT_SLICE_SPEF_FF) \
  $(FLAT_SLICE_DEF)

# Every threshold voltage is read, so that a cell of any flavor links and is counted.
FLAT_VT := RVT LVT SLVT
FLAT_LEFS = $(RIU_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLAT_VT),$(RIU_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) $(RIU_SRAM_LEF)
flat_libs = \
  $(foreach vt,$(FLAT_VT),$(RIU_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach vt,$(FLAT_VT),$(RIU_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz) \
  $(foreach vt,$(FLAT_VT),$(RIU_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach vt,$(FLAT_VT),$(RIU_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach vt,$(FLAT_VT),$(RIU_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(RIU_SRAM_LIB)

# One session for each design, mode and corner: riu_top flat, and riu_slice alone on its own budgets, which
# gives the port times that the slice was signed off against.
# $(call flat_session,TOP,MODE,CORNER)
define flat_session
	@echo "flat-timing: $(1), $(2) mode, $(3)"
	@RIU_FLAT_TOP=$(1) RIU_FLAT_MODE=$(2) RIU_FLAT_CORNER=$(3) RIU_FLAT_OUT=$(abspath $(FLAT_OUT))/$(1).$(2).$(3) \
	RIU_FLAT_LEFS='$(FLAT_LEFS)' RIU_FLAT_LIBS='$(strip $(call flat_libs,$(3)))' \
	RIU_FLAT_NETLISTS='$(FLAT_SLICE_NETLIST) $(if $(filter riu_top,$(1)),$(FLAT_TOP_NETLIST))' \
	RIU_FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) RIU_FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(3)) \
	RIU_FLAT_SDC=$(abspath constraints/$(1).$(2).sdc) \
	  $(PNR_TOOL) -threads $(RIU_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$(1).$(2).$(3).log 2>&1 \
	  || { tail -n 20 $(FLAT_OUT)/$(1).$(2).$(3).log; exit 1; }

endef

flat-timing:
	@for input in $(FLAT_INPUTS); do \
	  test -f $$input || { echo "flat-timing: $$input is missing; route the top and write the slice views first"; exit 1; }; \
	done
	rm -rf $(FLAT_OUT) && mkdir -p $(FLAT_OUT)
	sha256sum $(FLAT_INPUTS) > $(FLAT_OUT)/inputs.sha256
	$(foreach corner,SS FF,$(foreach mode,func shift,$(foreach top,riu_top riu_slice,$(call flat_session,$(top),$(mode),$(corner)))))
	@grep '^slack' $(FLAT_OUT)/riu_top.*/summary.tsv

CHECK_TARGETS = $(PYTHON) scripts/check_targets.py
check-targets: flat-timing
	$(CHECK_TARGETS) --flat $(FLAT_OUT) --top-netlist $(FLAT_TOP_NETLIST) --slice-netlist $(FLAT_SLICE_NETLIST) \
	  --slice-def $(FLAT_SLICE_DEF) --lef $(FLAT_LEFS) --package rtl/riu_pkg.sv --margins $(FLAT_OUT)/port_margins.tsv

# Each bad input must fail its own check, and for the reason that it was made for.
# $(call expect_failure,NAME,CHECK,PATTERN,ARGUMENTS)
define expect_failure
	@if $(CHECK_TARGETS) --only $(2) $(4) > $(BUILD)/check-targets-bad-input/$(1).log 2>&1; then \
	  echo "check-targets-bad-input: $(1) passed"; exit 1; \
	fi
	@grep -q '$(3)' $(BUILD)/check-targets-bad-input/$(1).log \
	  || { echo "check-targets-bad-input: $(1) failed for another reason"; cat $(BUILD)/check-targets-bad-input/$(1).log; exit 1; }
	@echo "check-targets-bad-input: $(1) rejected"

endef

check-targets-bad-input:
	@rm -rf $(BUILD)/check-targets-bad-input && mkdir -p $(BUILD)/check-targets-bad-input
	$(call expect_failure,tap_skew,tap_skew,^FAIL tap_skew 30.0 ps,--flat tests/cases/flat_tap_skew)
	$(call expect_failure,slvt,slvt,^FAIL slvt riu_slice: 30.0%,--slice-netlist tests/cases/slice_slvt.v --top-netlist tests/cases/top_slvt.v --lef $(FLAT_LEFS))
	$(call expect_failure,unparsed,insertion,^FAIL insertion cannot parse,--flat tests/cases/flat_unparsed)
	$(call expect_failure,missing,port_budgets,^FAIL port_budgets no report,--flat $(BUILD)/check-targets-bad-input/none)
