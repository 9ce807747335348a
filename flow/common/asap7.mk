# kit and libraries
PLATFORM := asap7
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM

# the first flavour gives flops, clock buffers, taps and ties
VT_FLAVOURS := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))

# $(call corner_libs,SS), FF or TT
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
slow_libs = $(call corner_libs,SS)
fast_libs = $(call corner_libs,FF)
typical_libs = $(call corner_libs,TT)

cell_lefs = $(foreach vt,$(VT_FLAVOURS),$(ASAP7)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# memories of both levels, typical view only
SRAM_MACROS := fakeregfile_128x64 fakeram_256x128
sram_libs = $(foreach macro,$(SRAM_MACROS),$(ASAP7_LIB)/$(macro).lib)
sram_lefs = $(foreach macro,$(SRAM_MACROS),$(ASAP7)/lef/$(macro).lef)

# cells that no level may map to
# Clock gates come only as instantiated. Plain flops are swapped for SDFH after the floorplan, so only DFFHQN with an SDFH twin of the same drive
# may be mapped; DFFHQx4 has Q and no scan twin.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*

# a level that holds no reset synchronizer also bars the asynchronous flop
DONT_USE_NO_ASYNC := $(DONT_USE_COMMON) DFFASRHQNx1*

# Layout may resize the scan flops but never adds a plain or asynchronous flop. The platform sets its own
# list, so this one goes on the flow's command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQN* DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL*

# Every resize, buffer and rebuilt cone in layout takes the fastest flavour, which turned a block with
# 13% SLVT cells after synthesis into 43% after placement. Layout keeps the SLVT cells that synthesis
# chose and adds none, so the share can only fall.
LAYOUT_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL
