# ASAP7 settings common to riu_slice and riu_top

RIU_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
RIU_LIB_DIR = $(RIU_PLATFORM_DIR)/lib/NLDM
RIU_THREADS = 4

# Threshold voltages, in order of preference. The first one gives the flops
# and the clock buffers.
RIU_VT = RVT LVT

# SRAM macro
RIU_SRAM = fakeram_256x64
RIU_SRAM_LEF = $(RIU_PLATFORM_DIR)/lef/fakeram_256x64.lef
RIU_SRAM_LIB = $(RIU_LIB_DIR)/fakeram_256x64.lib

# Slow-corner Liberty for synthesis
# The sequential library of the first Vt leads, because the first file read
# sets the units. The SRAM view is in ns and goes last.
RIU_SLOW_LIBS = \
  $(foreach vt,$(RIU_VT),$(RIU_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach vt,$(RIU_VT),$(RIU_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
  $(foreach vt,$(RIU_VT),$(RIU_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach vt,$(RIU_VT),$(RIU_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach vt,$(RIU_VT),$(RIU_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(RIU_SRAM_LIB)

# Cells kept out of the netlist
# Only DFFHQNx1 to x3 have a scan twin (SDFHx1 to x3), so every other flop,
# every latch and the scan flops themselves are barred in synthesis. The scan
# flops come in by swap after the floorplan. The fractional-drive cells are
# barred as the platform does, to ease congestion. The top keeps DFFASRHQNx1
# for its reset synchronizer, whose two flops stay off the scan chains.
RIU_NO_SCAN_TWIN = DFFHQx4* DFFLQ* DHL* DLL* SDFL*
RIU_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* $(RIU_NO_SCAN_TWIN) DFFASRHQN* SDFH*
# The top also bars the full adder: the router's timing-model writer drops FAx1's arc from CON to SN
# (doc/design_review.rst, V-1; make check-views-full-adder), and make handoff writes the top's timing views
# with it. Kept off the top, no full adder stands on a port path of the top's views. The slice's settings
# are unchanged, so that its layout stays as released.
RIU_TOP_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* $(RIU_NO_SCAN_TWIN) SDFH* FAx1_ASAP7*
RIU_FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* $(RIU_NO_SCAN_TWIN) DFFASRHQN* ICG*
