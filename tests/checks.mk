# Scan shift through every chain of the routed levels, and the reset checks

.PHONY: scan-shift-slice scan-shift-top scan-shift-bad-input reset-xcheck reset-xcheck-bad-input reset-entry reset-entry-bad-input
.PHONY: flit-checker flit-checker-bad-input

CHECKS_BUILD ?= $(BUILD)/checks
SCAN_KIT := $(RIU_PLATFORM_DIR)/verilog/stdcell
SCAN_SLICE_NETLIST ?= $(BUILD)/riu_slice/final/riu_slice.v
SCAN_TOP_NETLIST ?= $(BUILD)/riu_top/final/riu_top.v

# Trace and shift one level. The simulation itself judges nothing, the check that follows does.
# $(call scan_shift,TOP,NETLIST,SUBMODULE_NETLISTS,DUT_WRAPPER,FOLDER)
define scan_shift
	@rm -rf $(5) && mkdir -p $(5)
	$(PYTHON) scripts/scan_shift.py trace --top $(1) --netlist $(2) $(addprefix --submodule ,$(3)) \
	  --kit $(SCAN_KIT) --model tb/models/fakeram_256x64.v --bench $(4) --bench tests/scan/scan_shift_tb.sv --out $(5)
	@$(call simulate_gates,$(5)/files.f,scan_shift_tb,$(5)/sim.log,+stimulus=$(abspath $(5))/stimulus.txt +response=$(abspath $(5))/response.txt) \
	  || { tail -n 20 $(5)/sim.log; echo "scan-shift: the simulation of $(1) failed"; exit 1; }
endef

scan-shift-slice:
	@test -f $(SCAN_SLICE_NETLIST) || { echo "scan-shift-slice: no routed slice netlist $(SCAN_SLICE_NETLIST)"; exit 1; }
	$(call scan_shift,riu_slice,$(SCAN_SLICE_NETLIST),,tests/scan/slice_dut.sv,$(CHECKS_BUILD)/scan_slice)
	$(PYTHON) scripts/scan_shift.py check --out $(CHECKS_BUILD)/scan_slice --response $(CHECKS_BUILD)/scan_slice/response.txt --verbose

scan-shift-top:
	@test -f $(SCAN_TOP_NETLIST) || { echo "scan-shift-top: no routed top netlist $(SCAN_TOP_NETLIST); run make gds-top first"; exit 1; }
	@test -f $(SCAN_SLICE_NETLIST) || { echo "scan-shift-top: no routed slice netlist $(SCAN_SLICE_NETLIST)"; exit 1; }
	$(call scan_shift,riu_top,$(SCAN_TOP_NETLIST),$(SCAN_SLICE_NETLIST),tests/scan/top_dut.sv,$(CHECKS_BUILD)/scan_top)
	$(PYTHON) scripts/scan_shift.py check --out $(CHECKS_BUILD)/scan_top --response $(CHECKS_BUILD)/scan_top/response.txt --verbose

# Two faulty copies of the routed slice must fail, each for its own reason: one
# with flop 100 of chain 5 cut from its scan input, one with the scan inputs of
# flop 50 of chain 2 and flop 60 of chain 9 exchanged, which joins the head of
# chain 9 to the tail of chain 2.
SCAN_BAD := $(CHECKS_BUILD)/scan_bad
SCAN_CUT_FAULTS := chain 5: riu_slice: net scan_cut_open has no driver|chain 5: its output follows its input at no lag
SCAN_SWAP_FAULTS := chain 2: scan_out\[2\] is fed from scan_in\[9\]|chain 2: scan_out\[2\] carries the data of scan_in\[9\]

