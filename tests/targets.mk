# Flat timing across both levels, and the targets that the sign-off command does not measure

.PHONY: flat-timing check-targets check-targets-bad-input

comma := ,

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
	$(call expect_failure,untimed,insertion,^FAIL insertion 1 registers without a clock arrival in func$(comma) u_slice3/count_high_q,--flat tests/cases/flat_untimed)
	$(call expect_failure,untimed_spine_spare,insertion,^FAIL insertion 1 registers without a clock arrival in func$(comma) spare_g01_dff/CLK,--flat tests/cases/flat_untimed_spine_spare)

# Scan inputs that the router's timer checks for hold, by level, mode and corner. Sign-off's own counts are in
# its timing records (timing/MODE/CORNER/sta.tsv).
.PHONY: shift-timing shift-timing-bad-input
SHIFT_OUT ?= $(BUILD)/shift_timing
SHIFT_STA ?= sta
shift_libs = $(call flat_libs,$(2)) $(if $(filter riu_top,$(1)),$(SLICE_VIEWS)/riu_slice_$(2).lib)
shift_netlist = $(if $(filter riu_top,$(1)),$(FLAT_TOP_NETLIST),$(SLICE_FINAL)/riu_slice.v)

# $(call shift_session,LEVEL,MODE,CORNER,TIMER NAME,COMMAND)
define shift_session
	@RIU_SHIFT_TOP=$(1) RIU_SHIFT_MODE=$(2) RIU_SHIFT_CORNER=$(3) RIU_SHIFT_TIMER=$(4) \
	RIU_SHIFT_LIBS='$(strip $(call shift_libs,$(1),$(3)))' RIU_SHIFT_NETLIST=$(call shift_netlist,$(1)) \
	RIU_SHIFT_SDC=$(abspath constraints/$(1).$(2).sdc) RIU_SHIFT_OUT=$(abspath $(SHIFT_OUT))/counts.tsv \
	  $(5) scripts/shift_timing.tcl > $(SHIFT_OUT)/$(1).$(2).$(3).$(4).log 2>&1 \
	  || { tail -n 5 $(SHIFT_OUT)/$(1).$(2).$(3).$(4).log; exit 1; }

endef

shift-timing:
	rm -rf $(SHIFT_OUT) && mkdir -p $(SHIFT_OUT)
	printf 'level\tmode\tcorner\ttimer\tregisters\tscan_inputs\ttimed\n' > $(SHIFT_OUT)/counts.tsv
	$(foreach top,riu_slice riu_top,$(foreach mode,func shift,$(foreach corner,SS FF,$(call shift_session,$(top),$(mode),$(corner),router,$(PNR_TOOL) -threads $(RIU_THREADS) -exit))))
	@cat $(SHIFT_OUT)/counts.tsv

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so in shift it leaves the scan
# inputs behind the gates without a hold check, and the count must fail.
shift-timing-bad-input:
	rm -rf $(SHIFT_OUT)-bad-input && mkdir -p $(SHIFT_OUT)-bad-input
	@if $(MAKE) --no-print-directory shift-timing-opensta SHIFT_OUT=$(SHIFT_OUT)-bad-input > $(SHIFT_OUT)-bad-input/run.log 2>&1; then \
	  echo "shift-timing-bad-input: OpenSTA timed every scan input in shift"; exit 1; \
	fi
	@grep -q 'scan inputs have no hold check' $(SHIFT_OUT)-bad-input/run.log \
	  || { echo "shift-timing-bad-input: failed for another reason"; tail -n 20 $(SHIFT_OUT)-bad-input/run.log; exit 1; }
	@grep -h 'scan inputs have no hold check' $(SHIFT_OUT)-bad-input/*.log | head -n 1
	@echo "shift-timing-bad-input: rejected"

.PHONY: shift-timing-opensta
shift-timing-opensta:
	printf 'level\tmode\tcorner\ttimer\tregisters\tscan_inputs\ttimed\n' > $(SHIFT_OUT)/counts.tsv
	$(call shift_session,riu_top,shift,SS,opensta,$(SHIFT_STA) -no_init -exit)

# Horizontal track use across the spine channel, from the top's global route, against 90% in every column
.PHONY: channel-tracks channel-tracks-bad-input
CHANNEL_TRACKS = $(PYTHON) scripts/channel_tracks.py
CHANNEL_LIMIT = 90
channel-tracks: $(TOP_GRT)/riu_top.def
	$(CHANNEL_TRACKS) --limit $(CHANNEL_LIMIT) layout=$(TOP_REPORTS)/grt_channel_tracks.tsv

channel-tracks-bad-input:
	@rm -rf $(BUILD)/channel-tracks-bad-input && mkdir -p $(BUILD)/channel-tracks-bad-input
	$(call expect_channel_failure,over,^FAIL channel_tracks: layout at most 90%,tests/cases/channel_tracks_over.tsv)
	$(call expect_channel_failure,unparsed,^FAIL channel_tracks: .*expected 6 fields,tests/cases/channel_tracks_unparsed.tsv)
	$(call expect_channel_failure,missing,^FAIL channel_tracks: .*No such file,$(BUILD)/channel-tracks-bad-input/none.tsv)

# $(call expect_channel_failure,NAME,PATTERN,TSV)
define expect_channel_failure
	@if $(CHANNEL_TRACKS) --limit $(CHANNEL_LIMIT) layout=$(3) > $(BUILD)/channel-tracks-bad-input/$(1).log 2>&1; then \
	  echo "channel-tracks-bad-input: $(1) passed"; exit 1; \
	fi
	@grep -q '$(2)' $(BUILD)/channel-tracks-bad-input/$(1).log \
	  || { echo "channel-tracks-bad-input: $(1) failed for another reason"; cat $(BUILD)/channel-tracks-bad-input/$(1).log; exit 1; }
	@echo "channel-tracks-bad-input: $(1) rejected"

endef
