# Netlist-to-netlist equivalence, apart from tools.mk, whose content both layouts' stages take as an input
# Equivalence of two layout netlists of one level, its blocks as black boxes given by their stubs
# $(call equivalence_netlists,TOP,REFERENCE,NETLIST,BLACKBOXES,BOX_FILES,LIBERTY,FOLDER)
equivalence_netlists = \
  tools/eqcheck_netlists.sh --top '$(1)' --reference '$(2)' --netlist '$(3)' --blackbox '$(strip $(4))' \
    --box-files '$(strip $(5))' --liberty '$(strip $(6))' --work '$(7)' \
    --threads $(TOOL_THREADS) --tool $(EQUIV_TOOL) --reference-tool $(SYNTH_TOOL)

# Differing points and suspect cells of a failed check of two netlists
# $(call equivalence_points,CHECK_FOLDER,CELL_PATTERN,OUT)
equivalence_points = $(PYTHON) tools/eqcheck_points.py --report $(1)/report.json --cells '$(2)' --out $(3)

# Equivalence of a layout netlist against the RTL with black boxes, registers free from a reset or paired by name
# $(call equivalence_boxes,TOP,FILES,NETLIST,STAGES,LIBERTY,BLACKBOXES,REGISTERS,FOLDER)
equivalence_boxes = \
  tools/eqcheck.sh --top '$(1)' --files '$(strip $(2))' --parameters '' --netlist '$(3)' --stages '$(4)' \
    --liberty '$(strip $(5))' --blackbox '$(strip $(6))' --registers '$(7)' --work '$(8)' \
    --threads $(TOOL_THREADS) --tool $(EQUIV_TOOL) --reference-tool $(SYNTH_TOOL)
