PNR_DIR ?= $(BUILD)/pnr
SYNTH_NETLIST ?= $(BUILD)/synth/vaf.v
PNR_SDC ?= constraints/flow.sdc
PNR_THREADS ?= 8
FROZEN_PINS_LEF ?= views/vaf.lef
OPENROAD ?= openroad
MAGICK ?= magick
export PNR_DIR SYNTH_NETLIST PNR_SDC PNR_THREADS FROZEN_PINS_LEF

FLOW_SETUP := flow/setup.tcl

# the layout that sign-off, the hand-off views and the checks read
LAYOUT_DIR := $(PNR_DIR)
LAYOUT_PLACED := $(PNR_DIR)/3_place.odb
LAYOUT_FLOORPLAN := $(PNR_DIR)/1_floorplan
LAYOUT_PRE_CTS := $(PNR_DIR)/3_place.odb

PYTHON_EXE ?= python3
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: floorplan pdn place cts route eco finish gds check-floorplan layout-picture FORCE

floorplan: $(PNR_DIR)/1_scan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_2_route.odb
eco: $(PNR_DIR)/5_3_eco.odb
finish: $(PNR_DIR)/final.def
gds: $(PNR_DIR)/final.gds

# a stage reruns when the content of its inputs changes, not their dates, because its
# signature (the checksums of the inputs) is rewritten only when they differ
define signature
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage script in the router, log beside its database
define stage
	$(PNR) -exit $(1) > $(PNR_DIR)/$(2).log 2>&1 || { tail -n 30 $(PNR_DIR)/$(2).log; exit 1; }
endef

$(PNR_DIR)/1_floorplan.sig: flow/floorplan.tcl flow/bumps.tcl $(FLOW_SETUP) $(SYNTH_NETLIST) $(FROZEN_PINS_LEF) FORCE
	$(signature)

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(PNR_DIR)/1_floorplan.sig
	$(call stage,flow/floorplan.tcl,1_floorplan)
	@grep -E '^(outline|monitor|pins)' $(PNR_DIR)/1_floorplan.log

$(PNR_DIR)/1_scan.sig: flow/scan_swap.tcl $(FLOW_SETUP) $(PNR_DIR)/1_floorplan.odb FORCE
	$(signature)

$(PNR_DIR)/1_scan.odb $(PNR_DIR)/1_scan.def &: $(PNR_DIR)/1_scan.sig
	$(call stage,flow/scan_swap.tcl,1_scan)
	@grep -E '^scan swap' $(PNR_DIR)/1_scan.log

$(PNR_DIR)/2_pdn.sig: flow/pdn.tcl flow/bumps.tcl $(FLOW_SETUP) $(PNR_DIR)/1_scan.odb FORCE
	$(signature)

$(PNR_DIR)/2_pdn.odb $(PNR_DIR)/2_pdn.def $(PNR_DIR)/power_sources.toml &: $(PNR_DIR)/2_pdn.sig
	$(call stage,flow/pdn.tcl,2_pdn)
	@grep -E '^feed points' $(PNR_DIR)/2_pdn.log

