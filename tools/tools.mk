SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_THREADS ?= 4
SLOTS ?= 24

# rtl from design.json, with the macros' simulation models left to their liberty views
RTL_FILES := $(shell jq -r '.files[] | select(startswith("macros/") | not)' design.json 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*.sv)
endif

SLOW_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,L SL,\
  $(SLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(SLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(SLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(SLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(SLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(SLOW_LIB_DIR)/fakeregfile_128x64.lib $(SLOW_LIB_DIR)/fakeregfile_64x64.lib

SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc design.json)

.PHONY: synth synth-slots eq

synth: $(BUILD)/synth/vaf.v

$(BUILD)/synth/vaf.v: $(SYNTH_INPUTS)
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl $@ SLOTS=$(SLOTS) $(RTL_FILES) 2> $(@D)/vaf.log || { tail -30 $(@D)/vaf.log; exit 1; }
	cat $(@D)/vaf.summary.txt

# trial synthesis over the legal range of SLOTS
synth-slots: $(foreach n,24 32 48,$(BUILD)/synth/slots_$(n)/vaf.v)

$(BUILD)/synth/slots_%/vaf.v: $(SYNTH_INPUTS)
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl $@ SLOTS=$* $(RTL_FILES) 2> $(@D)/vaf.log || { tail -30 $(@D)/vaf.log; exit 1; }
	cat $(@D)/vaf.summary.txt

# equivalence of the synthesized netlist with the rtl
# EQ_GOLDEN, when set, is a netlist that takes the place of the rtl (see tools/eq.sh)
EQ_NETLIST ?= $(BUILD)/synth/vaf.v
EQ_STAGES ?= $(BUILD)/synth/vaf_stages
EQ_DIR ?= $(BUILD)/eq
EQ_GOLDEN ?=

eq: $(EQ_NETLIST) $(EQ_GOLDEN)
	SLOTS=$(SLOTS) SLOW_LIBS="$(SLOW_LIBS)" EQ_THREADS=$(SYNTH_THREADS) EQ_GOLDEN=$(EQ_GOLDEN) \
	  tools/eq.sh $(EQ_DIR) $(EQ_NETLIST) $(EQ_STAGES) $(RTL_FILES)
