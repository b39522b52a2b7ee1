# Power of the slice's sign-off run by group, unit and clock

POWER_SIGNOFF ?= $(SIGNOFF_OUT)/riu_slice
POWER_OUT ?= $(BUILD)/power
POWER_TABLE = $(PYTHON) scripts/power_table.py --threads $(RIU_THREADS)

.PHONY: power-table

power-table:
	@test -f $(POWER_SIGNOFF)/report.json || { echo "power-table: no sign-off run in $(POWER_SIGNOFF)"; exit 1; }
	$(POWER_TABLE) --signoff $(POWER_SIGNOFF) --out $(POWER_OUT)
