export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Every stage of both levels runs on this many threads, and every recorded run uses it, because global placement
# and detailed routing give the same database again only at the same count.
export THREADS = 12
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SITE = asap7sc7p5t

# liberty by threshold voltage and corner
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib

export SLOW_LIBS = $(foreach vt,L R SL,$(call cell_libs,$(vt),SS))
export FAST_LIBS = $(foreach vt,L R SL,$(call cell_libs,$(vt),FF))
export TYPICAL_LIBS = $(foreach vt,L R SL,$(call cell_libs,$(vt),TT))

# synthesis maps to LVT alone
export SYNTH_LIBS = $(call cell_libs,L,SS)
export SYNTH_FLOP_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export LCU_MAP = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export TIE_HIGH = TIEHIx1_ASAP7_75t_L H
export TIE_LOW = TIELOx1_ASAP7_75t_L L
export FEEDTHROUGH_BUFFER = BUFx2_ASAP7_75t_L A Y
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L

# DFFHQx4 has no scan twin, and the fractional sizes crowd the pins
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

export TAP_CELL = TAPCELL_ASAP7_75t_L

# how each global-route repair's cells are routed again: incremental or full (flow/global_route.tcl)
export GLOBAL_ROUTE_REROUTE = incremental

export SRAM_128_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_128_LIB = $(LIB_DIR)/fakeregfile_128x64.lib
export SRAM_64_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SRAM_64_LIB = $(LIB_DIR)/fakeregfile_64x64.lib

export RC_SETTINGS = $(PLATFORM_DIR)/setRC.tcl
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
# Every DEF pin is streamed onto its metal layer as well as onto the pin layer, which the kit's rules and
# connections do not read. On the pin layer alone, each slice pin left the slice's wire and the top's 9 nm apart on
# M6 and 48 nm on M4 (run R42).
STREAM_PINS_DRAWN = -e "s|'M\([1-9]\)\.PIN : \([0-9]*\)/251'|&;'+M\1.PIN : \2/0'|g"

# The stream-out of a level's final DEF, as A0's and B0's rules run it. The cells are streamed from the kit's GDS
# and stay instances. The LEF paths in the KLayout technology are made absolute, since KLayout reads relative ones
# from the DEF's folder and would drop the vias.
define stream_gds
sed $(STREAM_PINS_DRAWN) -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
  $(KLAYOUT_TECH) > $(BUILD_DIR)/klayout.lyt
GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/final.def \
  -rd in_files="$(abspath $(CELL_GDS))" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/stream.log 2>&1 || (tail $(LOGS)/stream.log; false)
endef
