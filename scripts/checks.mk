include tools/check_commands.mk

CHECKS_DIR := $(BUILD)/checks
MACRO_MODELS := macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
SKEW_DATABASE ?= $(LAYOUT_DIR)/final.odb
SKEW_SPEF ?= $(LAYOUT_DIR)/final.spef

# release 1.3 bounds the spread with macro pins at 72 ps (SS) and 45 ps (FF), and the statistics
# counters' mean clock arrival to 10 ps from that of the registers within 25 um
SKEW_LIMIT_SS := 72
SKEW_LIMIT_FF := 45
SKEW_WINDOW_PS := 10
ROUTED_DATABASE ?= $(LAYOUT_DIR)/final.odb
CHECK_TIMEOUT := timeout 1800

.PHONY: checks checks-final check-scan-placed check-scan-final check-control-x check-clock-skew \
  check-statistics-timing check-slvt-synth check-slvt-final check-utilization utilization-place utilization-route check-bad-inputs \
  check-pin-map check-port-buffers

# before routing, and on the final layout
checks: check-scan-placed check-control-x check-statistics-timing check-slvt-synth check-utilization utilization-place \
  check-bench-cases
checks-final: check-scan-final check-clock-skew check-slvt-final utilization-route check-pin-map check-spares \
  check-port-buffers

# the pin map of the integration notes against the routed pins
check-pin-map: $(LAYOUT_DIR)/final.def
	python3 scripts/pin_map.py $< --check -o doc/pin_map.rst

# each output's buffer beside its pin, since the timing models leave that wire out
check-port-buffers: $(LAYOUT_DIR)/final.def
	python3 scripts/check_port_buffers.py $<

# netlist with the stitched chains, written from the placed layout
$(CHECKS_DIR)/placed.v: scripts/def_netlist.tcl $(FLOW_SETUP) $(LAYOUT_PLACED)
	@mkdir -p $(@D)
	NETLIST_DB=$(LAYOUT_PLACED) NETLIST_OUT=$@ $(CHECK_TIMEOUT) $(CHECK_PNR) scripts/def_netlist.tcl \
	  > $(CHECKS_DIR)/placed_netlist.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/placed_netlist.log; exit 1; }

# scan shift through every chain
SCAN_SHIFT = python3 scripts/scan_shift.py --bench tests/scan_shift_tb.sv --macros $(MACRO_MODELS) \
  --simulator "$(CHECK_SIM_NETLIST) scan_shift_tb"

check-scan-placed: $(CHECKS_DIR)/placed.v
	$(SCAN_SHIFT) --name scan_shift_placed --out $(CHECKS_DIR)/scan_placed $<

check-scan-final: $(FINAL_NETLIST)
	$(SCAN_SHIFT) --name scan_shift_final --out $(CHECKS_DIR)/scan_final $<

# no control output unknown after both resets, in four states from an unknown start
CONTROL_X = python3 scripts/control_x.py --bench tests/control_x_tb.sv --macros $(MACRO_MODELS) \
  --simulator "$(CHECK_SIM_RTL) control_x_tb"

check-control-x:
	$(CONTROL_X) --out $(CHECKS_DIR)/control_x

# the counters' read latency and the write that meets a transfer, at the access edge inside the block
STATISTICS_TIMING = python3 scripts/statistics_timing.py --simulator "$(CHECK_SIM_RTL) statistics_timing_tb"

check-statistics-timing:
	$(STATISTICS_TIMING) --out $(CHECKS_DIR)/statistics_timing

