# Tool commands: synthesis, place and route, simulation, equivalence

TOOL_THREADS ?= 4

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis of one level
# $(call synthesize,TOP,FILES,SDC,PARAMETERS,BLACKBOXES,LIBERTY,DONT_USE,FOLDER)
# writes FOLDER/TOP.v, FOLDER/stages for the equivalence check, and reports.
# The SDC may source the sign-off command's SDC procedures, so their folder is readable too.
SIGNOFF_SDC_DIR ?= /opt/signoff
synthesize = \
  rm -rf $(8)/stages $(8)/reports && mkdir -p $(8)/reports && \
  SYNTH_THREADS=$(TOOL_THREADS) \
  SYNTH_TOP='$(1)' SYNTH_FILES='$(strip $(2))' SYNTH_SDC='$(3)' SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
  SYNTH_PARAMETERS='$(strip $(4))' SYNTH_BLACKBOXES='$(strip $(5))' \
  SYNTH_LIBS='$(strip $(6))' SYNTH_DONT_USE='$(strip $(7))' \
  SYNTH_STAGES='$(8)/stages' SYNTH_REPORTS='$(8)/reports' SYNTH_NETLIST='$(8)/$(1).v' \
  $(SYNTH_TOOL) tools/synth.tcl > $(8)/synth.log 2>&1 \
  || { tail -n 30 $(8)/synth.log; exit 1; }; \
  grep -E '^(Note|Warning): \[(FLOW-04[0-6]|PROOF-001)\]' $(8)/synth.log || true

# Layout flow: OpenROAD-flow-scripts with the router as its executable
FLOW_TOOL_VARS = OPENROAD_EXE=$(or $(shell command -v $(PNR_TOOL)),$(error $(PNR_TOOL) is not on the PATH))

# Equivalence of a layout netlist against the RTL
# $(call equivalence,TOP,FILES,PARAMETERS,NETLIST,STAGES,LIBERTY,FOLDER)
equivalence = \
  tools/eqcheck.sh --top '$(1)' --files '$(strip $(2))' --parameters '$(strip $(3))' \
    --netlist '$(4)' --stages '$(5)' --liberty '$(strip $(6))' --work '$(7)' \
    --threads $(TOOL_THREADS) --tool $(EQUIV_TOOL) --reference-tool $(SYNTH_TOOL)

# Simulation: compile and run at once in four states, or through Verilator
SIM_RUN = $(SIM_TOOL) sim
SIM_VERILATE = $(SIM_TOOL) verilate
