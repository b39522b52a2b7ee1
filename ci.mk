# Checks run on every landing (make ci). Each line of CI_STEPS is one check;
# the function checks of both levels run beside the layout steps.

CI_OUT := $(BUILD)/ci
CI_JOBS ?= 4

.PHONY: ci ci-function-top ci-function-slice ci-layout

ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory -k -j 3 ci-function-top ci-function-slice ci-layout || true
	@$(PYTHON) scripts/ci_summary.py $(CI_OUT)

ci-function-top:
	@scripts/ci_step.sh $(CI_OUT) function_top \
	  signoff run signoff/riu_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/signoff_top

ci-function-slice:
	@scripts/ci_step.sh $(CI_OUT) function_slice \
	  signoff run signoff/riu_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/signoff_slice

ci-layout:
	@scripts/ci_step.sh $(CI_OUT) place_slice $(MAKE) --no-print-directory place-slice
	@scripts/ci_step.sh $(CI_OUT) equivalence_slice $(MAKE) --no-print-directory equivalence-slice
	@scripts/ci_step.sh $(CI_OUT) early_slice \
	  signoff run signoff/riu_slice.toml --early $(BUILD)/riu_slice/place/riu_slice.def -j $(CI_JOBS) --out $(CI_OUT)/early_slice
	@scripts/ci_step.sh $(CI_OUT) synth_top $(MAKE) --no-print-directory synth-top
	@scripts/ci_step.sh $(CI_OUT) early_top \
	  signoff run signoff/riu_top.toml --early $(BUILD)/riu_top/synth/riu_top.v -j $(CI_JOBS) --out $(CI_OUT)/early_top
	@scripts/ci_step.sh $(CI_OUT) floorplan_check $(MAKE) --no-print-directory floorplan-check
	@scripts/ci_step.sh $(CI_OUT) floorplan_check_bad_input $(MAKE) --no-print-directory floorplan-check-selftest
	@scripts/ci_step.sh $(CI_OUT) reset_xcheck $(MAKE) --no-print-directory reset-xcheck
	@scripts/ci_step.sh $(CI_OUT) reset_xcheck_bad_input $(MAKE) --no-print-directory reset-xcheck-bad-input
	@scripts/ci_step.sh $(CI_OUT) reset_entry $(MAKE) --no-print-directory reset-entry
	@scripts/ci_step.sh $(CI_OUT) reset_entry_bad_input $(MAKE) --no-print-directory reset-entry-bad-input
	@scripts/ci_step.sh $(CI_OUT) flit_checker $(MAKE) --no-print-directory flit-checker
	@scripts/ci_step.sh $(CI_OUT) flit_checker_bad_input $(MAKE) --no-print-directory flit-checker-bad-input
	@scripts/ci_step.sh $(CI_OUT) target_checks_bad_input $(MAKE) --no-print-directory check-targets-bad-input
	@scripts/ci_step.sh $(CI_OUT) channel_tracks_bad_input $(MAKE) --no-print-directory channel-tracks-bad-input
	@scripts/ci_step.sh $(CI_OUT) spares_check_placed $(MAKE) --no-print-directory spares-check-placed
	@scripts/ci_step.sh $(CI_OUT) spares_check_bad_input $(MAKE) --no-print-directory spares-check-bad-input
	@scripts/ci_step.sh $(CI_OUT) constraint_guard_bad_input $(MAKE) --no-print-directory constraint-guard-bad-input
	@scripts/ci_step.sh $(CI_OUT) floorplan_check_spare_bad_input $(MAKE) --no-print-directory floorplan-check-spare-bad-input
	@scripts/ci_step.sh $(CI_OUT) eco_figures_bad_input $(MAKE) --no-print-directory eco-figures-bad-input
	@scripts/ci_step.sh $(CI_OUT) check_views_tied_pins $(MAKE) --no-print-directory check-views-tied-pins
	@scripts/ci_step.sh $(CI_OUT) check_views_tied_pins_bad_input $(MAKE) --no-print-directory check-views-tied-pins-bad-input
	@scripts/ci_step.sh $(CI_OUT) eco_metal_slice $(MAKE) --no-print-directory eco-metal-signoff-slice \
	  ECO_METAL_SIGNOFF_OUT=$(abspath $(CI_OUT)) ECO_METAL_CHECKS=frozen,equiv,rtl,slack
	@scripts/ci_step.sh $(CI_OUT) eco_metal_slice_refusals $(MAKE) --no-print-directory eco-metal-slice-refusals \
	  eco-metal-func-patch-refusals
