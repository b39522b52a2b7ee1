# Hand-off views of riu_top as a hard macro, with the slice's views beside them (included by signoff.mk)

.PHONY: handoff-views check-views check-views-bad-input check-views-full-adder

# Inputs: the built layout, views, flat timing and sign-off report, unless pointed elsewhere
HANDOFF_TOP_FINAL ?= $(TOP_FINAL)
HANDOFF_TOP_FLOORPLAN ?= $(TOP_FLOORPLAN)
HANDOFF_SLICE_VIEWS ?= $(SLICE_VIEWS)
HANDOFF_SLICE_GDS ?= $(SLICE_FINAL)/riu_slice.gds
HANDOFF_FLAT ?= $(FLAT_OUT)
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/riu_top/report.json
HANDOFF_WORK ?= $(BUILD)/handoff_work

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TOP := $(HANDOFF)/riu_top
HANDOFF_SLICE := $(HANDOFF)/riu_slice
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_WORK_ABS = $(abspath $(HANDOFF_WORK))

HANDOFF_INPUTS = $(addprefix $(HANDOFF_TOP_FINAL)/riu_top.,odb def v spef gds) $(HANDOFF_TOP_FLOORPLAN)/floorplan.mk \
  $(HANDOFF_SLICE_VIEWS)/riu_slice.lef $(HANDOFF_SLICE_VIEWS)/riu_slice.v $(HANDOFF_SLICE_GDS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/riu_slice_$(corner).lib $(HANDOFF_SLICE_VIEWS)/riu_slice_$(corner).spef)

# The layout's files are named here by content only, never as targets, so that nothing below can start
# a layout stage.
$(HANDOFF_WORK)/inputs.sha256: FORCE
	@for input in $(HANDOFF_INPUTS); do \
	  test -f $$input || { echo "handoff: $$input is missing"; exit 1; }; \
	done
	$(call stamp,$(HANDOFF_INPUTS),$(abspath $(HANDOFF_INPUTS)))

# Sessions on the routed top, through the flow's make so that the platform's settings hold
HANDOFF_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/riu_top/config.mk \
  WORK_HOME=$(HANDOFF_WORK_ABS) RESULTS_DIR=$(HANDOFF_WORK_ABS)/results LOG_DIR=$(HANDOFF_WORK_ABS)/logs \
  REPORTS_DIR=$(HANDOFF_WORK_ABS)/reports OBJECTS_DIR=$(HANDOFF_WORK_ABS)/objects RIU_TOP_REPORTS=$(HANDOFF_WORK_ABS)/reports \
  RIU_FLOORPLAN_DIR=$(abspath $(HANDOFF_TOP_FLOORPLAN)) RIU_SLICE_VIEWS=$(abspath $(HANDOFF_SLICE_VIEWS)) \
  NUM_CORES=$(RIU_THREADS) $(FLOW_TOOL_VARS)

# Abstract and timing models
# As for the slice, the models come from the flow SDC without the driving cell, one corner a session.
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/sdc/$(notdir $(TOP_SDC))
HANDOFF_VIEWS_RAW := $(HANDOFF_WORK)/views

