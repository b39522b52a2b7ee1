# Sign-off of every level from a clean checkout, and the hand-off views

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 8
# --release for the release run, which applies the release bars
SIGNOFF_FLAGS ?=
HANDOFF := $(BUILD)/handoff

.PHONY: signoff signoff-slice signoff-top signoff-checks handoff

# The slice is signed off before the top, whose levels check reads the
# slice's report. Own checks follow; the summary fails unless every level
# says SIGNOFF PASS and every check passes.
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	-@$(MAKE) --no-print-directory signoff-slice
	-@$(MAKE) --no-print-directory signoff-top
	-@$(MAKE) --no-print-directory -k signoff-checks
	@$(PYTHON) scripts/signoff_summary.py $(SIGNOFF_OUT)

signoff-slice: route-slice views-slice
	@scripts/ci_step.sh $(SIGNOFF_OUT) riu_slice \
	  signoff run signoff/riu_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/riu_slice

signoff-top: gds-top synth-top
	@scripts/ci_step.sh $(SIGNOFF_OUT) riu_top \
	  signoff run signoff/riu_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/riu_top

signoff-checks:
	@scripts/ci_step.sh $(SIGNOFF_OUT) scan_shift_slice $(MAKE) --no-print-directory scan-shift-slice
	@scripts/ci_step.sh $(SIGNOFF_OUT) scan_shift_top $(MAKE) --no-print-directory scan-shift-top
	@scripts/ci_step.sh $(SIGNOFF_OUT) reset_xcheck $(MAKE) --no-print-directory reset-xcheck
	@scripts/ci_step.sh $(SIGNOFF_OUT) reset_entry $(MAKE) --no-print-directory reset-entry
	@scripts/ci_step.sh $(SIGNOFF_OUT) flit_checker $(MAKE) --no-print-directory flit-checker
	@scripts/ci_step.sh $(SIGNOFF_OUT) check_targets $(MAKE) --no-print-directory check-targets
	@scripts/ci_step.sh $(SIGNOFF_OUT) floorplan_check $(MAKE) --no-print-directory floorplan-check
	@scripts/ci_step.sh $(SIGNOFF_OUT) channel_tracks $(MAKE) --no-print-directory channel-tracks
	@scripts/ci_step.sh $(SIGNOFF_OUT) shift_timing $(MAKE) --no-print-directory shift-timing
	@scripts/ci_step.sh $(SIGNOFF_OUT) spares_check $(MAKE) --no-print-directory spares-check
	@scripts/ci_step.sh $(SIGNOFF_OUT) eco_metal_slice $(MAKE) --no-print-directory eco-metal-signoff-slice \
	  ECO_METAL_SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT)) ECO_METAL_CHECKS=frozen,equiv,rtl,slack,routing,drc,lvs
	@scripts/ci_step.sh $(SIGNOFF_OUT) eco_metal_func_slice $(MAKE) --no-print-directory eco-metal-func-signoff-slice \
	  ECO_METAL_SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT)) ECO_METAL_CHECKS=frozen,equiv,rtl,slack,routing,drc,lvs
	@scripts/ci_step.sh $(SIGNOFF_OUT) eco_metal_top $(MAKE) --no-print-directory eco-metal-signoff-top \
	  ECO_METAL_SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT)) ECO_METAL_CHECKS=frozen,equiv,rtl,slack,routing,drc,lvs
	@scripts/ci_step.sh $(SIGNOFF_OUT) eco_metal_refusals $(MAKE) --no-print-directory eco-metal-slice-refusals eco-metal-top-refusals \
	  eco-metal-func-patch-refusals eco-metal-func-slice-unpatched

# Views for chip integration: riu_top as a hard macro (flow/riu_top/handoff.mk), and the slice's views
# The layout is brought up to date first; the views are then made from it afresh.
handoff: gds-top views-slice
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-views
	@echo "handoff: views in $(HANDOFF)"

include flow/riu_top/handoff.mk