scan-shift-bad-input: scan-shift-slice
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	$(PYTHON) scripts/scan_shift.py mutate --netlist $(SCAN_SLICE_NETLIST) --chains $(CHECKS_BUILD)/scan_slice/chains.json \
	  --cut 5,100 --out $(SCAN_BAD)/cut/riu_slice.v
	$(call scan_shift,riu_slice,$(SCAN_BAD)/cut/riu_slice.v,,tests/scan/slice_dut.sv,$(SCAN_BAD)/cut/run)
	@if $(PYTHON) scripts/scan_shift.py check --out $(SCAN_BAD)/cut/run --response $(SCAN_BAD)/cut/run/response.txt; then \
	  echo "scan-shift-bad-input: a cut chain passed"; exit 1; fi
	@test $$(grep -cE '^FAIL ($(SCAN_CUT_FAULTS))' $(SCAN_BAD)/cut/run/report.txt) -eq 2 \
	  || { echo "scan-shift-bad-input: the cut chain failed for another reason"; exit 1; }
	$(PYTHON) scripts/scan_shift.py mutate --netlist $(SCAN_SLICE_NETLIST) --chains $(CHECKS_BUILD)/scan_slice/chains.json \
	  --swap 2,50,9,60 --out $(SCAN_BAD)/swap/riu_slice.v
	$(call scan_shift,riu_slice,$(SCAN_BAD)/swap/riu_slice.v,,tests/scan/slice_dut.sv,$(SCAN_BAD)/swap/run)
	@if $(PYTHON) scripts/scan_shift.py check --out $(SCAN_BAD)/swap/run --response $(SCAN_BAD)/swap/run/response.txt; then \
	  echo "scan-shift-bad-input: swapped flops passed"; exit 1; fi
	@test $$(grep -cE '^FAIL ($(SCAN_SWAP_FAULTS))' $(SCAN_BAD)/swap/run/report.txt) -eq 2 \
	  || { echo "scan-shift-bad-input: the swapped flops failed for another reason"; exit 1; }
	@echo "scan-shift-bad-input: a cut link and two swapped flops were both rejected"