$(HANDOFF_VIEW_SDC): $(TOP_CONSTRAINTS)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TOP_SDC) constraints/riu.clock.sdc $(@D)/
	sed '/^set_driving_cell/d' constraints/riu_top.ports.sdc > $(@D)/riu_top.ports.sdc
	! grep -n set_driving_cell $(@D)/*.sdc

# M9 carries only the supply straps, which are the abstract's VDD and VSS pins, so its obstruction would
# only hide the pins that the bumps land on. The Pad layer holds nothing of the unit.
HANDOFF_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8
HANDOFF_OPEN_LAYERS := M9 Pad

$(HANDOFF_TOP)/riu_top.lef: $(HANDOFF_WORK)/inputs.sha256 $(HANDOFF_VIEW_SDC) scripts/top_views.tcl tools/view_hooks.tcl scripts/lef_outline.py
	rm -rf $(HANDOFF_VIEWS_RAW) && mkdir -p $(HANDOFF_VIEWS_RAW) $(@D)
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_FLOW) run RUN_SCRIPT=$(abspath scripts/top_views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    RIU_VIEW_CORNER=$$corner RIU_VIEWS=$(abspath $(HANDOFF_VIEWS_RAW)) RIU_VIEW_SDC=$(abspath $(HANDOFF_VIEW_SDC)) \
	    RIU_VIEW_HOOKS=$(abspath tools/view_hooks.tcl) \
	    RIU_VIEW_ODB=$(abspath $(HANDOFF_TOP_FINAL))/riu_top.odb RIU_VIEW_SPEF=$(abspath $(HANDOFF_TOP_FINAL))/riu_top.spef \
	    RIU_VIEW_SLICE_LIB=$(abspath $(HANDOFF_SLICE_VIEWS))/riu_slice_$$corner.lib RIU_VIEW_SRAM_LIB=$(RIU_SRAM_LIB) \
	    > /dev/null || { tail -n 20 $(HANDOFF_WORK)/logs/views_$$corner.log; exit 1; }; \
	  cp $(HANDOFF_VIEWS_RAW)/riu_top_$$corner.lib $(@D)/; \
	done
	$(PYTHON) scripts/lef_outline.py --lef $(HANDOFF_VIEWS_RAW)/riu_top.bbox.lef --def $(HANDOFF_TOP_FINAL)/riu_top.def \
	  --open-layers $(HANDOFF_OPEN_LAYERS) --out $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/riu_top_$(corner).lib): $(HANDOFF_TOP)/riu_top.lef

# Standalone constraints by mode and corner, then the routed top timed with each
# Each is written in a session that sources the committed SDC, and timed again in a session that reads it.
HANDOFF_SLACK := $(HANDOFF_WORK)/sdc_slack

$(HANDOFF_REPORTS)/sdc_slack.rst: $(HANDOFF_WORK)/inputs.sha256 $(TOP_CONSTRAINTS) scripts/top_sdc.tcl scripts/sdc_slack_table.py
	rm -rf $(HANDOFF_SLACK) $(HANDOFF_TOP)/sdc && mkdir -p $(HANDOFF_SLACK) $(HANDOFF_TOP)/sdc $(@D)
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    for role in committed written; do \
	      source=''; test $$role = written || source=$(abspath constraints)/riu_top.$$mode.sdc; \
	      $(HANDOFF_FLOW) run RUN_SCRIPT=$(abspath scripts/top_sdc.tcl) RUN_LOG_NAME_STEM=sdc_$${mode}_$${corner}_$$role \
	        RIU_SDC_MODE=$$mode RIU_SDC_CORNER=$$corner RIU_SDC_SOURCE=$$source \
	        RIU_SDC_OUT=$(abspath $(HANDOFF_TOP))/sdc/riu_top.$$mode.$$corner.sdc \
	        RIU_SDC_SLACK=$(abspath $(HANDOFF_SLACK))/$$mode.$$corner.$$role.tsv \
	        RIU_SDC_ODB=$(abspath $(HANDOFF_TOP_FINAL))/riu_top.odb RIU_SDC_SPEF=$(abspath $(HANDOFF_TOP_FINAL))/riu_top.spef \
	        RIU_SDC_SLICE_LIB=$(abspath $(HANDOFF_SLICE_VIEWS))/riu_slice_$$corner.lib RIU_SDC_SRAM_LIB=$(RIU_SRAM_LIB) \
	        > /dev/null || { tail -n 20 $(HANDOFF_WORK)/logs/sdc_$${mode}_$${corner}_$$role.log; exit 1; }; \
	    done; \
	  done; \
	done
	! grep -n '^source\|at_mean_arrival\|reference_pin' $(HANDOFF_TOP)/sdc/*.sdc
	$(PYTHON) scripts/sdc_slack_table.py --slack $(HANDOFF_SLACK) --report $(HANDOFF_SIGNOFF_REPORT) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --out $@
	cat $@

# Copies: the top's layout files, the slice's views and budgets, the H-tree script
$(HANDOFF_SLICE)/riu_slice_budgets.tsv: $(HANDOFF_WORK)/inputs.sha256 scripts/slice_budgets.py constraints/riu_slice.ports.sdc \
  signoff/riu_slice.toml scripts/htree.tcl
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_SLICE) $(HANDOFF)/clock
	cp scripts/htree.tcl $(HANDOFF)/clock/
	cp $(addprefix $(HANDOFF_TOP_FINAL)/riu_top.,gds v def spef) $(HANDOFF_TOP)/
	cp $(HANDOFF_SLICE_GDS) $(HANDOFF_SLICE_VIEWS)/riu_slice.lef $(HANDOFF_SLICE_VIEWS)/riu_slice.v $(HANDOFF_SLICE)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/riu_slice_$(corner).lib $(HANDOFF_SLICE_VIEWS)/riu_slice_$(corner).spef) \
	  $(HANDOFF_SLICE)/
	$(PYTHON) scripts/slice_budgets.py --sdc constraints/riu_slice.ports.sdc --config signoff/riu_slice.toml \
	  --period func 1250 --period shift 10000 --out $@

# Flat timing as last run. It is handed off only when it was run on the netlists and parasitics handed off here.
HANDOFF_FLAT_MATCH = $(HANDOFF_TOP_FINAL)/riu_top.v $(HANDOFF_TOP_FINAL)/riu_top.spef $(HANDOFF_SLICE_VIEWS)/riu_slice.v \
  $(HANDOFF_SLICE_VIEWS)/riu_slice_SS.spef $(HANDOFF_SLICE_VIEWS)/riu_slice_FF.spef

$(HANDOFF)/flat_timing/inputs.sha256: $(HANDOFF_WORK)/inputs.sha256
	@test -f $(HANDOFF_FLAT)/inputs.sha256 && ls $(HANDOFF_FLAT)/*/summary.tsv $(HANDOFF_FLAT)/*/paths.txt > /dev/null \
	  || { echo "handoff: no flat timing in $(HANDOFF_FLAT); run make flat-timing"; exit 1; }
	@for input in $(HANDOFF_FLAT_MATCH); do \
	  grep -q "^$$(sha256sum < $$input | cut -d' ' -f1) " $(HANDOFF_FLAT)/inputs.sha256 \
	    || { echo "handoff: the flat timing in $(HANDOFF_FLAT) was not run on $$input; run make flat-timing"; exit 1; }; \
	done
	rm -rf $(@D) && mkdir -p $(@D)
	for session in $(HANDOFF_FLAT)/*/summary.tsv; do \
	  mkdir -p $(@D)/$$(basename $$(dirname $$session)); \
	  cp $$session $$(dirname $$session)/paths.txt $(@D)/$$(basename $$(dirname $$session))/; \
	done
	cp $(HANDOFF_FLAT)/inputs.sha256 $@

