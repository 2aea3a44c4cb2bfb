# hand-off views of the routed layout, and a check of each against the layout or sign-off
VIEWS_DIR ?= $(LAYOUT_DIR)/views
SIGNOFF_DIR ?= $(BUILD)/signoff/vaf
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := SS TT FF
VIEW_MODELS := func_SS func_TT func_FF shift_SS shift_FF
VIEW_THREADS ?= 4
EQ_STAGES_FINAL ?= $(BUILD)/synth/vaf_stages
VIEW_MACRO_MODELS := macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv

# the constraints of every sign-off mode and the files that they source
VIEW_SDC := $(addprefix $(VIEWS_DIR)/sdc/,$(notdir $(shell python3 scripts/check_sdc_view.py --config $(CONFIG) --list)))
VIEW_FILES := $(VIEWS_DIR)/vaf.gds $(VIEWS_DIR)/vaf.lef $(VIEWS_DIR)/vaf.v $(VIEWS_DIR)/vaf_physical.v $(VIEWS_DIR)/vaf_spares.csv \
  $(foreach model,$(VIEW_MODELS),$(VIEWS_DIR)/vaf_$(model).lib) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vaf_$(corner).spef) \
  $(VIEW_SDC) $(VIEWS_DIR)/ir/ir_clock_macro.log $(VIEWS_DIR)/activity/virus.saif $(VIEWS_DIR)/README.rst

.PHONY: views views-models check-views check-lef check-liberty check-netlist-view check-spef check-sdc-view check-ir-view \
  check-views-bad-inputs check-netlist-view-bad-input check-abstract

views: $(VIEW_FILES)

# the views that sign-off compares with the committed ones, built ahead of the whole run
VIEW_MODEL_FILES := $(VIEWS_DIR)/vaf.gds $(VIEWS_DIR)/vaf.lef $(VIEWS_DIR)/vaf.v $(VIEWS_DIR)/vaf_physical.v $(VIEWS_DIR)/vaf_spares.csv \
  $(foreach model,$(VIEW_MODELS),$(VIEWS_DIR)/vaf_$(model).lib) $(VIEW_SDC)

views-models: $(VIEW_MODEL_FILES)

# run a step of the view script in the router, log in the work folder
define view_step
	@mkdir -p $(VIEW_WORK)
	PNR_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) $(1) $(PNR) -exit flow/views.tcl > $(VIEW_WORK)/$(2).log 2>&1 \
	  || { tail -n 30 $(VIEW_WORK)/$(2).log; exit 1; }
	@grep '^views:' $(VIEW_WORK)/$(2).log
endef

$(VIEWS_DIR)/vaf.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/vaf.lef $(VIEWS_DIR)/vaf.v $(VIEWS_DIR)/vaf_physical.v &: flow/views.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/final.odb
	$(call view_step,VIEW_STEP=abstract,abstract)