# Reset check on the RTL of riu_top. The clock gate wrapper needs the kit model of its cell.
# $(call reset_xcheck,FOLDER,RTL_FILES)
RESET_MODELS := tb/models/fakeram_256x64.v $(SCAN_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
define reset_xcheck
	@mkdir -p $(1)
	@printf '%s\n' $(RESET_MODELS) $(2) tests/reset/reset_xcheck_tb.sv > $(1)/files.f
endef

RESET_CHECK := $(CHECKS_BUILD)/reset
reset-xcheck:
	@rm -rf $(RESET_CHECK)
	$(call reset_xcheck,$(RESET_CHECK),$(TOP_RTL))
	@$(call simulate,$(RESET_CHECK)/files.f,reset_xcheck_tb,$(RESET_CHECK)/sim.log) \
	  || { grep -E 'ERROR|FAIL|error' $(RESET_CHECK)/sim.log | head -n 20; echo "reset-xcheck: failed"; exit 1; }
	@grep '^reset_xcheck:' $(RESET_CHECK)/sim.log
	@grep -q '^reset_xcheck: PASS$$' $(RESET_CHECK)/sim.log || { echo "reset-xcheck: no verdict in the log"; exit 1; }

# The copy keeps fence_pending in riu_ingress out of reset. Its X must reach
# fence_ready once the sweep ends.
RESET_BAD := $(CHECKS_BUILD)/reset_bad
reset-xcheck-bad-input:
	@rm -rf $(RESET_BAD)
	$(PYTHON) tests/reset/drop_reset.py --files $(TOP_RTL) --module-file rtl/riu_ingress.sv --flop fence_pending --out $(RESET_BAD)/rtl
	$(call reset_xcheck,$(RESET_BAD),$(addprefix $(RESET_BAD)/rtl/,$(notdir $(TOP_RTL))))
	@if $(call simulate,$(RESET_BAD)/files.f,reset_xcheck_tb,$(RESET_BAD)/sim.log); then \
	  echo "reset-xcheck-bad-input: the copy without a reset passed"; exit 1; fi
	@grep -m 1 'reset_xcheck: edge [0-9]* after rst_n fell: fence_ready is x' $(RESET_BAD)/sim.log \
	  || { tail -n 20 $(RESET_BAD)/sim.log; echo "reset-xcheck-bad-input: failed for another reason"; exit 1; }
	@echo "reset-xcheck-bad-input: fence_pending without reset rejected"

# Reset entry in mid-traffic on the RTL of riu_top. The table and the verdict
# are printed whether the run passes or not.
RESET_ENTRY := $(CHECKS_BUILD)/reset_entry
reset-entry:
	@rm -rf $(RESET_ENTRY) && mkdir -p $(RESET_ENTRY)
	@printf '%s\n' $(RESET_MODELS) $(TOP_RTL) tests/reset/reset_entry_tb.sv > $(RESET_ENTRY)/files.f
	@status=0; $(call simulate,$(RESET_ENTRY)/files.f,reset_entry_tb,$(RESET_ENTRY)/sim.log) || status=$$?; \
	  grep '^reset_entry:' $(RESET_ENTRY)/sim.log || true; \
	  if ! grep -qE '^reset_entry: (PASS|FAIL)' $(RESET_ENTRY)/sim.log; then \
	    tail -n 20 $(RESET_ENTRY)/sim.log; echo "reset-entry: no verdict in the log"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^reset_entry: PASS$$' $(RESET_ENTRY)/sim.log; then \
	    echo "reset-entry: failed, every mismatch is in $(RESET_ENTRY)/sim.log"; exit 1; fi

# In the copy the fence unit enters reset through the pipeline, as in release 1.2, so it goes on taking
# acknowledgments for two edges after the ack port has closed. Those takes must be seen.
RESET_ENTRY_BAD := $(CHECKS_BUILD)/reset_entry_bad
reset-entry-bad-input:
	@rm -rf $(RESET_ENTRY_BAD) && mkdir -p $(RESET_ENTRY_BAD)/rtl
	sed '/riu_fence u_fence/,/\.rst_n/ s/\.rst_n(unit_rst_n)/.rst_n(spine_rst_n)/' rtl/riu_top.sv > $(RESET_ENTRY_BAD)/rtl/riu_top.sv
	@! cmp -s rtl/riu_top.sv $(RESET_ENTRY_BAD)/rtl/riu_top.sv || { echo "reset-entry-bad-input: the fence unit's reset is not unit_rst_n in rtl/riu_top.sv"; exit 1; }
	@printf '%s\n' $(RESET_MODELS) $(patsubst rtl/riu_top.sv,$(RESET_ENTRY_BAD)/rtl/riu_top.sv,$(TOP_RTL)) \
	  tests/reset/reset_entry_tb.sv > $(RESET_ENTRY_BAD)/files.f
	@if $(call simulate,$(RESET_ENTRY_BAD)/files.f,reset_entry_tb,$(RESET_ENTRY_BAD)/sim.log); then \
	  echo "reset-entry-bad-input: the copy without the gate passed"; exit 1; fi
	@grep -m 1 'reset_entry: ack taken' $(RESET_ENTRY_BAD)/sim.log \
	  || { tail -n 20 $(RESET_ENTRY_BAD)/sim.log; echo "reset-entry-bad-input: failed for another reason"; exit 1; }
	@grep -q '^reset_entry: wr0  *[0-9]*  *[0-9]*  *0 ' $(RESET_ENTRY_BAD)/sim.log \
	  || { echo "reset-entry-bad-input: the write streams failed too, which the copy does not touch"; exit 1; }
	@echo "reset-entry-bad-input: acknowledgments taken by the fence unit in the pipeline's reset rejected"

# The slice-to-spine flit checker, bound to all four slices of the RTL, in every run of the top's bench.
# A run passes on BENCH PASS with no message from the checker.
FLIT_CHECK := $(CHECKS_BUILD)/flit_checker
FLIT_CHECK_BENCH := tb/riu_flit_checker.sv tb/riu_tb.sv
bench_plusargs = $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/$(1).json

flit-checker:
	@rm -rf $(FLIT_CHECK) && mkdir -p $(FLIT_CHECK)
	@printf '%s\n' $(RESET_MODELS) $(TOP_RTL) $(FLIT_CHECK_BENCH) > $(FLIT_CHECK)/files.f
	@runs=0; failed=0; \
	  while read -r plusargs; do \
	    runs=$$((runs + 1)); log=$(FLIT_CHECK)/run$$runs.log; status=0; \
	    $(call simulate,$(FLIT_CHECK)/files.f,riu_tb,$$log,$$plusargs) || status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'flit checker:' $$log; then \
	      echo "flit-checker: $$plusargs: pass"; \
	    else \
	      failed=$$((failed + 1)); echo "flit-checker: $$plusargs: FAIL (exit $$status, $$log)"; \
	      grep -m 5 'flit checker:' $$log || tail -n 5 $$log; \
	    fi; \
	  done < <($(call bench_plusargs,riu_top)); \
	  [ $$runs -gt 0 ] || { echo "flit-checker: no bench runs found in designs/riu_top.json"; exit 1; }; \
	  echo "flit-checker: $$((runs - failed)) of $$runs runs passed"; \
	  [ $$failed -eq 0 ]

# Each faulty copy of the drain must fail with the checker's own message.
# $(call flit_checker_bad,CASE,PLUSARGS,MESSAGE)
FLIT_BAD := $(CHECKS_BUILD)/flit_checker_bad
define flit_checker_bad
	@! cmp -s rtl/riu_drain.sv $(FLIT_BAD)/$(1)/riu_drain.sv || { echo "flit-checker-bad-input: the $(1) change did not apply to rtl/riu_drain.sv"; exit 1; }
	@printf '%s\n' $(RESET_MODELS) $(patsubst rtl/riu_drain.sv,$(FLIT_BAD)/$(1)/riu_drain.sv,$(TOP_RTL)) $(FLIT_CHECK_BENCH) \
	  > $(FLIT_BAD)/$(1)/files.f
	@if $(call simulate,$(FLIT_BAD)/$(1)/files.f,riu_tb,$(FLIT_BAD)/$(1)/sim.log,$(2)); then \
	  echo "flit-checker-bad-input: the $(1) copy passed"; exit 1; fi
	@grep -m 1 'flit checker: riu_tb\.dut\.u_slice[0-3] cycle [0-9]* .*: $(3)' $(FLIT_BAD)/$(1)/sim.log \
	  || { tail -n 20 $(FLIT_BAD)/$(1)/sim.log; echo "flit-checker-bad-input: the $(1) copy failed without the checker's message"; exit 1; }
endef

# In the slot copy every page-list flit has bit 234 set, in page slot 5, so a flit of fewer than six pages
# carries a stray bit in an unused slot. In the credit copy the slice sends whether or not it holds a credit.
flit-checker-bad-input:
	@rm -rf $(FLIT_BAD) && mkdir -p $(FLIT_BAD)/slot $(FLIT_BAD)/credit
	sed "s/^\(      next_data\[FLIT_COUNT_LSB +: 3\] = list_count;\)$$/\1\n      next_data[234] = 1'b1;/" rtl/riu_drain.sv > $(FLIT_BAD)/slot/riu_drain.sv
	$(call flit_checker_bad,slot,+test=packer,page slot 5: .h0*100000 beyond a page count of [1-5]$$)
	sed "s/^  assign credit_ok = .*;$$/  assign credit_ok = 1'b1;/" rtl/riu_drain.sv > $(FLIT_BAD)/credit/riu_drain.sv
	$(call flit_checker_bad,credit,+test=credits,flit_valid: sent without a credit$$)
	@echo "flit-checker-bad-input: a stray bit in an unused page slot and a flit sent without a credit were both rejected"
