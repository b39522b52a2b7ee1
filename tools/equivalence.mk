# Equivalence runs apart from tools.mk, whose content both layouts' stages take as an input
# Equivalence of a layout netlist against the RTL with black boxes, registers free from a reset or paired by name
# $(call equivalence_boxes,TOP,FILES,NETLIST,STAGES,LIBERTY,BLACKBOXES,REGISTERS,FOLDER)
equivalence_boxes = \
  tools/eqcheck.sh --top '$(1)' --files '$(strip $(2))' --parameters '' --netlist '$(3)' --stages '$(4)' \
    --liberty '$(strip $(5))' --blackbox '$(strip $(6))' --registers '$(7)' --work '$(8)' \
    --threads $(TOOL_THREADS) --tool $(EQUIV_TOOL) --reference-tool $(SYNTH_TOOL)