# Check of the views of both levels
# Each routed level is timed in the open timer from its netlist and SPEF, apart from the sessions that wrote the
# models, at every port and corner. The top's three sessions run side by side with the slice's, which follow one
# another, one thread each.
HANDOFF_ARCS := $(HANDOFF_WORK)/arcs
HANDOFF_STA ?= sta
CHECK_VIEWS = $(PYTHON) scripts/check_views.py
CHECK_VIEWS_LEF = --lef $(HANDOFF_TOP)/riu_top.lef --def $(HANDOFF_TOP_FINAL)/riu_top.def \
  --blocked-layers $(HANDOFF_BLOCKED_LAYERS) --open-layers $(HANDOFF_OPEN_LAYERS)
CHECK_VIEWS_LIBERTY = --lib $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_TOP)/riu_top_$(corner).lib) \
  --arcs $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_ARCS)/riu_top_$(corner).tsv)
CHECK_VIEWS_SLICE_LIBERTY = --lib $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_SLICE_VIEWS)/riu_slice_$(corner).lib) \
  --arcs $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_ARCS)/riu_slice_$(corner).tsv)

# What each level is timed from, by corner. The top's models were written with the hold of rst_n removed, as
# its SDC does.
arc_libs_riu_top = $(call flat_libs,$(1)) $(HANDOFF_SLICE_VIEWS)/riu_slice_$(1).lib
arc_netlist_riu_top = $(HANDOFF_TOP_FINAL)/riu_top.v
arc_spef_riu_top = $(HANDOFF_TOP_FINAL)/riu_top.spef
arc_no_hold_riu_top = rst_n
arc_libs_riu_slice = $(call flat_libs,$(1))
arc_netlist_riu_slice = $(HANDOFF_SLICE_VIEWS)/riu_slice.v
arc_spef_riu_slice = $(HANDOFF_SLICE_VIEWS)/riu_slice_$(1).spef
arc_no_hold_riu_slice =

