# Slice floorplan settings, read by scripts/floorplan.py and the flow

# standard cells and SRAMs over the core area, percent
RIU_UTILIZATION = 54

# The outline is frozen, so that the top's layout stays valid around a new slice.
# This core width is the one that 54% gave at release 1.0.
RIU_CORE_WIDTH = 90.450

# rows are kept this far from each SRAM, um
RIU_HALO_X = 3.24
RIU_HALO_Y = 1.08

# space between the SRAMs of one column, um
RIU_SRAM_GAP = 3.36

# die edge to core edge, um
RIU_CORE_MARGIN = 2.16

# SRAM instances whose path holds this word go nearest the port edge
RIU_SRAM_NEAR_PORTS = directory
