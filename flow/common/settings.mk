# threshold voltages, RVT first so that flops, ties, taps and fill are RVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# weak cells and flops without a scan twin
# Scan flops and clock gates come only from the scan swap and the RTL. The set-reset
# flop is left to the TAP at the top, whose flops are not scanned.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
DONT_USE_rrm_shard = DFFASRHQNx1_*

# slow-corner synthesis libraries
KIT_DIR = $(FLOW_HOME)/platforms/asap7
SLOW_LIBS = $(foreach vt,$(ASAP7_USE_VT), \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
KIT_TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS = $(foreach vt,$(ASAP7_USE_VT),$(KIT_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
