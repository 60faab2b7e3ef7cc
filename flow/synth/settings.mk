# slow-corner libraries; the flip-flops come from FLOP_VT alone
SYNTH_CORNER ?= SS
SYNTH_VTS ?= RVT LVT SLVT
FLOP_VT ?= R
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

kit_libs = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(SYNTH_CORNER)_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(SYNTH_CORNER)_nldm_220122.lib.gz \
	$(foreach group,AO OA SIMPLE,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(1)_$(SYNTH_CORNER)_nldm_211120.lib.gz)

MEMORY_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),$(call kit_libs,$(vt))) $(MEMORY_LIBS)

# Only flip-flops with a scan twin of the same output polarity are used,
# since every flip-flop is swapped to a scan flip-flop after the floorplan.
# The asynchronous flip-flop stays for the reset synchronizers alone.
other_vts := $(filter-out $(FLOP_VT),R L SL)
SYNTH_DONT_USE := DFFHQx4* DFFLQx4* SDF* DHL* DLL* \
	$(foreach vt,$(other_vts),DFF*_ASAP7_75t_$(vt))
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

# sources, the package first
RTL_PACKAGE := rtl/sdfec_pkg.sv
RTL_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

# netlists
SYNTH_DIR := build/synth
TILE_NETLIST := $(SYNTH_DIR)/sdfec_tile/synth.v
TOP_NETLIST := $(SYNTH_DIR)/sdfec/synth.v
