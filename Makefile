BUILD := build
CONFIG := signoff/vaf.toml
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: all model bench mutants early equiv-placed check ci signoff views macro-views

all: views-models

# formal models of the slot protocol, outside continuous integration
model:
	$(MAKE) -C model

# macro views without power tables, which sign-off reads
MACRO_VIEWS := $(BUILD)/views/fakeregfile_128x64.lib $(BUILD)/views/fakeregfile_64x64.lib

macro-views: $(MACRO_VIEWS)

$(BUILD)/views/%.lib: scripts/macro_views.tcl
	tclsh scripts/macro_views.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# testbench on the rtl under sign-off
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

# constraints and taps on the placed design
early: $(PNR_DIR)/3_place.def $(MACRO_VIEWS)
	signoff run $(CONFIG) --early $(PNR_DIR)/3_place.def --out $(BUILD)/signoff/early

# the placed netlist proved equal to the rtl
$(PNR_DIR)/3_place.v: flow/write_netlist.tcl $(PNR_DIR)/3_place.odb
	NETLIST_DB=$(PNR_DIR)/3_place.odb NETLIST_OUT=$@ $(PNR) -exit flow/write_netlist.tcl > $(PNR_DIR)/3_place_netlist.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/3_place_netlist.log; exit 1; }

equiv-placed: $(PNR_DIR)/3_place.v
	$(MAKE) eq EQ_NETLIST=$(PNR_DIR)/3_place.v BUILD=$(BUILD)

check: check-floorplan

# what continuous integration runs, in order
ci:
	scripts/ci.sh bench check-statistics-timing synth place equiv-placed early check-floorplan

# every level from a clean checkout to the hand-off views, then the whole sign-off and the project's own checks
# SIGNOFF_FLAGS may add --record or --release
SIGNOFF_FLAGS ?=

# drop at clock buffers, clock gates and macros at virus power: the specification's 2% at 1.25 times is 1.6%, and
# release 1.1 leaves the GPU level 0.5% of it, which is 1.2%
IR_CLOCK_MACRO_PCT ?= 1.2

# the timing models are written with sign-off's parasitics, so its extraction runs first; the drop maps and the
# activity need the whole run
signoff: $(MACRO_VIEWS) $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/power_sources.toml
	signoff run $(CONFIG) --only parasitics --out $(BUILD)/signoff/parasitics
	$(MAKE) views-models SIGNOFF_DIR=$(BUILD)/signoff/parasitics
	signoff run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/vaf
	$(MAKE) checks checks-final
	python3 scripts/ir_clock_macro.py --def $(LAYOUT_DIR)/final.def --voltages $(BUILD)/signoff/vaf/ir \
	  --activity "sign-off virus window" --sources $(LAYOUT_DIR)/power_sources.toml \
	  --site $$(sed -n 's/^monitor keep-out: centre //p' $(LAYOUT_FLOORPLAN).log) \
	  --clock-tree --limit-pct $(IR_CLOCK_MACRO_PCT) --maps $(BUILD)/signoff/ir_maps
	$(MAKE) views check-views
