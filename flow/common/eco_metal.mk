# Routing of a few nets on a routed level with every other wire held, and the
# metal-only change stage of both levels

# Route the nets listed in NETS of PATCHED_DEF in a session of their own, where
# every other net is special wiring, splice their wires into PATCHED_DEF, and
# make a database of it. The nets whose wires differ from PATCHED_DEF's are
# listed in FOLDER/nets_changed.txt; a net outside NETS among them fails.
# Signal nets with wires on M1 or M2 over the cells listed in FREE_CELLS, the
# cells new to the layout, are routed again too (route_held.tcl).
# $(call held_route,FLOW,FOLDER,PATCHED_DEF,NETS,OUT_DB,FREE_CELLS)
define held_route
	$(1) RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects \
	  run RUN_SCRIPT=$(abspath scripts/route_held.tcl) RUN_LOG_NAME_STEM=route_held \
	  RIU_HELD_DEF=$(3) RIU_HELD_NETS=$(4) RIU_HELD_OUT=$(2)/results/route_held.def \
	  RIU_HELD_FREE_CELLS=$(6) RIU_HELD_FREED=$(2)/freed.txt > /dev/null
	cat $(4) $(2)/freed.txt > $(2)/routed_nets.txt
	$(PYTHON) scripts/def_splice.py --patched $(3) --routed $(2)/results/route_held.def --nets $(2)/routed_nets.txt \
	  --out $(2)/results/spliced.def
	$(PYTHON) scripts/def_compare_nets.py $(3) $(2)/results/spliced.def --allow $(2)/routed_nets.txt > $(2)/nets_changed.txt
	$(1) RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects \
	  run RUN_SCRIPT=$(abspath scripts/def_to_db.tcl) RUN_LOG_NAME_STEM=def_to_db \
	  RIU_SPLICED_DEF=$(2)/results/spliced.def RIU_SPLICED_DB=$(5) > /dev/null
endef
HELD_ROUTE_SCRIPTS := scripts/route_held.tcl scripts/def_splice.py scripts/def_compare_nets.py scripts/def_to_db.tcl

# Metal-only change: spares reconnected by the change file, the touched nets
# routed with every other wire held, then the level's own last stages
ECO_METAL_REACH := 30
ECO_METAL_BUILD := $(BUILD)/eco_metal
ECO_METAL_SCRIPTS := scripts/eco_metal.tcl $(HELD_ROUTE_SCRIPTS)

# $(call eco_metal_edit,FLOW,ROUTED_DB,SDC,CHANGE,FOLDER)
define eco_metal_edit
rm -rf $(5) && mkdir -p $(5)/results $(5)/logs $(5)/reports $(5)/objects && cp $(2) $(5)/results/5_5_eco_metal_in.odb && cp $(3) $(5)/results/5_route.sdc && $(1) RESULTS_DIR=$(abspath $(5))/results LOG_DIR=$(abspath $(5))/logs REPORTS_DIR=$(abspath $(5))/reports OBJECTS_DIR=$(abspath $(5))/objects run RUN_SCRIPT=$(abspath scripts/eco_metal.tcl) RUN_LOG_NAME_STEM=eco_metal RIU_ECO_CHANGE=$(abspath $(4)) RIU_ECO_REACH=$(ECO_METAL_REACH) RIU_ECO_RECORD=$(abspath $(5))/eco_metal.tsv RIU_ECO_NETS=$(abspath $(5))/nets.txt > /dev/null
endef

# $(call eco_metal,FLOW,ROUTED_DB,SDC,CHANGE,FOLDER)
define eco_metal
	$(call eco_metal_edit,$(1),$(2),$(3),$(4),$(5))
	$(call held_route,$(1),$(abspath $(5)),$(abspath $(5))/results/5_5_eco_metal_patched.def,$(abspath $(5))/nets.txt,$(abspath $(5))/results/5_route.odb,/dev/null)
endef

# A change file that the stage must refuse, with the reason it must give
# $(call eco_metal_refused,FLOW,ROUTED_DB,SDC,CHANGE,FOLDER,REASON)
define eco_metal_refused
	@mkdir -p $(dir $(5))
	@if { $(call eco_metal_edit,$(1),$(2),$(3),$(4),$(5)); } > $(5).log 2>&1; then \
	  echo "eco-metal: $(4) was not refused"; exit 1; fi
	@grep -q '^refused	$(6)' $(5)/eco_metal.tsv \
	  || { echo "eco-metal: $(4) was refused for another reason"; tail -n 3 $(5).log; exit 1; }
	@echo "eco-metal: $(4) refused, $$(cut -f 2 $(5)/eco_metal.tsv | tail -n 1)"
