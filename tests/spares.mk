# Spare groups: reach over each level's own cells, and the picture of each level with its groups

.PHONY: spares-check spares-check-slice spares-check-placed spares-check-top spares-check-bad-input spares-pictures

SPARE_LIMIT := 30
SPARES_BUILD := $(BUILD)/checks/spares

# $(call spare_check,LEFS,DEF,REPORT[,GROUP TO DROP])
spare_check = mkdir -p $(dir $(3)) && RIU_SPARE_LEFS='$(1)' RIU_SPARE_DEF=$(2) RIU_SPARE_LIMIT=$(SPARE_LIMIT) \
  RIU_SPARE_REPORT=$(3) $(if $(4),RIU_SPARE_DROP_GROUP=$(4)) $(PNR_TOOL) -no_init -exit scripts/check_spares.tcl > $(3).log 2>&1

spares-check: spares-check-slice spares-check-top

spares-check-slice:
	@test -f $(SLICE_FINAL)/riu_slice.def || { echo "spares-check-slice: no routed slice"; exit 1; }
	@$(call spare_check,$(PICTURE_LEFS),$(SLICE_FINAL)/riu_slice.def,$(SPARES_BUILD)/slice.rpt) \
	  || { tail -n 3 $(SPARES_BUILD)/slice.rpt.log; exit 1; }
	@cat $(SPARES_BUILD)/slice.rpt

spares-check-placed:
	@test -f $(SLICE_PLACE)/riu_slice.def || { echo "spares-check-placed: no placed slice"; exit 1; }
	@$(call spare_check,$(PICTURE_LEFS),$(SLICE_PLACE)/riu_slice.def,$(SPARES_BUILD)/placed.rpt) \
	  || { tail -n 3 $(SPARES_BUILD)/placed.rpt.log; exit 1; }
	@grep -E '^(largest|spare logic|PASS|FAIL)' $(SPARES_BUILD)/placed.rpt

spares-check-top:
	@test -f $(TOP_FINAL)/riu_top.def || { echo "spares-check-top: no routed top"; exit 1; }
	@$(call spare_check,$(TOP_PICTURE_LEFS),$(TOP_FINAL)/riu_top.def,$(SPARES_BUILD)/top.rpt) \
	  || { tail -n 3 $(SPARES_BUILD)/top.rpt.log; exit 1; }
	@cat $(SPARES_BUILD)/top.rpt

# The placed slice without its corner group g01 must leave cells out of reach.
spares-check-bad-input:
	@test -f $(SLICE_PLACE)/riu_slice.def || { echo "spares-check-bad-input: no placed slice"; exit 1; }
	@if $(call spare_check,$(PICTURE_LEFS),$(SLICE_PLACE)/riu_slice.def,$(SPARES_BUILD)/bad.rpt,g01); then \
	  echo "spares-check-bad-input: the slice without group g01 passed"; exit 1; fi
	@grep -q '^FAIL: cell .* over the $(SPARE_LIMIT) um limit' $(SPARES_BUILD)/bad.rpt \
	  || { echo "spares-check-bad-input: failed for another reason"; tail -n 3 $(SPARES_BUILD)/bad.rpt.log; exit 1; }
	@echo "spares-check-bad-input: without group g01, $$(grep '^largest' $(SPARES_BUILD)/bad.rpt)"

# Pictures of both levels with their groups marked, for the run records
SPARES_SLICE_PICTURE ?= runs/spares_slice_1.5.png
SPARES_TOP_PICTURE ?= runs/spares_top_1.5.png
spares-pictures:
	RIU_PICTURE_LEFS='$(PICTURE_LEFS)' RIU_PICTURE_DEF=$(SLICE_FINAL)/riu_slice.def RIU_PICTURE_PNG=$(abspath $(SPARES_SLICE_PICTURE)) \
	  RIU_PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/spare_picture.tcl > $(SPARES_BUILD)/picture.log 2>&1
	RIU_PICTURE_LEFS='$(TOP_PICTURE_LEFS)' RIU_PICTURE_DEF=$(TOP_FINAL)/riu_top.def RIU_PICTURE_PNG=$(abspath $(SPARES_TOP_PICTURE)) \
	  RIU_PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/spare_picture.tcl >> $(SPARES_BUILD)/picture.log 2>&1

# The constraint guard passes over a spare flop's tied clock, and still fails on a working flop with one.
# $(call guard_case,MODULE)
guard_case = mkdir -p $(SPARES_BUILD) && RIU_GUARD_LEFS='$(PICTURE_LEFS)' RIU_GUARD_LIBS='$(RIU_SLOW_LIBS)' \
  RIU_GUARD_NETLIST=tests/spares/guard_cases.v RIU_GUARD_TOP=$(1) RIU_GUARD_COMMON=flow/common \
  RIU_GUARD_REPORT=$(SPARES_BUILD)/$(1).rpt $(PNR_TOOL) -no_init -exit tests/spares/guard_case.tcl > $(SPARES_BUILD)/$(1).log 2>&1