$(VIEW_WORK)/vaf_%_model.sdc: flow/views.tcl $(FLOW_SETUP) $(wildcard constraints/*.sdc) $(LAYOUT_DIR)/final.odb
	$(call view_step,VIEW_STEP=constraints VIEW_MODE=$*,constraints_$*)

# parasitics from sign-off's extraction when its run read this layout, else from the layout's own, which
# serves every corner because the kit's extraction rules have one corner
$(VIEWS_DIR)/vaf_%.spef: flow/signoff_run.py $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef $(wildcard $(SIGNOFF_DIR)/report.json)
	@mkdir -p $(@D)
	@if python3 flow/signoff_run.py $(SIGNOFF_DIR) $(LAYOUT_DIR)/final.def --with parasitics/$*.spef; then \
	  cp $(SIGNOFF_DIR)/parasitics/$*.spef $@; echo "views: $* parasitics from $(SIGNOFF_DIR)"; \
	else \
	  cp $(LAYOUT_DIR)/final.spef $@; echo "views: $* parasitics from $(LAYOUT_DIR)/final.spef"; \
	fi

# timing models, one session each; the writer first sets the late slews that the mode's held
# inputs give in the open timer, which reproduces sign-off (flow/port_timing.tcl, held step)
define view_model
$(VIEW_WORK)/held_$(1)_$(2).tsv: flow/port_timing.tcl $(LAYOUT_DIR)/final.def $(VIEWS_DIR)/vaf_$(2).spef \
  $(VIEW_WORK)/vaf_$(1)_model.sdc
	PORT_STEP=held PORT_MODE=$(1) PORT_CORNER=$(2) PORT_DEF=$(LAYOUT_DIR)/final.def PORT_SPEF=$(VIEWS_DIR)/vaf_$(2).spef \
	  PORT_CONSTRAINTS=$(VIEW_WORK)/vaf_$(1)_model.sdc PORT_THREADS=$(VIEW_THREADS) PORT_OUT=$$@ \
	  $(OPENROAD) -no_init -exit flow/port_timing.tcl > $$@.log 2>&1 || { rm -f $$@; tail -n 20 $$@.log; exit 1; }
	@grep '^port timing' $$@.log

$(VIEWS_DIR)/vaf_$(1)_$(2).lib: flow/views.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/final.odb $(VIEW_WORK)/vaf_$(1)_model.sdc \
  $(VIEWS_DIR)/vaf_$(2).spef $(VIEW_WORK)/held_$(1)_$(2).tsv
	$$(call view_step,VIEW_STEP=model VIEW_MODE=$(1) VIEW_CORNER=$(2),model_$(1)_$(2))
endef
$(foreach model,$(VIEW_MODELS),$(eval $(call view_model,$(word 1,$(subst _, ,$(model))),$(word 2,$(subst _, ,$(model))))))

$(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# drop maps of sign-off's static IR analysis, which needs a sign-off run of this layout; the script's own
# verdict on clock cells and macros is a figure of the design and does not stop the view
$(VIEWS_DIR)/ir/ir_clock_macro.log: scripts/ir_clock_macro.py flow/signoff_run.py $(LAYOUT_DIR)/final.def \
  $(LAYOUT_DIR)/power_sources.toml $(wildcard $(SIGNOFF_DIR)/report.json)
	@mkdir -p $(@D)
	@python3 flow/signoff_run.py $(SIGNOFF_DIR) $(LAYOUT_DIR)/final.def --with ir/VDD.voltage.csv ir/VSS.voltage.csv
	@rm -f $(@D)/VDD_drop.png $(@D)/VSS_drop.png
	python3 scripts/ir_clock_macro.py --def $(LAYOUT_DIR)/final.def --voltages $(SIGNOFF_DIR)/ir \
	  --activity "sign-off run $(notdir $(SIGNOFF_DIR)), test=virus" --sources $(LAYOUT_DIR)/power_sources.toml \
	  --clock-tree --limit-pct $(IR_CLOCK_MACRO_PCT) --maps $(@D) > $@.new 2>&1; tail -n 1 $@.new
	@mv $@.new $@
	@grep -E '^(VDD|VSS) all instances|^maps' $@ && test -f $(@D)/VDD_drop.png && test -f $(@D)/VSS_drop.png \
	  || { cat $@; rm -f $@; exit 1; }

# activity of the virus run on the netlist view, over the power window of the sign-off configuration
$(VIEWS_DIR)/activity/virus.saif: flow/virus_activity.py $(VIEWS_DIR)/vaf.v $(CONFIG) design.json $(VIEW_MACRO_MODELS) \
  $(wildcard tb/*.sv)
	python3 flow/virus_activity.py $(VIEWS_DIR)/vaf.v --out $(@D) --config $(CONFIG) --macros $(VIEW_MACRO_MODELS) \
	  --simulator "$(CHECK_SIM_ACTIVITY)"

$(VIEWS_DIR)/README.rst: views/README.rst
	@mkdir -p $(@D)
	cp $< $@

# checks of the views
check-views: check-lef check-abstract check-liberty check-netlist-view check-spef check-sdc-view check-ir-view

check-lef: $(VIEWS_DIR)/vaf.lef $(LAYOUT_DIR)/final.def
	python3 scripts/check_lef.py $^

# the abstract against the committed one, which has equalled release 1.0.1's since that release
ABSTRACT_REFERENCE_LEF := views/vaf.lef

check-abstract: $(VIEWS_DIR)/vaf.lef
	python3 scripts/compare_abstract.py $(ABSTRACT_REFERENCE_LEF) $(VIEWS_DIR)/vaf.lef

# each model against its own timing of the ports in a session of the open timer, which also
# times sign-off's port paths to show that it reads the layout as sign-off did
define port_timing
$(VIEW_WORK)/ports_$(1)_$(2)_signoff.tsv: flow/port_timing.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/final.def $(VIEWS_DIR)/vaf_$(2).spef \
  $(wildcard constraints/*.sdc) $(SIGNOFF_DIR)/timing/$(1)/$(2)/sta.tsv
	PORT_STEP=signoff PORT_MODE=$(1) PORT_CORNER=$(2) PORT_DEF=$(LAYOUT_DIR)/final.def PORT_SPEF=$(VIEWS_DIR)/vaf_$(2).spef \
	  PORT_SIGNOFF=$(SIGNOFF_DIR)/timing/$(1)/$(2)/sta.tsv PORT_THREADS=$(VIEW_THREADS) PORT_OUT=$$@ \
	  $(OPENROAD) -no_init -exit flow/port_timing.tcl > $$@.log 2>&1 || { rm -f $$@; tail -n 20 $$@.log; exit 1; }
	@grep '^port timing' $$@.log

$(VIEW_WORK)/ports_$(1)_$(2)_model.tsv: flow/port_timing.tcl $(FLOW_SETUP) $(LAYOUT_DIR)/final.def $(VIEWS_DIR)/vaf_$(2).spef \
  $(VIEW_WORK)/ports_$(1)_$(2)_signoff.tsv
	PORT_STEP=model PORT_MODE=$(1) PORT_CORNER=$(2) PORT_DEF=$(LAYOUT_DIR)/final.def PORT_SPEF=$(VIEWS_DIR)/vaf_$(2).spef \
	  PORT_CONSTRAINTS=$(VIEW_WORK)/ports_$(1)_$(2)_signoff.tsv.sdc PORT_THREADS=$(VIEW_THREADS) PORT_OUT=$$@ \
	  $(OPENROAD) -no_init -exit flow/port_timing.tcl > $$@.log 2>&1 || { rm -f $$@; tail -n 20 $$@.log; exit 1; }
	@grep '^port timing' $$@.log
endef
$(foreach model,$(VIEW_MODELS),$(eval $(call port_timing,$(word 1,$(subst _, ,$(model))),$(word 2,$(subst _, ,$(model))))))

check-liberty: $(foreach model,$(VIEW_MODELS),$(VIEW_WORK)/ports_$(model)_model.tsv $(VIEW_WORK)/ports_$(model)_signoff.tsv \
  $(VIEWS_DIR)/vaf_$(model).lib)
	@status=0; for model in $(VIEW_MODELS); do \
	  python3 scripts/check_liberty.py $(VIEWS_DIR)/vaf_$$model.lib --model $(VIEW_WORK)/ports_$${model}_model.tsv \
	    --signoff $(VIEW_WORK)/ports_$${model}_signoff.tsv \
	    --signoff-paths $(SIGNOFF_DIR)/timing/$$(echo $$model | tr _ /)/sta.tsv || status=1; \
	done; exit $$status

# the netlist view proved equal to the rtl in two steps: the synthesized netlist against the rtl, guided by the
# stages of its synthesis, and the view against the synthesized netlist; the ECO's cells come from the patch's own
# synthesis, which those stages do not hold, and a proof of the view against the rtl alone found no answer
check-netlist-view: $(VIEWS_DIR)/vaf.v $(SYNTH_NETLIST)
	$(MAKE) eq EQ_NETLIST=$(SYNTH_NETLIST) EQ_STAGES=$(EQ_STAGES_FINAL) EQ_DIR=$(VIEW_WORK)/eq_synth
	$(MAKE) eq EQ_NETLIST=$(VIEWS_DIR)/vaf.v EQ_STAGES=$(EQ_STAGES_FINAL) EQ_GOLDEN=$(SYNTH_NETLIST) EQ_DIR=$(VIEW_WORK)/eq

check-spef: $(VIEWS_DIR)/vaf.v $(LAYOUT_DIR)/final.def $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vaf_$(corner).spef)
	python3 scripts/check_spef.py --netlist $(VIEWS_DIR)/vaf.v --def $(LAYOUT_DIR)/final.def \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vaf_$(corner).spef)

check-sdc-view: $(VIEW_SDC)
	python3 scripts/check_sdc_view.py --view $(VIEWS_DIR)/sdc --config $(CONFIG) --signoff $(SIGNOFF_DIR)

check-ir-view: $(VIEWS_DIR)/ir/ir_clock_macro.log
	python3 scripts/check_ir_maps.py $< --report $(SIGNOFF_DIR)/report.json

# each check of the views run on a view made faulty on purpose must fail
VIEW_CASES := $(VIEW_WORK)/cases
VIEW_CASE = python3 flow/view_cases.py

define view_must_fail
	@if $(1) > $(VIEW_CASES)/$(2).out 2>&1; then \
	  echo "$(2): passed on a faulty view"; cat $(VIEW_CASES)/$(2).out; exit 1; \
	else \
	  echo "$(2): fails as it must: $$(grep -h -m1 'FAIL' $(VIEW_CASES)/$(2).out || tail -n 1 $(VIEW_CASES)/$(2).out)"; \
	fi
endef

CHECK_LIBERTY_SS = python3 scripts/check_liberty.py --model $(VIEW_WORK)/ports_func_SS_model.tsv \
  --signoff $(VIEW_WORK)/ports_func_SS_signoff.tsv --signoff-paths $(SIGNOFF_DIR)/timing/func/SS/sta.tsv

check-views-bad-inputs: $(VIEWS_DIR)/vaf.lef $(VIEWS_DIR)/vaf_func_SS.lib $(VIEWS_DIR)/vaf_SS.spef $(VIEW_SDC) \
  $(VIEWS_DIR)/ir/ir_clock_macro.log $(VIEW_WORK)/ports_func_SS_model.tsv $(LAYOUT_DIR)/final.def
	@mkdir -p $(VIEW_CASES)
	@for case in lef_pin_moved lef_supply_layer_missing lef_opening_closed lef_pad_moved; do \
	  $(VIEW_CASE) $$case $(VIEWS_DIR)/vaf.lef $(VIEW_CASES)/$$case.lef > /dev/null || exit 1; done
	@for case in lib_arc_changed lib_arc_missing; do \
	  $(VIEW_CASE) $$case $(VIEWS_DIR)/vaf_func_SS.lib $(VIEW_CASES)/$$case.lib > /dev/null || exit 1; done
	@for case in spef_net_renamed spef_net_dropped; do \
	  $(VIEW_CASE) $$case $(VIEWS_DIR)/vaf_SS.spef $(VIEW_CASES)/$$case.spef > /dev/null || exit 1; done
	@$(VIEW_CASE) sdc_changed $(VIEWS_DIR)/sdc $(VIEW_CASES)/sdc_changed > /dev/null
	@$(VIEW_CASE) ir_worst_changed $(VIEWS_DIR)/ir/ir_clock_macro.log $(VIEW_CASES)/ir/ir_clock_macro.log > /dev/null
	$(call view_must_fail,python3 scripts/check_lef.py $(VIEW_CASES)/lef_pin_moved.lef $(LAYOUT_DIR)/final.def,lef_pin_moved)
	$(call view_must_fail,python3 scripts/check_lef.py $(VIEW_CASES)/lef_supply_layer_missing.lef $(LAYOUT_DIR)/final.def,lef_supply_layer_missing)
	$(call view_must_fail,python3 scripts/check_lef.py $(VIEW_CASES)/lef_opening_closed.lef $(LAYOUT_DIR)/final.def,lef_opening_closed)
	$(call view_must_fail,python3 scripts/compare_abstract.py $(ABSTRACT_REFERENCE_LEF) $(VIEW_CASES)/lef_pin_moved.lef,abstract_pin_moved)
	$(call view_must_fail,python3 scripts/compare_abstract.py $(ABSTRACT_REFERENCE_LEF) $(VIEW_CASES)/lef_pad_moved.lef,abstract_pad_moved)
	$(call view_must_fail,$(CHECK_LIBERTY_SS) $(VIEW_CASES)/lib_arc_changed.lib,lib_arc_changed)
	$(call view_must_fail,$(CHECK_LIBERTY_SS) $(VIEW_CASES)/lib_arc_missing.lib,lib_arc_missing)
	$(call view_must_fail,python3 scripts/check_spef.py --netlist $(VIEWS_DIR)/vaf.v --def $(LAYOUT_DIR)/final.def \
	  $(VIEW_CASES)/spef_net_renamed.spef,spef_net_renamed)
	$(call view_must_fail,python3 scripts/check_spef.py --netlist $(VIEWS_DIR)/vaf.v --def $(LAYOUT_DIR)/final.def \
	  $(VIEW_CASES)/spef_net_dropped.spef,spef_net_dropped)
	$(call view_must_fail,python3 scripts/check_sdc_view.py --view $(VIEW_CASES)/sdc_changed --config $(CONFIG),sdc_changed)
	$(call view_must_fail,python3 scripts/check_ir_maps.py $(VIEW_CASES)/ir/ir_clock_macro.log \
	  --report $(SIGNOFF_DIR)/report.json,ir_worst_changed)

# the equivalence proof of a netlist view with one gate changed against the synthesized netlist must fail
check-netlist-view-bad-input: $(VIEWS_DIR)/vaf.v
	@mkdir -p $(VIEW_CASES)
	@$(VIEW_CASE) netlist_gate_changed $< $(VIEW_CASES)/netlist_gate_changed/vaf.v > /dev/null
	$(call view_must_fail,$(MAKE) eq EQ_NETLIST=$(VIEW_CASES)/netlist_gate_changed/vaf.v EQ_STAGES=$(EQ_STAGES_FINAL) \
	  EQ_GOLDEN=$(SYNTH_NETLIST) EQ_DIR=$(VIEW_CASES)/netlist_gate_changed/eq,netlist_gate_changed)

# the worst late path to one port in the session that writes the models and in the open timer's, under
# the same constraints (those of the Liberty check's model conditions), to find where a model and the
# timer part; PROBE_PORT, PROBE_CLOCK and PROBE_MODEL (mode_corner) choose the arc
PROBE_PORT ?= apb_ready
PROBE_CLOCK ?= pclk
PROBE_MODEL ?= shift_SS
PROBE_SDC = $(VIEW_WORK)/ports_$(PROBE_MODEL)_model.tsv.sdc
PROBE_DIR = $(VIEW_WORK)/probe_$(PROBE_MODEL)_$(PROBE_PORT)
.PHONY: probe-port-path
probe-port-path: flow/path_probe.tcl $(LAYOUT_DIR)/final.odb $(VIEW_WORK)/ports_$(PROBE_MODEL)_model.tsv \
  $(VIEW_WORK)/held_$(PROBE_MODEL).tsv
	@mkdir -p $(PROBE_DIR)
	VIEW_HELD=$(VIEW_WORK)/held_$(PROBE_MODEL).tsv PROBE_PORT=$(PROBE_PORT) PROBE_CLOCK=$(PROBE_CLOCK) PROBE_SDC=$(PROBE_SDC) VIEWS_DIR=$(VIEWS_DIR) VIEW_STEP=probe PNR_DIR=$(LAYOUT_DIR) \
	  VIEW_MODE=$(word 1,$(subst _, ,$(PROBE_MODEL))) VIEW_CORNER=$(word 2,$(subst _, ,$(PROBE_MODEL))) \
	  $(PNR) -exit flow/views.tcl > $(PROBE_DIR)/writer.log 2>&1 || { tail -n 20 $(PROBE_DIR)/writer.log; exit 1; }
	PROBE_PORT=$(PROBE_PORT) PROBE_CLOCK=$(PROBE_CLOCK) PORT_STEP=probe PORT_MODE=$(word 1,$(subst _, ,$(PROBE_MODEL))) \
	  PORT_CORNER=$(word 2,$(subst _, ,$(PROBE_MODEL))) PORT_DEF=$(LAYOUT_DIR)/final.def \
	  PORT_SPEF=$(VIEWS_DIR)/vaf_$(word 2,$(subst _, ,$(PROBE_MODEL))).spef PORT_CONSTRAINTS=$(PROBE_SDC) \
	  PORT_THREADS=$(VIEW_THREADS) PORT_OUT=$(PROBE_DIR)/timer.out \
	  $(OPENROAD) -no_init -exit flow/port_timing.tcl > $(PROBE_DIR)/timer.log 2>&1 || { tail -n 20 $(PROBE_DIR)/timer.log; exit 1; }
	python3 scripts/path_probe_compare.py $(PROBE_DIR)/writer.log $(PROBE_DIR)/timer.log