endef

# Slice: the stage's test change, a buffer of two spare inverters, and its two refusals
ECO_METAL_SLICE := $(ECO_METAL_BUILD)/riu_slice
ECO_METAL_SLICE_CHANGE := eco/riu_slice_buffer.txt

$(ECO_METAL_BUILD)/riu_slice.sha256: $(SLICE_FINAL)/riu_slice.gds FORCE
	$(call stamp,$(ECO_METAL_SLICE_CHANGE) $(ECO_METAL_SCRIPTS) $(SLICE_RESULTS)/5_route.odb flow/riu_slice/post_final_report.tcl,$(ECO_METAL_REACH))

# $(call eco_metal_slice,CHANGE,FOLDER)
define eco_metal_slice
	$(call eco_metal,$(SLICE_LATE_FLOW),$(SLICE_RESULTS)/5_route.odb,$(SLICE_RESULTS)/5_route.sdc,$(1),$(2))
	$(SLICE_LATE_FLOW) RESULTS_DIR=$(abspath $(2))/results LOG_DIR=$(abspath $(2))/logs \
	  REPORTS_DIR=$(abspath $(2))/reports OBJECTS_DIR=$(abspath $(2))/objects do-finish do-gds > /dev/null
	mkdir -p $(2)/final
	cp $(2)/results/6_final.def $(2)/final/riu_slice.def
	cp $(2)/results/6_final.v $(2)/final/riu_slice.v
	strm2gds --no-timestamps $(2)/results/6_final.gds $(2)/final/riu_slice.gds
	cat $(2)/eco_metal.tsv $(2)/nets_changed.txt $(2)/reports/6_timing_summary.rpt
endef

$(ECO_METAL_SLICE)/final/riu_slice.gds: $(ECO_METAL_BUILD)/riu_slice.sha256 $(SLICE_FINAL)/riu_slice.gds
	$(call eco_metal_slice,$(ECO_METAL_SLICE_CHANGE),$(ECO_METAL_SLICE))

.PHONY: eco-metal-slice eco-metal-slice-refusals eco-metal-top eco-metal-top-refusals
eco-metal-slice: $(ECO_METAL_SLICE)/final/riu_slice.gds

eco-metal-slice-refusals: $(SLICE_FINAL)/riu_slice.gds
	$(call eco_metal_refused,$(SLICE_LATE_FLOW),$(SLICE_RESULTS)/5_route.odb,$(SLICE_RESULTS)/5_route.sdc,tests/eco_metal/beyond_reach.txt,$(ECO_METAL_BUILD)/refused_reach,no free spare of the function xnor2 within $(ECO_METAL_REACH) um)
	$(call eco_metal_refused,$(SLICE_LATE_FLOW),$(SLICE_RESULTS)/5_route.odb,$(SLICE_RESULTS)/5_route.sdc,tests/eco_metal/no_net.txt,$(ECO_METAL_BUILD)/refused_net,net _9999999_ does not exist)

# Top: the same test change on a spine net, and the same refusals
ECO_METAL_TOP := $(ECO_METAL_BUILD)/riu_top
ECO_METAL_TOP_CHANGE := eco/riu_top_buffer.txt

$(ECO_METAL_BUILD)/riu_top.sha256: $(TOP_FINAL)/riu_top.gds FORCE
	$(call stamp,$(ECO_METAL_TOP_CHANGE) $(ECO_METAL_SCRIPTS) $(TOP_RESULTS)/5_route.odb flow/riu_top/pre_final_report.tcl \
	  flow/riu_top/post_final_report.tcl,$(ECO_METAL_REACH))

$(ECO_METAL_TOP)/final/riu_top.gds: $(ECO_METAL_BUILD)/riu_top.sha256 $(TOP_FINAL)/riu_top.gds
	$(call eco_metal,$(TOP_FLOW),$(TOP_RESULTS)/5_route.odb,$(TOP_RESULTS)/5_route.sdc,$(ECO_METAL_TOP_CHANGE),$(ECO_METAL_TOP))
	$(TOP_FLOW) RESULTS_DIR=$(abspath $(ECO_METAL_TOP))/results LOG_DIR=$(abspath $(ECO_METAL_TOP))/logs \
	  REPORTS_DIR=$(abspath $(ECO_METAL_TOP))/reports OBJECTS_DIR=$(abspath $(ECO_METAL_TOP))/objects \
	  RIU_TOP_REPORTS=$(abspath $(ECO_METAL_TOP))/reports RIU_SLICE_GDS=$(SLICE_FINAL)/riu_slice.gds do-finish do-gds > /dev/null
	mkdir -p $(@D)
	cp $(ECO_METAL_TOP)/results/6_final.def $(@D)/riu_top.def
	cp $(ECO_METAL_TOP)/results/6_final.v $(@D)/riu_top.v
	cp $(ECO_METAL_TOP)/results/6_final.gds $@
	cat $(ECO_METAL_TOP)/eco_metal.tsv $(ECO_METAL_TOP)/nets_changed.txt

