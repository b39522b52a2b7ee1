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

signoff-top: gds-top
	@scripts/ci_step.sh $(SIGNOFF_OUT) riu_top \
	  signoff run signoff/riu_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/riu_top

signoff-checks:
	@scripts/ci_step.sh $(SIGNOFF_OUT) scan_shift_slice $(MAKE) --no-print-directory scan-shift-slice
	@scripts/ci_step.sh $(SIGNOFF_OUT) scan_shift_top $(MAKE) --no-print-directory scan-shift-top
	@scripts/ci_step.sh $(SIGNOFF_OUT) reset_xcheck $(MAKE) --no-print-directory reset-xcheck
	@scripts/ci_step.sh $(SIGNOFF_OUT) check_targets $(MAKE) --no-print-directory check-targets
	@scripts/ci_step.sh $(SIGNOFF_OUT) floorplan_check $(MAKE) --no-print-directory floorplan-check

# Views for chip integration: the unit's GDS, netlist, parasitics and
# constraints, and the slice's abstract and timing views
handoff: gds-top views-slice
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/riu_top $(HANDOFF)/riu_slice $(HANDOFF)/constraints
	cp $(TOP_FINAL)/riu_top.gds $(TOP_FINAL)/riu_top.v $(TOP_FINAL)/riu_top.def $(TOP_FINAL)/riu_top.spef $(HANDOFF)/riu_top/
	cp $(SLICE_FINAL)/riu_slice.gds $(SLICE_VIEWS)/riu_slice.lef $(SLICE_VIEWS)/riu_slice.v \
	  $(SLICE_VIEWS)/riu_slice_*.lib $(SLICE_VIEWS)/riu_slice_*.spef $(HANDOFF)/riu_slice/
	cp constraints/*.sdc $(HANDOFF)/constraints/
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: views in $(HANDOFF)"
