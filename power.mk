# Power of the slice's sign-off run by group, unit and clock

POWER_SIGNOFF ?= $(SIGNOFF_OUT)/riu_slice
POWER_OUT ?= $(BUILD)/power
POWER_BAD := $(BUILD)/power-bad-input
# the run as the table's header names it
POWER_RUN ?= the sign-off run of riu_slice at commit $(shell git rev-parse --short HEAD)
POWER_TABLE = $(PYTHON) scripts/power_table.py --threads $(RIU_THREADS) --run '$(POWER_RUN)'
power_comma := ,

.PHONY: power-table power-table-bad-input

power-table:
	@test -f $(POWER_SIGNOFF)/report.json || { echo "power-table: no sign-off run in $(POWER_SIGNOFF)"; exit 1; }
	$(POWER_TABLE) --signoff $(POWER_SIGNOFF) --out $(POWER_OUT)

# Each bad copy links every file of the sign-off folder but instances.tsv, which COMMAND rewrites.
# $(call power_bad_input,NAME,PATTERN,COMMAND)
define power_bad_input
	@mkdir -p $(POWER_BAD)/$(1)/power
	@for entry in $(abspath $(POWER_SIGNOFF))/*; do \
	  test "$${entry##*/}" = power || ln -s $$entry $(POWER_BAD)/$(1)/; \
	done
	@for entry in $(abspath $(POWER_SIGNOFF))/power/*; do \
	  test "$${entry##*/}" = instances.tsv || ln -s $$entry $(POWER_BAD)/$(1)/power/; \
	done
	@$(3) < $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/$(1)/power/instances.tsv
	@if $(POWER_TABLE) --signoff $(POWER_BAD)/$(1) --out $(POWER_BAD)/$(1).out > $(POWER_BAD)/$(1).log 2>&1; then \
	  echo "power-table-bad-input: $(1) passed"; exit 1; \
	fi
	@grep -q '$(2)' $(POWER_BAD)/$(1).log \
	  || { echo "power-table-bad-input: $(1) failed for another reason"; cat $(POWER_BAD)/$(1).log; exit 1; }
	@echo "power-table-bad-input: $(1) rejected"

endef

power-table-bad-input:
	@test -f $(POWER_SIGNOFF)/report.json || { echo "power-table-bad-input: no sign-off run in $(POWER_SIGNOFF)"; exit 1; }
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	$(call power_bad_input,column,^power-table: FAIL .*instances.tsv: header is,cut -f 1-4$(power_comma)6)
	$(call power_bad_input,cut_line,^power-table: FAIL .*instances.tsv:[0-9]*: cannot parse,head -c 1000000)
	$(call power_bad_input,lines,^power-table: FAIL instances.tsv does not match the layout: [0-9]* instances missing,head -n 20000)