.PHONY: constraint-guard-bad-input
constraint-guard-bad-input:
	@$(call guard_case,guard_spare_only) || { tail -n 5 $(SPARES_BUILD)/guard_spare_only.log; \
	  echo "constraint-guard-bad-input: a spare flop's tied clock failed the guard"; exit 1; }
	@grep -q '(1 spare flops with a tied clock)' $(SPARES_BUILD)/guard_spare_only.log \
	  || { echo "constraint-guard-bad-input: the spare flop was not seen"; exit 1; }
	@if $(call guard_case,guard_unclocked); then \
	  echo "constraint-guard-bad-input: a working flop with a tied clock passed"; exit 1; fi
	@grep -q '^  state_q/CLK$$' $(SPARES_BUILD)/guard_unclocked.log && ! grep -q '^  spare_g01_dff/CLK$$' $(SPARES_BUILD)/guard_unclocked.log \
	  || { echo "constraint-guard-bad-input: failed for another reason"; tail -n 5 $(SPARES_BUILD)/guard_unclocked.log; exit 1; }
	@echo "constraint-guard-bad-input: the spare flop passed, the unclocked state_q failed"

# The floorplan check passes over the spare flops alone: the placed slice with
# spare_g01_dff renamed as a working register must fail it.
.PHONY: floorplan-check-spare-bad-input
floorplan-check-spare-bad-input: $(SLICE_PLACE)/riu_slice.def
	@mkdir -p $(SPARES_BUILD)
	sed 's/\bspare_g01_dff\b/u_drain.unchained_q/g' $< > $(SPARES_BUILD)/unchained.def
	@! grep -q 'spare_g01_dff' $(SPARES_BUILD)/unchained.def
	@if $(CHECK_FLOORPLAN) riu_slice --def $(SPARES_BUILD)/unchained.def --floorplan $(SLICE_FLOORPLAN)/floorplan.json \
	    --config flow/riu_slice/config.mk --settings flow/riu_slice/floorplan.mk --lef $(SLICE_LEFS) \
	    > $(SPARES_BUILD)/unchained.log 2>&1; then \
	  echo "floorplan-check-spare-bad-input: an unchained working flop passed"; exit 1; fi
	@grep -q '^FAIL .*flops without scan.*u_drain.unchained_q' $(SPARES_BUILD)/unchained.log \
	  || { echo "floorplan-check-spare-bad-input: failed for another reason"; cat $(SPARES_BUILD)/unchained.log; exit 1; }
	@echo "floorplan-check-spare-bad-input: u_drain.unchained_q rejected, the spare flops passed"

# Nets for the metal-only stage's test change, by query on a routed level (scripts/eco_net_query.tcl)
ECO_QUERY_DISTANCE := 10
.PHONY: eco-net-query-slice eco-net-query-top
eco-net-query-slice: $(SLICE_FINAL)/riu_slice.gds
	@mkdir -p $(SPARES_BUILD)/query
	$(SLICE_LATE_FLOW) run RUN_SCRIPT=$(abspath scripts/eco_net_query.tcl) RUN_LOG_NAME_STEM=eco_net_query \
	  LOG_DIR=$(abspath $(SPARES_BUILD))/query REPORTS_DIR=$(abspath $(SPARES_BUILD))/query OBJECTS_DIR=$(abspath $(SPARES_BUILD))/query \
	  RIU_QUERY_SPEF=$(SLICE_RESULTS)/6_final.spef RIU_QUERY_PATTERN='u_drain.*' RIU_QUERY_DISTANCE=$(ECO_QUERY_DISTANCE) \
	  RIU_QUERY_OUT=$(abspath $(SPARES_BUILD))/query/riu_slice.tsv > /dev/null
	head -n 4 $(SPARES_BUILD)/query/riu_slice.tsv

eco-net-query-top: $(TOP_FINAL)/riu_top.gds
	@mkdir -p $(SPARES_BUILD)/query
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath scripts/eco_net_query.tcl) RUN_LOG_NAME_STEM=eco_net_query \
	  LOG_DIR=$(abspath $(SPARES_BUILD))/query REPORTS_DIR=$(abspath $(SPARES_BUILD))/query OBJECTS_DIR=$(abspath $(SPARES_BUILD))/query \
	  RIU_QUERY_SPEF=$(TOP_RESULTS)/6_final.spef RIU_QUERY_PATTERN='u_flit_merge.*' RIU_QUERY_DISTANCE=$(ECO_QUERY_DISTANCE) \
	  RIU_QUERY_OUT=$(abspath $(SPARES_BUILD))/query/riu_top.tsv > /dev/null
	head -n 4 $(SPARES_BUILD)/query/riu_top.tsv