$(PNR_DIR)/3_place.sig: flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_SETUP) $(wildcard constraints/*.sdc) $(PNR_DIR)/2_pdn.odb FORCE
	$(signature)

$(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def &: $(PNR_DIR)/3_place.sig
	$(call stage,flow/place.tcl,3_place)
	@cat $(PNR_DIR)/reports/3_place_summary.txt

$(PNR_DIR)/4_cts.sig: flow/cts.tcl flow/summary.tcl $(FLOW_SETUP) $(wildcard constraints/*.sdc) $(PNR_DIR)/3_place.odb FORCE
	$(signature)

$(PNR_DIR)/4_cts.odb $(PNR_DIR)/4_cts.def &: $(PNR_DIR)/4_cts.sig
	$(call stage,flow/cts.tcl,4_cts)
	@cat $(PNR_DIR)/reports/4_cts_summary.txt

$(PNR_DIR)/5_route.sig: flow/route.tcl flow/summary.tcl $(FLOW_SETUP) $(wildcard constraints/*.sdc) $(PNR_DIR)/4_cts.odb FORCE
	$(signature)

$(PNR_DIR)/5_2_route.odb $(PNR_DIR)/5_2_route.spef &: $(PNR_DIR)/5_route.sig
	$(call stage,flow/route.tcl,5_route)
	@cat $(PNR_DIR)/reports/5_1_grt_summary.txt $(PNR_DIR)/reports/5_2_route_summary.txt

# ECO_SPEF_DIR may name sign-off's parasitics folder (CORNER.spef for SS and FF)
ECO_SPEF_DIR ?=
export ECO_SPEF_DIR

$(PNR_DIR)/5_3_eco.sig: flow/eco.tcl flow/summary.tcl $(FLOW_SETUP) $(wildcard constraints/*.sdc) \
  $(PNR_DIR)/5_2_route.odb $(PNR_DIR)/5_2_route.spef $(wildcard $(ECO_SPEF_DIR)/*.spef) FORCE
	$(signature)

$(PNR_DIR)/5_3_eco.odb: $(PNR_DIR)/5_3_eco.sig
	$(call stage,flow/eco.tcl,5_3_eco)

$(PNR_DIR)/6_final.sig: flow/finish.tcl flow/summary.tcl $(FLOW_SETUP) $(wildcard constraints/*.sdc) $(PNR_DIR)/5_3_eco.odb FORCE
	$(signature)

# a run that fails leaves no final view behind, so that make tries it again
$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef &: $(PNR_DIR)/6_final.sig
	$(PNR) -exit flow/finish.tcl > $(PNR_DIR)/6_final.log 2>&1 || \
	  { rm -f $(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef; tail -n 30 $(PNR_DIR)/6_final.log; exit 1; }
	@cat $(PNR_DIR)/reports/6_final_summary.txt

# the register file macros have no layout of their own and stay empty cells
MERGE_GDS = $(PYTHON_EXE) flow/merge_gds.py --lyt $(FLOW_PLATFORM)/KLayout/asap7.lyt --def $< --out $@ \
  --lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef \
  --gds $(foreach vt,L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  --allow-empty '^fakeregfile_' > $(@D)/final_gds.log 2>&1 || { tail -n 20 $(@D)/final_gds.log; exit 1; }

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/merge_gds.py
	$(MERGE_GDS)
	@grep '^merge' $(@D)/final_gds.log

include flow/views.mk

check-floorplan: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/3_place.def
	python3 scripts/check_floorplan.py $^

layout-picture: doc/layout.png doc/spares.png

# cells under a pixel are not drawn, so the picture is taken twice as wide and then halved
doc/layout.png: flow/layout_picture.tcl $(LAYOUT_DIR)/final.def
	PNR_DIR=$(LAYOUT_DIR) PICTURE=$(LAYOUT_DIR)/layout_full.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/layout_picture.tcl \
	  > $(LAYOUT_DIR)/layout_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/layout_picture.log; exit 1; }
	$(MAGICK) $(LAYOUT_DIR)/layout_full.png -resize 800x -strip -colors 64 PNG8:$@

# the router's extraction against sign-off's, on the twenty worst setup paths at SS and hold paths at FF
CORRELATION_SPEF_DIR ?= $(BUILD)/signoff/vaf/parasitics
.PHONY: correlation
correlation: $(LAYOUT_DIR)/final.odb
	@for corner in SS FF; do \
	  CORRELATION_CORNER=$$corner CORRELATION_DB=$(LAYOUT_DIR)/final.odb CORRELATION_SDC=$(PNR_SDC) \
	  CORRELATION_ROUTER_SPEF=$(LAYOUT_DIR)/final.spef CORRELATION_SIGNOFF_SPEF=$(CORRELATION_SPEF_DIR)/$$corner.spef \
	  $(PNR) -exit flow/correlation.tcl > $(LAYOUT_DIR)/correlation_$$corner.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/correlation_$$corner.log; exit 1; }; \
	  grep '^correlation' $(LAYOUT_DIR)/correlation_$$corner.log || exit 1; done

# the spare cells over the cells and macros: gates red, flops cyan, and each cluster's 25 um reach
doc/spares.png: flow/spare_picture.tcl scripts/spare_picture.py $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/views/vaf_spares.csv
	PNR_DIR=$(LAYOUT_DIR) PICTURE=$(LAYOUT_DIR)/spares_cells.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/spare_picture.tcl \
	  > $(LAYOUT_DIR)/spare_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/spare_picture.log; exit 1; }
	python3 scripts/spare_picture.py --def $(LAYOUT_DIR)/final.def --spares $(LAYOUT_DIR)/views/vaf_spares.csv \
	  --cells $(LAYOUT_DIR)/spares_cells.png --magick $(MAGICK) -o $@