eco-metal-top: $(ECO_METAL_TOP)/final/riu_top.gds

eco-metal-top-refusals: $(TOP_FINAL)/riu_top.gds
	$(call eco_metal_refused,$(TOP_FLOW),$(TOP_RESULTS)/5_route.odb,$(TOP_RESULTS)/5_route.sdc,tests/eco_metal/top_beyond_reach.txt,$(ECO_METAL_BUILD)/refused_top_reach,no free spare of the function xnor2 within $(ECO_METAL_REACH) um)
	$(call eco_metal_refused,$(TOP_FLOW),$(TOP_RESULTS)/5_route.odb,$(TOP_RESULTS)/5_route.sdc,tests/eco_metal/no_net.txt,$(ECO_METAL_BUILD)/refused_top_net,net _9999999_ does not exist)

# Sign-off of a test layout: frozen against the level's own layout, with the
# checks in ECO_METAL_CHECKS. The configuration is the level's, with its files
# and [frozen] replaced (scripts/eco_config.py). make signoff adds routing, drc
# and lvs, and CI leaves them out because drc alone takes seven minutes on the
# slice.
ECO_METAL_SIGNOFF_OUT ?= $(ECO_METAL_BUILD)/signoff
ECO_METAL_CHECKS ?= frozen,equiv,rtl,slack
# $(call eco_metal_signoff,LEVEL,FOLDER)
define eco_metal_signoff
	$(PYTHON) scripts/eco_config.py --config signoff/$(1).toml --layout build/$(1)/final --changed $(2)/final \
	  --start build/$(1)/final/$(1).def --out $(ECO_METAL_BUILD)/$(1)_eco.toml
	signoff run $(ECO_METAL_BUILD)/$(1)_eco.toml --only $(ECO_METAL_CHECKS) -j $(SIGNOFF_JOBS) --out $(ECO_METAL_SIGNOFF_OUT)/$(1)_eco
	$(PYTHON) scripts/eco_figures.py $(ECO_METAL_SIGNOFF_OUT)/$(1)_eco/report.json --checks $(ECO_METAL_CHECKS)
endef

.PHONY: eco-metal-signoff-slice eco-metal-signoff-top
eco-metal-signoff-slice: eco-metal-slice
	$(call eco_metal_signoff,riu_slice,$(ECO_METAL_SLICE))

eco-metal-signoff-top: eco-metal-top
	$(call eco_metal_signoff,riu_top,$(ECO_METAL_TOP))

# Functional change on the slice
# The change file reconnects spares as for any metal-only change, and a patch
# makes the same change to copies of rtl/ and model/ in the stage's tree, where
# the patched model writes the cases again. The tree links the rest of the
# project. The change's sign-off runs from the tree, because the testbench
# reads its cases from tests/cases under the folder that it runs in.
ECO_METAL_FUNC := $(ECO_METAL_BUILD)/riu_slice_func
ECO_METAL_FUNC_CHANGE := eco/riu_slice_counter_bit.txt
ECO_METAL_FUNC_PATCH := eco/riu_slice_counter_bit.patch
ECO_METAL_FUNC_LAYOUT := $(ECO_METAL_FUNC)/layout
ECO_METAL_FUNC_TREE := $(ECO_METAL_FUNC)/tree
ECO_METAL_FUNC_SYNTH := $(ECO_METAL_FUNC)/synth
ECO_METAL_FUNC_RTL = $(addprefix $(ECO_METAL_FUNC_TREE)/,$(SLICE_RTL))
ECO_METAL_FUNC_CHECKS = design,bench,$(ECO_METAL_CHECKS)

$(ECO_METAL_FUNC)/layout.sha256: $(SLICE_FINAL)/riu_slice.gds FORCE
	$(call stamp,$(ECO_METAL_FUNC_CHANGE) $(ECO_METAL_SCRIPTS) $(SLICE_RESULTS)/5_route.odb flow/riu_slice/post_final_report.tcl,$(ECO_METAL_REACH))