# $(call port_arcs,LEVEL,CORNER)
define port_arcs
RIU_ARC_TOP=$(1) RIU_ARC_LIBS='$(strip $(call arc_libs_$(1),$(2)))' RIU_ARC_NETLIST=$(arc_netlist_$(1)) \
  RIU_ARC_SPEF=$(call arc_spef_$(1),$(2)) RIU_ARC_NO_HOLD='$(arc_no_hold_$(1))' \
  RIU_ARC_CLOCK_SDC=constraints/riu.clock.sdc RIU_ARC_LOAD=10 RIU_ARC_OUT=$(HANDOFF_ARCS)/$(1)_$(2).tsv \
  $(HANDOFF_STA) -no_splash -threads 1 -exit scripts/port_arcs.tcl > $(HANDOFF_ARCS)/$(1)_$(2).log 2>&1
endef

$(HANDOFF_ARCS)/riu_top_SS.tsv: $(HANDOFF_WORK)/inputs.sha256 scripts/port_arcs.tcl constraints/riu.clock.sdc
	rm -rf $(@D) && mkdir -p $(@D)
	pids=''; \
	$(foreach corner,$(HANDOFF_CORNERS),$(call port_arcs,riu_top,$(corner)) & pids="$$pids $$!"; ) \
	( $(foreach corner,$(HANDOFF_CORNERS),$(call port_arcs,riu_slice,$(corner)) && ) true ) & pids="$$pids $$!"; \
	failed=''; for pid in $$pids; do wait $$pid || failed=1; done; \
	test -z "$$failed" || { tail -n 5 $(@D)/*.log; exit 1; }
	tail -q -n 1 $(@D)/*.tsv

$(filter-out $(HANDOFF_ARCS)/riu_top_SS.tsv,\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ARCS)/riu_top_$(corner).tsv $(HANDOFF_ARCS)/riu_slice_$(corner).tsv)): \
  $(HANDOFF_ARCS)/riu_top_SS.tsv

# Both levels are checked before either result counts, so that one report holds them.
$(HANDOFF_REPORTS)/check_views.txt: $(HANDOFF_TOP)/riu_top.lef $(HANDOFF_ARCS)/riu_top_SS.tsv scripts/check_views.py
	mkdir -p $(@D)
	top=0; slice=0; \
	$(CHECK_VIEWS) --level riu_top $(CHECK_VIEWS_LEF) $(CHECK_VIEWS_LIBERTY) > $@.new || top=1; \
	$(CHECK_VIEWS) --level riu_slice --only liberty $(CHECK_VIEWS_SLICE_LIBERTY) >> $@.new || slice=1; \
	test $$top$$slice = 00 || { grep -v '^    ' $@.new; exit 1; }
	mv $@.new $@
	grep '^check_views\|^liberty riu' $@

check-views: $(HANDOFF_REPORTS)/check_views.txt

# The manifest comes last and lists every file with what it is.
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_TOP)/riu_top.lef $(HANDOFF_REPORTS)/sdc_slack.rst $(HANDOFF_SLICE)/riu_slice_budgets.tsv \
  $(HANDOFF)/flat_timing/inputs.sha256 $(HANDOFF_REPORTS)/check_views.txt scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)

handoff-views: $(HANDOFF)/MANIFEST.tsv

# Broken copies of the views, and of the inputs of the other checks, must each fail for the reason they were
# made for.
HANDOFF_BAD := $(BUILD)/check-views-bad-input

# $(call expect_view_failure,NAME,PATTERN,COMMAND)
define expect_view_failure
	@if $(3) > $(HANDOFF_BAD)/$(1).log 2>&1; then \
	  echo "check-views-bad-input: $(1) passed"; exit 1; \
	fi
	@grep -q '$(2)' $(HANDOFF_BAD)/$(1).log \
	  || { echo "check-views-bad-input: $(1) failed for another reason"; cat $(HANDOFF_BAD)/$(1).log; exit 1; }
	@echo "check-views-bad-input: $(1) rejected"

endef

check-views-bad-input: $(HANDOFF_REPORTS)/check_views.txt $(HANDOFF_REPORTS)/sdc_slack.rst
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	awk '/^  PIN fence_valid$$/ { pin = 1 } pin && $$1 == "LAYER" { $$2 = ($$2 == "M4" ? "M3" : "M4") } \
	  /^  END fence_valid$$/ { pin = 0 } { print }' $(HANDOFF_TOP)/riu_top.lef > $(HANDOFF_BAD)/pin_layer.lef
	sed 's/^  SIZE .* BY /  SIZE 270.648 BY /' $(HANDOFF_TOP)/riu_top.lef > $(HANDOFF_BAD)/size.lef
	awk '/pin\("fence_valid"\)/ { pin = 1 } pin && /setup_rising/ { setup = 1 } \
	  setup && /values\(/ { sub(/values\("[-0-9.]+/, "values(\"900"); pin = 0; setup = 0 } { print }' \
	  $(HANDOFF_TOP)/riu_top_SS.lib > $(HANDOFF_BAD)/riu_top_SS.lib
	! cmp -s $(HANDOFF_TOP)/riu_top_SS.lib $(HANDOFF_BAD)/riu_top_SS.lib
	awk '/pin\("ack_valid"\)/ { pin = 1 } pin && /^      timing\(\) \{$$/ { group = 1; text = "" } \
	  group { text = text $$0 "\n"; if ($$0 ~ /^      }$$/) { group = 0; if (text ~ /hold_rising/) pin = 0; else printf "%s", text }; next } \
	  { print }' $(HANDOFF_TOP)/riu_top_SS.lib > $(HANDOFF_BAD)/missing_arc.lib
	! grep -q hold_rising <(awk '/pin\("ack_valid"\)/ { pin = 1 } pin && /^    }$$/ { exit } pin' $(HANDOFF_BAD)/missing_arc.lib)
	$(call expect_view_failure,pin_layer,^FAIL pin layers: fence_valid,\
	  $(CHECK_VIEWS) --only lef $(subst $(HANDOFF_TOP)/riu_top.lef,$(HANDOFF_BAD)/pin_layer.lef,$(CHECK_VIEWS_LEF)))
	$(call expect_view_failure,size,^FAIL size LEF .270.648,\
	  $(CHECK_VIEWS) --only lef $(subst $(HANDOFF_TOP)/riu_top.lef,$(HANDOFF_BAD)/size.lef,$(CHECK_VIEWS_LEF)))
	$(call expect_view_failure,notch,^FAIL notch .* free on every layer: LVTN,\
	  $(CHECK_VIEWS) --only lef $(subst $(HANDOFF_TOP)/riu_top.lef,$(HANDOFF_VIEWS_RAW)/riu_top.bbox.lef,$(CHECK_VIEWS_LEF)))
	$(call expect_view_failure,setup_arc,^FAIL liberty riu_top SS fence_valid setup rise: view 900.00,\
	  $(CHECK_VIEWS) --only liberty --lib SS=$(HANDOFF_BAD)/riu_top_SS.lib --arcs SS=$(HANDOFF_ARCS)/riu_top_SS.tsv)
	$(call expect_view_failure,missing_arc,^FAIL liberty riu_top SS ack_valid hold rise: no hold_rising rise arc in the view,\
	  $(CHECK_VIEWS) --only liberty --lib SS=$(HANDOFF_BAD)/missing_arc.lib --arcs SS=$(HANDOFF_ARCS)/riu_top_SS.tsv)
	mkdir -p $(HANDOFF_BAD)/slack
	cp $(HANDOFF_SLACK)/*.tsv $(HANDOFF_BAD)/slack/
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$8 = sprintf("%.4f", $$8 + 0.010) } { print }' \
	  $(HANDOFF_SLACK)/func.SS.written.tsv > $(HANDOFF_BAD)/slack/func.SS.written.tsv
	$(call expect_view_failure,optimistic_sdc,^FAIL func SS setup_outputs: written,\
	  $(PYTHON) scripts/sdc_slack_table.py --slack $(HANDOFF_BAD)/slack --report $(HANDOFF_SIGNOFF_REPORT) --out $(HANDOFF_BAD)/sdc_slack.rst)
	mkdir -p $(HANDOFF_BAD)/flat
	cp -r $(HANDOFF_FLAT)/. $(HANDOFF_BAD)/flat/
	sed -i '1s/^./x/' $(HANDOFF_BAD)/flat/inputs.sha256
	$(call expect_view_failure,stale_flat_timing,^handoff: the flat timing in .* was not run on,\
	  $(MAKE) --no-print-directory $(HANDOFF_BAD)/out/flat_timing/inputs.sha256 HANDOFF=$(HANDOFF_BAD)/out HANDOFF_FLAT=$(HANDOFF_BAD)/flat)
	@echo "check-views-bad-input: every broken input was rejected for its own reason"

# The full adder case: models of two FAx1 between registers and ports, written as the levels' models are,
# against the same cells timed in the open timer. It fails while the model generator leaves the adder's
# carry-to-sum arc out of late paths and gives early paths through it more delay than the cell has.
HANDOFF_ADDER := $(BUILD)/full_adder_case
HANDOFF_ADDER_LIBS = $(call flat_libs,SS)

check-views-full-adder:
	@rm -rf $(HANDOFF_ADDER) && mkdir -p $(HANDOFF_ADDER)
	RIU_CASE_LEFS='$(FLAT_LEFS)' RIU_CASE_LIBS='$(strip $(HANDOFF_ADDER_LIBS))' RIU_CASE_NETLIST=tests/cases/fa_arc.v \
	  RIU_CASE_CLOCK_SDC=constraints/riu.clock.sdc RIU_CASE_MODEL=$(HANDOFF_ADDER)/fa_arc_SS.lib \
	  $(PNR_TOOL) -no_splash -threads 1 -exit tests/full_adder_model.tcl > $(HANDOFF_ADDER)/model.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_ADDER)/model.log; exit 1; }
	RIU_ARC_TOP=fa_arc RIU_ARC_LIBS='$(strip $(HANDOFF_ADDER_LIBS))' RIU_ARC_NETLIST=tests/cases/fa_arc.v RIU_ARC_SPEF= \
	  RIU_ARC_NO_HOLD= RIU_ARC_CLOCK_SDC=constraints/riu.clock.sdc RIU_ARC_LOAD=10 RIU_ARC_OUT=$(HANDOFF_ADDER)/fa_arc_SS.tsv \
	  $(HANDOFF_STA) -no_splash -threads 1 -exit scripts/port_arcs.tcl > $(HANDOFF_ADDER)/arcs.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_ADDER)/arcs.log; exit 1; }
	$(CHECK_VIEWS) --level fa_arc --only liberty --lib SS=$(HANDOFF_ADDER)/fa_arc_SS.lib --arcs SS=$(HANDOFF_ADDER)/fa_arc_SS.tsv

# The tied-pin case: reg_we's path of release 1.6's top, whose AO32x1 takes one net on A2 and A3, with its
# extracted wires, beside the same path with the pins apart and with the AO22x1 that the gate computes. The
# models must match the open timer when written per arc, as the hand-off writes them, and the bad input,
# written with the router's default, must fail on the tied gate alone.
.PHONY: check-views-tied-pins check-views-tied-pins-bad-input joint-arc-spef
HANDOFF_JOINT := $(BUILD)/joint_arc_case

# $(call joint_arc_case,FOLDER,PER_ARC)
define joint_arc_case
	@rm -rf $(1) && mkdir -p $(1)
	RIU_CASE_LEFS='$(FLAT_LEFS)' RIU_CASE_LIBS='$(strip $(HANDOFF_ADDER_LIBS))' RIU_CASE_NETLIST=tests/cases/joint_arc.v \
	  RIU_CASE_SPEF=tests/cases/joint_arc.spef RIU_CASE_CLOCK_SDC=constraints/riu.clock.sdc RIU_CASE_PER_ARC=$(2) \
	  RIU_VIEW_HOOKS=tools/view_hooks.tcl RIU_CASE_MODEL=$(1)/joint_arc_SS.lib \
	  $(PNR_TOOL) -no_splash -threads 1 -exit tests/joint_arc_model.tcl > $(1)/model.log 2>&1 \
	  || { tail -n 20 $(1)/model.log; exit 1; }
	RIU_ARC_TOP=joint_arc RIU_ARC_LIBS='$(strip $(HANDOFF_ADDER_LIBS))' RIU_ARC_NETLIST=tests/cases/joint_arc.v \
	  RIU_ARC_SPEF=tests/cases/joint_arc.spef RIU_ARC_NO_HOLD= RIU_ARC_CLOCK_SDC=constraints/riu.clock.sdc RIU_ARC_LOAD=10 \
	  RIU_ARC_OUT=$(1)/joint_arc_SS.tsv $(HANDOFF_STA) -no_splash -threads 1 -exit scripts/port_arcs.tcl > $(1)/arcs.log 2>&1 \
	  || { tail -n 20 $(1)/arcs.log; exit 1; }
endef

check-views-tied-pins:
	$(call joint_arc_case,$(HANDOFF_JOINT)/per_arc,1)
	$(CHECK_VIEWS) --level joint_arc --only liberty --lib SS=$(HANDOFF_JOINT)/per_arc/joint_arc_SS.lib \
	  --arcs SS=$(HANDOFF_JOINT)/per_arc/joint_arc_SS.tsv

check-views-tied-pins-bad-input:
	$(call joint_arc_case,$(HANDOFF_JOINT)/joint,0)
	@if $(CHECK_VIEWS) --level joint_arc --only liberty --lib SS=$(HANDOFF_JOINT)/joint/joint_arc_SS.lib \
	  --arcs SS=$(HANDOFF_JOINT)/joint/joint_arc_SS.tsv > $(HANDOFF_JOINT)/joint/check.log 2>&1; then \
	  echo "check-views-tied-pins-bad-input: the model with joint inputs passed"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_JOINT)/joint/check.log
	@! grep '^FAIL' $(HANDOFF_JOINT)/joint/check.log | grep -v ' reg_we ' \
	  || { echo "check-views-tied-pins-bad-input: a port without a tied gate failed"; exit 1; }
	@echo "check-views-tied-pins-bad-input: the model with joint inputs failed at reg_we alone"

# The case's wires, cut from the routed top's SPEF again
joint-arc-spef: $(TOP_FINAL)/riu_top.gds
	tests/joint_arc_spef.sh $(TOP_FINAL)/riu_top.spef tests/cases/joint_arc.spef