# core clock skew over registers and macros, at each corner, with propagated clocks
check-clock-skew: $(SKEW_DATABASE)
	@mkdir -p $(CHECKS_DIR)
	@status=0; for pair in SS:$(SKEW_LIMIT_SS) FF:$(SKEW_LIMIT_FF); do corner=$${pair%%:*}; \
	  SKEW_CORNER=$$corner SKEW_LIMIT_PS=$${pair#*:} SKEW_WINDOW_PS=$(SKEW_WINDOW_PS) \
	  SKEW_DATABASE=$(SKEW_DATABASE) SKEW_SPEF=$(SKEW_SPEF) $(CHECK_TIMEOUT) $(CHECK_PNR) \
	    scripts/clock_skew.tcl > $(CHECKS_DIR)/clock_skew_$$corner.log 2>&1 || status=1; \
	  grep -E '^(clock|sinks|late|earliest|counters|CHECK)' $(CHECKS_DIR)/clock_skew_$$corner.log \
	    || { tail -n 20 $(CHECKS_DIR)/clock_skew_$$corner.log; status=1; }; \
	done; exit $$status

# share of SLVT cells
check-slvt-synth: $(SYNTH_NETLIST)
	python3 scripts/slvt_share.py $<

check-slvt-final: $(FINAL_NETLIST)
	python3 scripts/slvt_share.py $<

# utilization held to the starting figure at the floorplan, and reported after placement and routing
UTILIZATION = $(CHECK_TIMEOUT) $(CHECK_PNR) scripts/utilization.tcl

check-utilization: $(LAYOUT_FLOORPLAN).odb
	@mkdir -p $(CHECKS_DIR)
	@UTIL_STAGE=floorplan UTIL_DATABASE=$< $(UTILIZATION) > $(CHECKS_DIR)/utilization_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(floorplan|with|utilization|CHECK)' $(CHECKS_DIR)/utilization_floorplan.log \
	  || tail -n 20 $(CHECKS_DIR)/utilization_floorplan.log; exit $$status

utilization-place: $(LAYOUT_PLACED)
	@mkdir -p $(CHECKS_DIR)
	@UTIL_STAGE=place UTIL_DATABASE=$< $(UTILIZATION) > $(CHECKS_DIR)/utilization_place.log 2>&1; \
	  status=$$?; grep -E '^(place|with|utilization|FIGURE)' $(CHECKS_DIR)/utilization_place.log \
	  || tail -n 20 $(CHECKS_DIR)/utilization_place.log; exit $$status

utilization-route: $(ROUTED_DATABASE)
	@mkdir -p $(CHECKS_DIR)
	@UTIL_STAGE=route UTIL_DATABASE=$< $(UTILIZATION) > $(CHECKS_DIR)/utilization_route.log 2>&1; \
	  status=$$?; grep -E '^(route|with|utilization|FIGURE)' $(CHECKS_DIR)/utilization_route.log \
	  || tail -n 20 $(CHECKS_DIR)/utilization_route.log; exit $$status

# each check run on inputs made faulty on purpose must fail
CASES_DIR := $(CHECKS_DIR)/cases
MAKE_CASE = python3 tests/cases/make_bad_inputs.py

define expect_failure
	@if $(1) > $(CASES_DIR)/$(2).out 2>&1; then \
	  echo "$(2): passed on a faulty input"; cat $(CASES_DIR)/$(2).out; exit 1; \
	else \
	  echo "$(2): fails as it must: $$(grep -hE '^(CHECK.*FAIL|MISS)' $(CASES_DIR)/$(2).out | head -1)"; \
	fi
endef

# placement on the constraints without the budget of idx_ready
UNCONSTRAINED_CASE = $(CASES_DIR)/place_unconstrained_port

check-bad-inputs: $(CHECKS_DIR)/placed.v $(LAYOUT_FLOORPLAN).def $(LAYOUT_PRE_CTS) $(PNR_DIR)/3_place.def $(LAYOUT_DIR)/final.def \
  $(PNR_DIR)/2_pdn.odb check-spares-bad-input
	@mkdir -p $(CASES_DIR)
	@for case in scan_enable scan_clock scan_open netlist_cut; do \
	  $(MAKE_CASE) $$case $(CHECKS_DIR)/placed.v $(CASES_DIR)/$$case.v > /dev/null || exit 1; done
	@$(MAKE_CASE) apb_unreset rtl/vaf_apb.sv $(CASES_DIR)/vaf_apb_unreset.sv
	@$(MAKE_CASE) floorplan_rows $(LAYOUT_FLOORPLAN).def $(CASES_DIR)/floorplan_rows.def
	@$(MAKE_CASE) floorplan_outline $(LAYOUT_FLOORPLAN).def $(CASES_DIR)/floorplan_outline.def
	@$(MAKE_CASE) floorplan_pin_moved $(PNR_DIR)/3_place.def $(CASES_DIR)/floorplan_pin_moved.def
	@$(MAKE_CASE) output_buffer_moved $(LAYOUT_DIR)/final.def $(CASES_DIR)/output_buffer_moved.def
	$(call expect_failure,$(SCAN_SHIFT) --out $(CASES_DIR)/scan_enable $(CASES_DIR)/scan_enable.v,scan_enable)
	$(call expect_failure,$(SCAN_SHIFT) --out $(CASES_DIR)/scan_clock $(CASES_DIR)/scan_clock.v,scan_clock)
	$(call expect_failure,$(SCAN_SHIFT) --out $(CASES_DIR)/scan_open $(CASES_DIR)/scan_open.v,scan_open)
	$(call expect_failure,$(SCAN_SHIFT) --out $(CASES_DIR)/netlist_cut $(CASES_DIR)/netlist_cut.v,netlist_cut)
	$(call expect_failure,$(SCAN_SHIFT) --out $(CASES_DIR)/scan_time --timeout 1 $(CHECKS_DIR)/placed.v,scan_time)
	$(call expect_failure,$(SCAN_SHIFT) --out $(CASES_DIR)/scan_balance --balance-pct 0.05 $(CHECKS_DIR)/placed.v,scan_balance)
	$(call expect_failure,$(CONTROL_X) --out $(CASES_DIR)/apb_unreset \
	  --replace rtl/vaf_apb.sv=$(CASES_DIR)/vaf_apb_unreset.sv,apb_unreset)
	$(call expect_failure,python3 scripts/slvt_share.py tests/cases/slvt_heavy.v,slvt_heavy)
	@for case in statistics_write_keeps_event statistics_short_setup; do \
	  $(MAKE_CASE) $$case rtl/vaf_statistics.sv $(CASES_DIR)/$$case.sv || exit 1; done
	$(call expect_failure,$(STATISTICS_TIMING) --out $(CASES_DIR)/statistics_write_keeps_event \
	  --replace rtl/vaf_statistics.sv=$(CASES_DIR)/statistics_write_keeps_event.sv,statistics_write_keeps_event)
	$(call expect_failure,$(STATISTICS_TIMING) --out $(CASES_DIR)/statistics_short_setup \
	  --replace rtl/vaf_statistics.sv=$(CASES_DIR)/statistics_short_setup.sv,statistics_short_setup)
	$(call expect_failure,UTIL_STAGE=floorplan UTIL_DATABASE=$(CASES_DIR)/floorplan_rows.def $(UTILIZATION),floorplan_rows)
	$(call expect_failure,python3 scripts/check_floorplan.py $(CASES_DIR)/floorplan_outline.def $(PNR_DIR)/3_place.def,floorplan_outline)
	$(call expect_failure,python3 scripts/check_floorplan.py $(LAYOUT_FLOORPLAN).def $(CASES_DIR)/floorplan_pin_moved.def,floorplan_pin_moved)
	$(call expect_failure,python3 scripts/check_port_buffers.py $(CASES_DIR)/output_buffer_moved.def,output_buffer_moved)
	@rm -rf $(UNCONSTRAINED_CASE) && mkdir -p $(UNCONSTRAINED_CASE)/pnr
	@$(MAKE_CASE) place_unconstrained_port constraints $(UNCONSTRAINED_CASE)/constraints
	@ln -s $(abspath $(PNR_DIR)/2_pdn.odb) $(UNCONSTRAINED_CASE)/pnr/2_pdn.odb
	@if PNR_DIR=$(UNCONSTRAINED_CASE)/pnr PNR_SDC=$(UNCONSTRAINED_CASE)/constraints/flow.sdc $(CHECK_TIMEOUT) \
	    $(CHECK_PNR) flow/place.tcl > $(UNCONSTRAINED_CASE).out 2>&1; then \
	  echo "place_unconstrained_port: placement passed on a faulty input"; exit 1; \
	elif ! grep -q 'placement leaves untimed endpoints' $(UNCONSTRAINED_CASE).out \
	    || ! grep -qx '  *idx_ready' $(UNCONSTRAINED_CASE).out; then \
	  echo "place_unconstrained_port: placement stopped, but not on idx_ready"; tail -n 5 $(UNCONSTRAINED_CASE).out; exit 1; \
	else \
	  echo "place_unconstrained_port: placement stops as it must: $$(grep -m 1 'unconstrained endpoint' $(UNCONSTRAINED_CASE).out)"; \
	fi
	$(call expect_failure,SKEW_CORNER=SS SKEW_LIMIT_PS=$(SKEW_LIMIT_SS) SKEW_WINDOW_PS=$(SKEW_WINDOW_PS) \
	  SKEW_DATABASE=$(LAYOUT_PRE_CTS) SKEW_SPEF= $(CHECK_TIMEOUT) $(CHECK_PNR) \
	  scripts/clock_skew.tcl,skew_no_tree)
	$(call expect_failure,SKEW_CORNER=SS SKEW_LIMIT_PS=$(SKEW_LIMIT_SS) SKEW_WINDOW_PS=0.0 \
	  SKEW_DATABASE=$(SKEW_DATABASE) SKEW_SPEF=$(SKEW_SPEF) $(CHECK_TIMEOUT) $(CHECK_PNR) \
	  scripts/clock_skew.tcl,skew_counters_window)

# testbench runs that must fail: release 1.2's index test and a copy with the strip winding cleared at idx_first,
# each with only wrong-winding errors, the draw boundary stream without one primitive state, release 1.4's four
# defects and release 1.5's release order, each part restored alone in a copy of the mended RTL
.PHONY: check-bench-cases

COUNT_ERRORS := ^ERROR cycle [0-9]+: index [0-9a-f]+ launched as [0-9]+ groups that fit neither the old ATTR_COUNT
STREAM_ERRORS := ^ERROR cycle [0-9]+: stream as a ((strip|fan) at base [0-9a-f]+|(list|strip|fan), draw [0-9]+ of [0-9]+ back to back after a core reset,) sustains 0\.[0-9]+ vertices per cycle, below one
LATENCY_ERRORS := ^ERROR cycle [0-9]+: all-hit triangle took [0-9]+ cycles from its last index to setup

# a run that a design assertion stops prints no error of the testbench's own, and the simulator's message stands
# in the run's log
define expect_assertion
	@if $(1) > $(CASES_DIR)/$(2).out 2>&1; then \
	  echo "$(2): passed on a faulty input"; cat $(CASES_DIR)/$(2).out; exit 1; \
	elif ! grep -q 'Assertion failed in $(3)' $(CASES_DIR)/$(2)/simulation.log; then \
	  echo "$(2): failed, but not on the assertion $(3)"; grep -E '^(ERROR|CHECK|%Error)' $(CASES_DIR)/$(2).out | head -5; exit 1; \
	else \
	  echo "$(2): fails as it must: $$(grep -m 1 -o 'Assertion failed in .*' $(CASES_DIR)/$(2)/simulation.log)"; \
	fi
endef

BENCH_CASE = python3 scripts/bench_case.py --macros $(MACRO_MODELS) --simulator "$(CHECK_SIM_BENCH)"
WINDING_ERRORS := ^ERROR cycle [0-9]+: triangle vertex [AB] names slot [0-9]+ holding index [0-9a-f]+, expected index

define expect_bench_failure
	@if $(1) > $(CASES_DIR)/$(2).out 2>&1; then \
	  echo "$(2): passed on a faulty input"; cat $(CASES_DIR)/$(2).out; exit 1; \
	elif ! grep -q '^ERROR' $(CASES_DIR)/$(2).out || grep '^ERROR' $(CASES_DIR)/$(2).out | grep -qvE '$(3)'; then \
	  echo "$(2): failed, but not only with the errors expected"; grep -E '^(ERROR|CHECK|testbench)' $(CASES_DIR)/$(2).out | head -5; exit 1; \
	else \
	  echo "$(2): fails as it must, $$(grep -c '^ERROR' $(CASES_DIR)/$(2).out) errors, first: $$(grep -m 1 '^ERROR' $(CASES_DIR)/$(2).out)"; \
	fi
endef

check-bench-cases:
	@mkdir -p $(CASES_DIR)
	@$(MAKE_CASE) strip_odd_kept_at_last rtl/vaf_index_test.sv $(CASES_DIR)/index_test_release_1_2.sv
	@$(MAKE_CASE) strip_odd_clear_on_first rtl/vaf_index_test.sv $(CASES_DIR)/strip_odd_clear_on_first.sv
	$(call expect_bench_failure,$(BENCH_CASE) --out $(CASES_DIR)/release_1_2_directed --plusargs "+test=draws +boundaries=directed" \
	  --replace rtl/vaf_index_test.sv=$(CASES_DIR)/index_test_release_1_2.sv,release_1_2_directed,$(WINDING_ERRORS))
	$(call expect_bench_failure,$(BENCH_CASE) --out $(CASES_DIR)/release_1_2_random --plusargs "+test=draws +boundaries=random" \
	  --replace rtl/vaf_index_test.sv=$(CASES_DIR)/index_test_release_1_2.sv,release_1_2_random,$(WINDING_ERRORS))
	$(call expect_bench_failure,$(BENCH_CASE) --out $(CASES_DIR)/strip_odd_clear_on_first --plusargs "+test=draws +boundaries=directed" \
	  --replace rtl/vaf_index_test.sv=$(CASES_DIR)/strip_odd_clear_on_first.sv,strip_odd_clear_on_first,$(WINDING_ERRORS))
	$(call expect_bench_failure,$(BENCH_CASE) --out $(CASES_DIR)/strip_odd_clear_on_first_random --plusargs "+test=draws +boundaries=random" \
	  --replace rtl/vaf_index_test.sv=$(CASES_DIR)/strip_odd_clear_on_first.sv,strip_odd_clear_on_first_random,$(WINDING_ERRORS))
	$(call expect_bench_failure,$(BENCH_CASE) --out $(CASES_DIR)/boundaries_without_strip_odd \
	  --plusargs "+test=draws +boundaries=random +drop_state=6",boundaries_without_strip_odd,^ERROR cycle [0-9]+: no boundary of kind .* in state strip 2 odd )
	@$(MAKE_CASE) count_read_per_group rtl/vaf_fetch_gen.sv $(CASES_DIR)/count_read_per_group.sv
	@$(MAKE_CASE) format_read_at_lookup rtl/vaf_rob.sv $(CASES_DIR)/format_read_at_lookup.sv
	@$(MAKE_CASE) token_alone_after_one_cycle rtl/vaf_prim_assembly.sv $(CASES_DIR)/token_alone_after_one_cycle.sv
	@$(MAKE_CASE) hits_wait_for_reserve rtl/vaf_index_test.sv $(CASES_DIR)/hits_wait_for_reserve.sv
	@$(MAKE_CASE) admission_without_token_beats rtl/vaf_index_test.sv $(CASES_DIR)/admission_without_token_beats.sv
	@$(MAKE_CASE) release_by_ring_walk rtl/vaf_index_test.sv $(CASES_DIR)/release_by_ring_walk.sv
	$(call expect_bench_failure,$(BENCH_CASE) --out $(CASES_DIR)/count_read_per_group --plusargs "+test=draws" \
	  --replace rtl/vaf_fetch_gen.sv=$(CASES_DIR)/count_read_per_group.sv,count_read_per_group,$(COUNT_ERRORS))
	$(call expect_assertion,$(BENCH_CASE) --out $(CASES_DIR)/format_read_at_lookup --plusargs "+test=formats" \
	  --replace rtl/vaf_rob.sv=$(CASES_DIR)/format_read_at_lookup.sv,format_read_at_lookup,vaf_tb.dut.u_line_buffer.g_check)
	$(call expect_bench_failure,$(BENCH_CASE) --out $(CASES_DIR)/token_alone_after_one_cycle --plusargs "+test=stream" \
	  --replace rtl/vaf_prim_assembly.sv=$(CASES_DIR)/token_alone_after_one_cycle.sv,token_alone_after_one_cycle,$(STREAM_ERRORS))
	$(call expect_bench_failure,$(BENCH_CASE) --out $(CASES_DIR)/hits_wait_for_reserve --plusargs "+test=hits" \
	  --replace rtl/vaf_index_test.sv=$(CASES_DIR)/hits_wait_for_reserve.sv,hits_wait_for_reserve,$(LATENCY_ERRORS))
	$(call expect_bench_failure,$(BENCH_CASE) --out $(CASES_DIR)/admission_without_token_beats --plusargs "+test=hits" \
	  --replace rtl/vaf_index_test.sv=$(CASES_DIR)/admission_without_token_beats.sv,admission_without_token_beats,$(LATENCY_ERRORS))
	$(call expect_bench_failure,$(BENCH_CASE) --out $(CASES_DIR)/release_by_ring_walk --plusargs "+test=stream" \
	  --replace rtl/vaf_index_test.sv=$(CASES_DIR)/release_by_ring_walk.sv,release_by_ring_walk,$(STREAM_ERRORS))

# spare cells after placement, the clock tree and routing, and their hand-off list
.PHONY: check-spares spare-list check-spares-bad-input

SPARES_PLACED_DEF ?= $(PNR_DIR)/3_place.def
SPARES_CTS_DEF ?= $(PNR_DIR)/4_cts.def
SPARES_ROUTED_DEF ?= $(LAYOUT_DIR)/final.def

check-spares: $(SPARES_PLACED_DEF) $(SPARES_CTS_DEF) $(SPARES_ROUTED_DEF)
	python3 scripts/check_spares.py --stage place=$(SPARES_PLACED_DEF) --stage cts=$(SPARES_CTS_DEF) \
	  --stage route=$(SPARES_ROUTED_DEF)

spare-list: $(LAYOUT_DIR)/views/vaf_spares.csv

$(LAYOUT_DIR)/views/vaf_spares.csv: $(SPARES_ROUTED_DEF) scripts/spare_list.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py $(SPARES_ROUTED_DEF) -o $@

# the spare check on a routed layout without one channel cluster, and on a placed one with a tie cell over its
# fanout, each of which must fail for its own fault and not because the case could not be read
define expect_spares_failure
	@if python3 scripts/check_spares.py $(1) > $(CASES_DIR)/$(2).out 2>&1; then \
	  echo "$(2): passed on a faulty input"; cat $(CASES_DIR)/$(2).out; exit 1; \
	elif ! grep -qE '$(strip $(3))' $(CASES_DIR)/$(2).out; then \
	  echo "$(2): failed, but not as expected"; grep -E '^(spares: MISS|spares: could|CHECK)' $(CASES_DIR)/$(2).out; exit 1; \
	else \
	  echo "$(2): fails as it must: $$(grep -h '^CHECK' $(CASES_DIR)/$(2).out | head -1)"; \
	fi
endef

check-spares-bad-input: $(SPARES_PLACED_DEF) $(SPARES_ROUTED_DEF)
	@mkdir -p $(CASES_DIR)
	@$(MAKE_CASE) spares_cluster $(SPARES_ROUTED_DEF) $(CASES_DIR)/spares_cluster.def
	@$(MAKE_CASE) spares_tie_fanout $(SPARES_PLACED_DEF) $(CASES_DIR)/spares_tie_fanout.def
	$(call expect_spares_failure,--stage route=$(CASES_DIR)/spares_cluster.def,spares_cluster,\
	  ^spares: MISS route: cluster c25 misses 48 of 48)
	$(call expect_spares_failure,--stage place=$(CASES_DIR)/spares_tie_fanout.def,spares_tie_fanout,\
	  ^spares: MISS place: tie net spare_c03_tie_0_lo has 17 loads)