$(ECO_METAL_FUNC_LAYOUT)/final/riu_slice.gds: $(ECO_METAL_FUNC)/layout.sha256 $(SLICE_FINAL)/riu_slice.gds
	$(call eco_metal_slice,$(ECO_METAL_FUNC_CHANGE),$(ECO_METAL_FUNC_LAYOUT))

$(ECO_METAL_FUNC)/tree.sha256: FORCE
	$(call stamp,$(ECO_METAL_FUNC_PATCH) scripts/eco_patch_tree.py $(wildcard rtl/* model/* tests/cases/*.hex),)

$(ECO_METAL_FUNC)/tree.log: $(ECO_METAL_FUNC)/tree.sha256
	$(PYTHON) scripts/eco_patch_tree.py --patch $(ECO_METAL_FUNC_PATCH) --tree $(ECO_METAL_FUNC_TREE) | tee $@

$(ECO_METAL_FUNC)/synth.sha256: $(ECO_METAL_FUNC)/tree.log FORCE
	$(call stamp,$(ECO_METAL_FUNC_RTL) $(SLICE_CONSTRAINTS) tools/synth.tcl,$(SLICE_PARAMETERS) $(SYNTH_SETTINGS) $(RIU_SYNTH_DONT_USE))

# the same synthesis as the level's, on the patched copy
$(ECO_METAL_FUNC_SYNTH)/riu_slice.v: $(ECO_METAL_FUNC)/synth.sha256
	@echo "synthesis: riu_slice with $(ECO_METAL_FUNC_PATCH)"
	@$(call synthesize,riu_slice,$(ECO_METAL_FUNC_RTL),$(SLICE_SDC),$(SLICE_PARAMETERS),,$(RIU_SLOW_LIBS),$(RIU_SYNTH_DONT_USE),$(ECO_METAL_FUNC_SYNTH))

# $(call eco_metal_func_config,NAME,LAYOUT,EXTRA)
define eco_metal_func_config
	mkdir -p $(ECO_METAL_FUNC)
	$(PYTHON) scripts/eco_config.py --config signoff/riu_slice.toml --layout build/riu_slice/final \
	  --changed $(abspath $(2))/final --start $(abspath build/riu_slice/final/riu_slice.def) \
	  --out $(ECO_METAL_FUNC)/$(1).toml $(3)
endef

.PHONY: eco-metal-func-slice eco-metal-func-signoff-slice eco-metal-func-slice-unpatched
eco-metal-func-slice: $(ECO_METAL_FUNC_LAYOUT)/final/riu_slice.gds $(ECO_METAL_FUNC_SYNTH)/riu_slice.v

eco-metal-func-signoff-slice: eco-metal-func-slice
	$(call eco_metal_func_config,riu_slice_func,$(ECO_METAL_FUNC_LAYOUT),--synth $(abspath $(ECO_METAL_FUNC_SYNTH))/riu_slice.v \
	  --design designs/riu_slice.json --design-out $(abspath $(ECO_METAL_FUNC))/riu_slice_func.json)
	cd $(ECO_METAL_FUNC_TREE) && signoff run $(abspath $(ECO_METAL_FUNC))/riu_slice_func.toml --only $(ECO_METAL_FUNC_CHECKS) \
	  -j $(SIGNOFF_JOBS) --out $(abspath $(ECO_METAL_SIGNOFF_OUT))/riu_slice_func
	$(PYTHON) scripts/eco_figures.py $(ECO_METAL_SIGNOFF_OUT)/riu_slice_func/report.json --checks $(ECO_METAL_FUNC_CHECKS)

# The functional change's layout against the project's own RTL must fail rtl
# at the changed output and nowhere else. This run is the stage's own test,
# never a release's.
ECO_METAL_UNPATCHED_LAYOUT ?= $(ECO_METAL_FUNC_LAYOUT)
ECO_METAL_FUNC_OUTPUT := rb_rdata\[31\]
eco-metal-func-slice-unpatched: $(ECO_METAL_UNPATCHED_LAYOUT)/final/riu_slice.gds
	$(call eco_metal_func_config,riu_slice_unpatched,$(ECO_METAL_UNPATCHED_LAYOUT),)
	@if signoff run $(ECO_METAL_FUNC)/riu_slice_unpatched.toml --only rtl -v -j $(SIGNOFF_JOBS) \
	  --out $(ECO_METAL_SIGNOFF_OUT)/riu_slice_unpatched > $(ECO_METAL_FUNC)/unpatched.log 2>&1; then \
	  echo "eco-metal-func: rtl passed against the unpatched RTL"; exit 1; fi
	@grep -Eq '^ +fail outputs: 1 of [0-9]+ outputs differ from the RTL: $(ECO_METAL_FUNC_OUTPUT)$$' $(ECO_METAL_FUNC)/unpatched.log \
	  && [ "$$(grep -Ec '^(FAIL| +fail )' $(ECO_METAL_FUNC)/unpatched.log)" = 2 ] \
	  || { echo "eco-metal-func: the unpatched run failed for another reason"; cat $(ECO_METAL_FUNC)/unpatched.log; exit 1; }
	@grep -E '^(FAIL| +fail )' $(ECO_METAL_FUNC)/unpatched.log

# Patches that the stage must refuse: one that reaches the testbench, and one that does not apply
# $(call eco_metal_patch_refused,PATCH,REASON)
define eco_metal_patch_refused
	@if $(PYTHON) scripts/eco_patch_tree.py --patch $(1) --tree $(ECO_METAL_BUILD)/refused_patch > $(ECO_METAL_BUILD)/refused_patch.log 2>&1; then \
	  echo "eco-metal-func: $(1) was not refused"; exit 1; fi
	@grep -q '$(2)' $(ECO_METAL_BUILD)/refused_patch.log \
	  || { echo "eco-metal-func: $(1) was refused for another reason"; tail -n 3 $(ECO_METAL_BUILD)/refused_patch.log; exit 1; }
	@echo "eco-metal-func: $(1) refused, $$(tail -n 1 $(ECO_METAL_BUILD)/refused_patch.log | sed 's/^eco_patch_tree: //')"
endef

.PHONY: eco-metal-func-patch-refusals eco-metal-func-unpatched-bad-input
eco-metal-func-patch-refusals:
	@mkdir -p $(ECO_METAL_BUILD)
	$(call eco_metal_patch_refused,tests/eco_metal/bench_change.patch,changes tb/riu_tb.sv)
	$(call eco_metal_patch_refused,tests/eco_metal/stale.patch,stale.patch does not apply)

# The unpatched test must fail on the level's own layout, whose rtl passes.
eco-metal-func-unpatched-bad-input:
	@if $(MAKE) --no-print-directory eco-metal-func-slice-unpatched ECO_METAL_UNPATCHED_LAYOUT=$(SLICE_BUILD) \
	  ECO_METAL_SIGNOFF_OUT=$(ECO_METAL_BUILD)/bad_input > $(ECO_METAL_BUILD)/unpatched_bad_input.log 2>&1; then \
	  echo "eco-metal-func-unpatched-bad-input: the level's own layout passed"; exit 1; fi
	@grep -q 'rtl passed against the unpatched RTL' $(ECO_METAL_BUILD)/unpatched_bad_input.log \
	  || { echo "eco-metal-func-unpatched-bad-input: failed for another reason"; tail -n 5 $(ECO_METAL_BUILD)/unpatched_bad_input.log; exit 1; }
	@echo "eco-metal-func-unpatched-bad-input: the level's own layout was rejected"

# A run whose layout moved a cell, and one that left out a check it was asked
# for, must fail the figures' check (hand-written reports).
.PHONY: eco-figures-bad-input
eco-figures-bad-input:
	@if $(PYTHON) scripts/eco_figures.py tests/eco_metal/moved_report.json > $(BUILD)/eco_figures_bad.log 2>&1; then \
	  echo "eco-figures-bad-input: a moved cell passed"; exit 1; fi
	@grep -q 'cells_moved is 1' $(BUILD)/eco_figures_bad.log \
	  || { echo "eco-figures-bad-input: failed for another reason"; cat $(BUILD)/eco_figures_bad.log; exit 1; }
	@echo "eco-figures-bad-input: a moved cell was rejected"
	@if $(PYTHON) scripts/eco_figures.py tests/eco_metal/undecked_report.json --checks frozen,equiv,rtl,slack,routing,drc,lvs \
	  > $(BUILD)/eco_figures_bad.log 2>&1; then echo "eco-figures-bad-input: a run without drc passed"; exit 1; fi
	@grep -q 'eco_figures: drc not run$$' $(BUILD)/eco_figures_bad.log \
	  || { echo "eco-figures-bad-input: failed for another reason"; cat $(BUILD)/eco_figures_bad.log; exit 1; }
	@echo "eco-figures-bad-input: a run without drc was rejected"
