SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

LEVELS := tch_lane tch_top
STAGES := floorplan place cts recover route eco finish

# sources, the package first
COMMON_RTL := rtl/common/tch_pkg.sv $(filter-out rtl/common/tch_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv))
RTL_tch_lane := $(COMMON_RTL) $(LANE_RTL)
RTL_tch_top := $(COMMON_RTL) $(LANE_RTL) $(TOP_RTL)
BLACKBOX_tch_lane := -
BLACKBOX_tch_top := tch_lane
BENCH := tb/tch_bench_if.sv tb/tch_model_pkg.sv tb/tch_bench_pkg.sv tb/tch_tb.sv

TESTS := workload latency bist bist_traffic resets phases slow_dut fast_dut expected tables fast_covered fast_overflow

# the top is laid out on the abstract and timing views of the finished lane;
# sign-off also takes the typical view
LANE_VIEW_STAGE ?= $(lastword $(foreach stage,$(STAGES),$(if $(wildcard flow/$(stage).tcl),$(stage))))
LANE_ABSTRACT := build/tch_lane/tch_lane.lef build/tch_lane/tch_lane_slow.lib build/tch_lane/tch_lane_fast.lib
LANE_VIEWS := $(LANE_ABSTRACT) build/tch_lane/tch_lane_typ.lib build/tch_lane/final.gds

# CI runs the layout of each level through routing, or as far as the stage
# scripts are written
CI_STAGE ?= $(lastword synth $(foreach stage,floorplan place cts recover route eco,$(if $(wildcard flow/$(stage).tcl),$(stage))))
CI_STAGE_tch_lane ?= $(CI_STAGE)
CI_STAGE_tch_top ?= $(CI_STAGE)

# flow settings that every stage reads; the views and hand-off scripts read
# a finished stage and feed none
FLOW_COMMON := $(filter-out $(STAGES:%=flow/%.tcl) flow/views.tcl flow/handoff.tcl,$(sort $(wildcard flow/*.tcl)))

.PHONY: all synth flow test lint sdc-constants bench model ci ci-flow early signoff views sim equiv equiv-final clean FORCE spares spare-list power-table \
  spare-map \
  $(LEVELS) $(foreach level,$(LEVELS),$(STAGES:%=$(level)-%) $(level)-equiv $(level)-equiv-final $(level)-early)

all: synth

# build/ is a link on the team's machines and a plain folder elsewhere
build/.folder:
	@if [ ! -d build ]; then mkdir build; fi
	@touch $@

# synthesis
define synth_rules
build/$(1)/synth/inputs.sha256: FORCE | build/.folder
	@scripts/stamp $$@ $$(RTL_$(1)) constraints/$(1)_func.sdc constraints/$(1)_common.sdc tools/synth.tcl

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha256
	@echo "synthesis of $(1)"
	@rm -rf build/$(1)/synth/stages build/$(1)/synth/modules
	$$(call synthesize,$(1),constraints/$(1)_func.sdc,build/$(1)/synth,$$(BLACKBOX_$(1)),flat,$$(RTL_$(1)))
	@mkdir -p build/$(1)/synth/modules
	$$(call synthesize,$(1),constraints/$(1)_func.sdc,build/$(1)/synth/modules,$$(BLACKBOX_$(1)),modules,$$(RTL_$(1)))
	python3 scripts/cell_table.py build/$(1)/synth/modules/$(1).json build/$(1)/synth/$(1).json | tee build/$(1)/synth/cell_table.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

synth: $(foreach level,$(LEVELS),build/$(level)/synth/$(level).v)

# layout stages, each on the database of the one before
PREVIOUS_place := floorplan
PREVIOUS_cts := place
PREVIOUS_recover := cts
PREVIOUS_route := recover
PREVIOUS_eco := route
PREVIOUS_finish := eco
stage_input = $(if $(PREVIOUS_$(2)),build/$(1)/$(PREVIOUS_$(2)).odb,build/$(1)/synth/$(1).v)
stage_views = $(if $(and $(filter tch_top,$(1)),$(filter floorplan,$(2))),$(LANE_ABSTRACT))

# the top's global routes must keep the spacing rule of every lane clock net
# and of every long clock net; the route stage lists the ruled nets
RULE_CHECK_STAGES_tch_top := route eco

define stage_rules
build/$(1)/$(2).sha256: FORCE | $(call stage_input,$(1),$(2)) $(call stage_views,$(1),$(2))
	@scripts/stamp $$@ $(call stage_input,$(1),$(2)) $(call stage_views,$(1),$(2)) flow/$(2).tcl \
	  $$(FLOW_COMMON) $$(FLOW_TOOL_FILES) $$(sort $$(wildcard flow/$(1)/*)) $$(wildcard constraints/$(1)_*.sdc)

build/$(1)/$(2).odb: build/$(1)/$(2).sha256
	@echo "$(2) of $(1)"
	$$(call run_stage,$(1),$(2))
	$(if $(filter $(2),$(RULE_CHECK_STAGES_$(1))),python3 scripts/dropped_rules.py build/$(1)/$(2).log build/$(1)/route_rules.tsv)

$(1)-$(2): build/$(1)/$(2).odb
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

$(LEVELS): %: build/%/finish.odb
flow: $(LEVELS)

# views of the lane; the slow one comes with the abstract
build/tch_lane/tch_lane_%.lib: build/tch_lane/$(LANE_VIEW_STAGE).odb flow/views.tcl
	$(call write_views,tch_lane,$(LANE_VIEW_STAGE),$*)

build/tch_lane/tch_lane.lef: build/tch_lane/tch_lane_slow.lib
	@test -f $@ || { echo "$@ was not written with the lane's slow view"; exit 1; }

# views of the top for the chip, from its finished layout
build/tch_top/tch_top_%.lib: build/tch_top/finish.odb flow/views.tcl
	$(call write_views,tch_top,finish,$*)

build/tch_top/tch_top.lef: build/tch_top/tch_top_slow.lib
	@test -f $@ || { echo "$@ was not written with the top's slow view"; exit 1; }

TOP_VIEWS := build/tch_top/tch_top.lef $(foreach corner,slow typ fast,build/tch_top/tch_top_$(corner).lib)

# the stages write a DEF beside each database, which sign-off reads; DEF from
# an older database is written again here
build/%/finish.def: build/%/finish.odb
	@test $@ -nt $< || $(call write_def,$<,$@)

build/%/place.def: build/%/place.odb
	@test $@ -nt $< || $(call write_def,$<,$@)

build/%/route.def: build/%/route.odb
	@test $@ -nt $< || $(call write_def,$<,$@)

build/%/eco.def: build/%/eco.odb
	@test $@ -nt $< || $(call write_def,$<,$@)

KLAYOUT ?= klayout
build/%/final.gds: build/%/finish.def
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd level=$* -rd def=$< -rd gds=$@

build/tch_top/final.gds: build/tch_lane/final.gds build/tch_lane/tch_lane.lef

# lint of the RTL; the kit's cell and SRAM models are read as libraries and
# their own warnings are left out
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,512x64 256x32 512x32,$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(sram)_c2_bm_bist.v)

lint: | build/.folder
	@mkdir -p build/lint
	verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps --top-module tch_top \
	  $(KIT_MODELS:%=-v %) $(RTL_tch_top) > build/lint/lint.log 2>&1 || { cat build/lint/lint.log; exit 1; }
	@if grep -E '^%(Warning|Error)' build/lint/lint.log | grep -v '$(KIT)/'; then \
	  echo "lint: the RTL has the warnings above"; exit 1; fi
	@echo "lint: no warning on the RTL"

# the lane is tested where it stands, by the top's bench, so its own run reads the design alone
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench: | build/.folder
	signoff run signoff/tch_top.toml --only $(BENCH_CHECKS) --out build/signoff_test/tch_top
	signoff run signoff/tch_lane.toml --only lock,design --out build/signoff_test/tch_lane

# every constant in the modes' constraints is on ports; the case holds one on a
# register output and must fail
sdc-constants:
	python3 scripts/sdc_constants.py constraints/*.sdc
	@! python3 scripts/sdc_constants.py tests/cases/sdc_constant_on_register.sdc > /dev/null \
	  || { echo "FAIL sdc-constants: the case with a constant on a register passed"; exit 1; }
	@echo "PASS sdc-constants: the case with a constant on a register fails"

test: lint sdc-constants bench

# Each bench case puts a fault into a copy of the RTL, and the run named on the
# "Run:" line of its patch must fail there with the text on its "Fails with:"
# line. The same runs pass on the RTL as it is. drive_slot is a run of the
# lane's bench, and wander takes the fill probe.
BENCH_CASES := build/bench_cases
BENCH_CASE_NAMES := $(basename $(notdir $(wildcard tests/cases/bench_*.patch)))
bench_case_run = $(shell sed -n 's/^Run:.*+test=\([a-z_]*\).*/\1/p' tests/cases/$(1).patch)
BENCH_CASE_RUNS := $(sort $(foreach case,$(BENCH_CASE_NAMES),$(call bench_case_run,$(case))))
LANE_BENCH := tb/tch_lane_tb.sv
FILL_PROBE := tb/tch_fill_probe.sv

bench_case_files = $(KIT_MODELS:%=-v %) $(addprefix $(1)/,$(if $(filter drive_slot,$(2)),$(RTL_tch_lane),$(RTL_tch_top)))
bench_case_sim = $(if $(filter drive_slot,$(2)),\
  $(call simulate,tch_lane_tb,$(call bench_case_files,$(1),$(2)) $(LANE_BENCH),+test=drive_slot,$(3)),\
  $(call simulate,tch_tb,$(call bench_case_files,$(1),$(2)) $(BENCH) $(if $(filter wander,$(2)),$(FILL_PROBE)),+test=$(2),$(3)))

bench-case-clean-%: | build/.folder
	@mkdir -p $(BENCH_CASES)
	@$(call bench_case_sim,.,$*,$(BENCH_CASES)/clean_$*.log)
	@echo "PASS $* on the RTL as it is"

bench-case-%: | build/.folder
	@rm -rf $(BENCH_CASES)/$* && mkdir -p $(BENCH_CASES)/$*
	@cp -r rtl $(BENCH_CASES)/$*/
	patch -s -d $(BENCH_CASES)/$* -p1 < tests/cases/$*.patch
	@test -n "$(call bench_case_run,$*)" || { echo "FAIL $*: no run on the patch's Run: line"; exit 1; }
	@! ( $(call bench_case_sim,$(BENCH_CASES)/$*,$(call bench_case_run,$*),$(BENCH_CASES)/$*.log) ) > /dev/null
	@grep -q -F -- "$$(sed -n 's/^Fails with: //p' tests/cases/$*.patch)" $(BENCH_CASES)/$*.log \
	  || { echo "FAIL $*: the run failed, but not with the expected text"; tail -n 20 $(BENCH_CASES)/$*.log; exit 1; }
	@echo "PASS $*: the run fails with '$$(sed -n 's/^Fails with: //p' tests/cases/$*.patch)'"

bench-cases: $(BENCH_CASE_RUNS:%=bench-case-clean-%) $(BENCH_CASE_NAMES:%=bench-case-%)

.PHONY: bench-cases wander

# DUT clock wander at the package's depth, with the fill probe bound into fifo_master
WANDER := build/wander
$(WANDER)/program/Vtch_tb: $(RTL_tch_top) $(BENCH) $(FILL_PROBE) | build/.folder
	@mkdir -p $(@D)
	$(call bench_program,$(@D),$(KIT_MODELS:%=-v %) $(RTL_tch_top) $(BENCH) $(FILL_PROBE))

wander: $(WANDER)/program/Vtch_tb
	$< +test=wander > $(WANDER)/wander.log 2>&1 || true
	@grep -E '^(NOTE  wander|FIGURE wander|ERROR)' $(WANDER)/wander.log || true
	@grep -q '^BENCH PASS' $(WANDER)/wander.log || { tail -n 5 $(WANDER)/wander.log; echo "FAIL wander"; exit 1; }
	@echo "PASS wander"

# protocol models, outside CI
model: | build/.folder
	model/run.sh

sim: | build/.folder
	@mkdir -p build/sim
	$(foreach test,$(TESTS),$(call simulate,tch_tb,$(KIT_MODELS:%=-v %) $(RTL_tch_top) $(BENCH),+test=$(test),build/sim/$(test).log) &&) true

# constraints and taps before routing, on the placed design where CI places it
early_input = $(if $(filter synth floorplan,$(CI_STAGE_$(1))),build/$(1)/synth/$(1).v,build/$(1)/place.def)

# until the lane is laid out, the top is timed on views of the synthesized lane
EARLY_LANE_VIEWS := build/tch_lane/synth/views

build/tch_lane/synth/views/tch_lane_%.lib: build/tch_lane/synth/tch_lane.v
	@mkdir -p $(@D)
	$(call lane_view,$*,$<,$@)

tch_lane-early: $(call early_input,tch_lane)
	signoff run signoff/tch_lane.toml --early $< --out build/signoff_early/tch_lane

tch_top-early: $(call early_input,tch_top) $(foreach corner,slow typ fast,$(EARLY_LANE_VIEWS)/tch_lane_$(corner).lib) \
  build/tch_lane/tch_lane.lef
	signoff run signoff/tch_top.toml -D lane_views=$(EARLY_LANE_VIEWS) --early $< --out build/signoff_early/tch_top

early: $(LEVELS:%=%-early)

# equivalence of each synthesized netlist with the RTL
CLOCKS_tch_lane := clk_core,rx_clk
CLOCKS_tch_top := clk_core,rx_clk,scan_clk
define equiv_rules
$(1)-equiv: build/$(1)/synth/$(1).v
	$$(call equivalence,$(1),build/$(1)/synth/$(1).v,build/$(1)/synth/stages,build/$(1)/equiv,$$(BLACKBOX_$(1)),$$(CLOCKS_$(1)),$$(RTL_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))
equiv: $(LEVELS:%=%-equiv)

# equivalence of the finished layout's netlist, with the scan outputs left out
# and scan_en held low, as in functional mode
# (EQUIV_STAGE eco: the netlist written from the ECO database, as in CI)
EQUIV_STAGE ?= finish
equiv_netlist = $(if $(filter finish,$(EQUIV_STAGE)),build/$(1)/$(1).v,build/simchk/$(1)_$(EQUIV_STAGE).v)
define equiv_final_rules
$(1)-equiv-final: $(call equiv_netlist,$(1)) build/$(1)/synth/$(1).v
	DROP=scan_out HOLD=scan_en:0 $$(call equivalence,$(1),$$<,build/$(1)/synth/stages,build/$(1)/equiv_final,$$(BLACKBOX_$(1)),$$(CLOCKS_$(1)),$$(RTL_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_final_rules,$(level))))
equiv-final: $(LEVELS:%=%-equiv-final)

# continuous integration: the layout of each level runs as far as CI_STAGE says
ci_target = $(if $(filter synth,$(CI_STAGE_$(1))),build/$(1)/synth/$(1).v,build/$(1)/$(CI_STAGE_$(1)).odb)
ci-flow: $(foreach level,$(LEVELS),$(call ci_target,$(level))) build/tch_lane/tch_lane.lef
	@$(foreach level,$(LEVELS),echo "layout of $(level) in CI: up to $(CI_STAGE_$(level))";)

ci:
	.ci/run

# whole sign-off runs from the finished layouts, the lane first
# every step runs, and the target fails if any did; SIGNOFF_FLAGS=--record
# renews runs/signoff.csv. The supply sources are checked against the top's
# floorplan before its layout starts, since a stale tap list otherwise stops
# the run only after both levels are laid out.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := flat-timing skew lane-arrivals utilization spares channels channel-buffers ir-sram lane-edge-area check-floorplan check-taps scan-shift reset-x bist-netlist physchk-cases \
  gate-compare
signoff: check-taps build/tch_lane/finish.def build/tch_lane/final.gds build/tch_top/finish.def build/tch_top/final.gds $(LANE_VIEWS) synth
	status=0; \
	signoff run signoff/tch_lane.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/tch_top.toml $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; done; \
	exit $$status

# hand-off views of each level, gathered under build/views: the layout's own
# files, sign-off's extraction at each corner (the platform's rules hold the
# nominal RC model alone), and the constraints of each mode and the pin
# order, written from the finished layout. Run after make signoff.
VIEWS := build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func mbist shift
view_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v _pin_order.tsv \
  $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))
VIEW_FILES := $(foreach level,$(LEVELS),$(call view_files,$(level)))

# hard links, or copies where the file system refuses them
link_view = @mkdir -p $(@D) && { ln -f $< $@ 2>/dev/null || cp $< $@; }

define view_rules
$(VIEWS)/$(1)/$(1).gds: build/$(1)/final.gds
	$$(link_view)

$(VIEWS)/$(1)/$(1).lef: build/$(1)/$(1).lef
	$$(link_view)

$(VIEWS)/$(1)/$(1).v: build/$(1)/$(1).v
	$$(link_view)

$(VIEWS)/$(1)/$(1)_%.lib: build/$(1)/$(1)_%.lib
	$$(link_view)

$(VIEWS)/$(1)/$(1)_slow.spef: build/signoff/$(1)/parasitics/slow_1p08V_125C.spef
	$$(link_view)

$(VIEWS)/$(1)/$(1)_typ.spef: build/signoff/$(1)/parasitics/typ_1p20V_25C.spef
	$$(link_view)

$(VIEWS)/$(1)/$(1)_fast.spef: build/signoff/$(1)/parasitics/fast_1p32V_m40C.spef
	$$(link_view)

$(VIEWS)/$(1)/$(1)_%.sdc: build/$(1)/finish.odb flow/handoff.tcl flow/settings.tcl constraints/$(1)_%.sdc \
  constraints/$(1)_common.sdc $(if $(filter tch_top,$(1)),build/tch_lane/tch_lane_slow.lib)
	@mkdir -p $$(@D)
	$$(call handoff_sdc,$(1),$$*,$$@)

$(VIEWS)/$(1)/$(1)_pin_order.tsv: build/$(1)/finish.def scripts/pin_order.py
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py $$< --out $$@
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# every view is there and holds something: $(call check_views,FILES)
check_views = status=0; for file in $(1); do test -s $$file || { echo "views: $$file is missing or empty"; status=1; }; \
  done; exit $$status

views: $(LANE_VIEWS) $(TOP_VIEWS) $(VIEW_FILES) views-case
	@$(call check_views,$(VIEW_FILES))
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"

# the check must name the missing and the empty view of its list, and the
# pin order must refuse a pin that touches no edge of the die
VIEWS_CASE := $(VIEWS)/case
views-case: | build/.folder
	@mkdir -p $(VIEWS_CASE)
	! ( $(call check_views,$(shell grep -v '^#' tests/cases/views_incomplete.txt)) ) > $(VIEWS_CASE)/check.log
	grep -q 'tests/cases/views_missing.spef is missing or empty' $(VIEWS_CASE)/check.log
	grep -q 'tests/cases/views_empty.lib is missing or empty' $(VIEWS_CASE)/check.log
	! grep -q 'views_incomplete.txt' $(VIEWS_CASE)/check.log
	! python3 scripts/pin_order.py tests/cases/views_pin_off_edge.def --out $(VIEWS_CASE)/pin_order.tsv \
	  > $(VIEWS_CASE)/pin_order.log
	grep -q 'FAIL pin_order: pin lane_irq .* touches no edge' $(VIEWS_CASE)/pin_order.log
	@echo "views: the incomplete list and the pin off the edge fail as they must"
.PHONY: views-case

clean:
	rm -rf $(LEVELS:%=build/%) $(VIEWS) build/signoff_test build/signoff_early build/sim $(BENCH_CASES) build/.folder

# the project's own netlist simulations, on the netlist of SIMCHK_STAGE
# (finish: the one that the finish stage writes) with the chains that the
# place stage reports; each also runs its case, which must fail
SIMCHK := build/simchk
SIMCHK_STAGE ?= finish
SIMCHK_SECONDS ?= 900
SCAN_REPORTS ?= build

# the bench's BIST runs the lane's netlist inside the top's RTL, and the bench
# itself needs the package at either level
BIST_RTL_tch_lane := $(COMMON_RTL) $(filter-out rtl/lane/tch_lane.sv,$(LANE_RTL)) $(TOP_RTL)
BIST_RTL_tch_top := rtl/common/tch_pkg.sv

simchk_netlist = $(if $(filter finish,$(SIMCHK_STAGE)),build/$(1)/$(1).v,$(SIMCHK)/$(1)_$(SIMCHK_STAGE).v)
simchk_inputs = --netlist $(call simchk_netlist,$(1)) $(if $(filter tch_top,$(1)),--lane-netlist $(call simchk_netlist,tch_lane))

define simchk_rules
$(SIMCHK)/$(1)_$(SIMCHK_STAGE).v: build/$(1)/$(SIMCHK_STAGE).odb
	@mkdir -p $$(@D)
	$$(call write_netlist,$$<,$$@)

build/$(1)/$(1).v: build/$(1)/finish.odb
	@test -f $$@ || { echo "$$@ was not written by the finish stage"; exit 1; }

scan-shift-$(1): $(call simchk_netlist,$(1)) $(call simchk_netlist,tch_lane)
	python3 scripts/scan_shift.py prepare $(1) $(SIMCHK)/scan/$(1) $(call simchk_inputs,$(1)) \
	  --report $(SCAN_REPORTS)/$(1)/place.log --lane-report $(SCAN_REPORTS)/tch_lane/place.log
	$$(call sim_check,$(SIMCHK)/scan/$(1),$(SIMCHK_SECONDS))
	python3 scripts/scan_shift.py judge $(SIMCHK)/scan/$(1)

reset-x-$(1): $(call simchk_netlist,$(1)) $(call simchk_netlist,tch_lane)
	python3 scripts/reset_x.py prepare $(1) $(SIMCHK)/reset/$(1) $(call simchk_inputs,$(1))
	$$(call sim_check,$(SIMCHK)/reset/$(1),$(SIMCHK_SECONDS))
	python3 scripts/reset_x.py judge $(SIMCHK)/reset/$(1)
	python3 scripts/reset_x.py prepare $(1) $(SIMCHK)/reset/$(1)_rtl --rtl $$(RTL_$(1))
	$$(call sim_check,$(SIMCHK)/reset/$(1)_rtl,$(SIMCHK_SECONDS))
	python3 scripts/reset_x.py judge $(SIMCHK)/reset/$(1)_rtl

bist-netlist-$(1): $(call simchk_netlist,$(1)) $(call simchk_netlist,tch_lane)
	python3 scripts/bist_netlist.py prepare $(1) $(SIMCHK)/bist/$(1) $(call simchk_inputs,$(1)) \
	  --rtl $$(BIST_RTL_$(1)) --bench $$(BENCH)
	$$(call sim_check,$(SIMCHK)/bist/$(1),$(SIMCHK_SECONDS))
	python3 scripts/bist_netlist.py judge $(SIMCHK)/bist/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call simchk_rules,$(level))))

scan-shift-case: $(call simchk_netlist,tch_lane)
	python3 scripts/scan_shift.py prepare tch_lane $(SIMCHK)/scan/case $(call simchk_inputs,tch_lane) \
	  --report $(SCAN_REPORTS)/tch_lane/place.log --case tests/cases/scan_cut_chain.txt
	$(call sim_check,$(SIMCHK)/scan/case,$(SIMCHK_SECONDS))
	python3 scripts/scan_shift.py judge $(SIMCHK)/scan/case

reset-x-case: $(call simchk_netlist,tch_top) $(call simchk_netlist,tch_lane)
	python3 scripts/reset_x.py prepare tch_top $(SIMCHK)/reset/case $(call simchk_inputs,tch_top) \
	  --case tests/cases/reset_tied_status.txt
	$(call sim_check,$(SIMCHK)/reset/case,$(SIMCHK_SECONDS))
	python3 scripts/reset_x.py judge $(SIMCHK)/reset/case

bist-netlist-case: $(call simchk_netlist,tch_top) $(call simchk_netlist,tch_lane)
	python3 scripts/bist_netlist.py prepare tch_top $(SIMCHK)/bist/case $(call simchk_inputs,tch_top) \
	  --rtl $(BIST_RTL_tch_top) --bench $(BENCH) --case tests/cases/bist_request_log_no_write.txt
	$(call sim_check,$(SIMCHK)/bist/case,$(SIMCHK_SECONDS))
	python3 scripts/bist_netlist.py judge $(SIMCHK)/bist/case

# BIST with one stuck bit in an SRAM of each type, on the RTL and on both
# netlists: each run must end with mbist_fail and a result that names that
# SRAM alone, while the other 14 pass
BIST_FAULTS := bank fail_log map

define bist_fault_rules
bist-fault-rtl-$(1):
	python3 scripts/bist_netlist.py prepare tch_top $(SIMCHK)/bist/fault_rtl_$(1) --design rtl --rtl $$(RTL_tch_top) \
	  --bench $$(BENCH) --read-check --fault tests/cases/bist_fault_$(1).txt
	$$(call sim_check,$(SIMCHK)/bist/fault_rtl_$(1),$(SIMCHK_SECONDS))
	python3 scripts/bist_netlist.py judge $(SIMCHK)/bist/fault_rtl_$(1)

bist-fault-netlist-$(1): $(call simchk_netlist,tch_top) $(call simchk_netlist,tch_lane)
	python3 scripts/bist_netlist.py prepare tch_top $(SIMCHK)/bist/fault_$(1) $(call simchk_inputs,tch_top) \
	  --rtl $(BIST_RTL_tch_top) --bench $$(BENCH) --fault tests/cases/bist_fault_$(1).txt
	$$(call sim_check,$(SIMCHK)/bist/fault_$(1),$(SIMCHK_SECONDS))
	python3 scripts/bist_netlist.py judge $(SIMCHK)/bist/fault_$(1)
endef
$(foreach fault,$(BIST_FAULTS),$(eval $(call bist_fault_rules,$(fault))))

bist-fault: $(BIST_FAULTS:%=bist-fault-rtl-%) $(BIST_FAULTS:%=bist-fault-netlist-%)

# no March compare may read an unknown bit in the bench's BIST runs on the
# RTL; the case leaves one bit unknown, which must fail the March read check
# on the RTL and the port monitor's read data on the netlists
BIST_XCHECK_TESTS := bist bist_traffic

define bist_xcheck_rules
bist-xcheck-$(1):
	python3 scripts/bist_netlist.py prepare tch_top $(SIMCHK)/bist/xcheck_$(1) --design rtl --rtl $$(RTL_tch_top) \
	  --bench $$(BENCH) --read-check --test $(1)
	$$(call sim_check,$(SIMCHK)/bist/xcheck_$(1),$(SIMCHK_SECONDS))
	python3 scripts/bist_netlist.py judge $(SIMCHK)/bist/xcheck_$(1)
endef
$(foreach test,$(BIST_XCHECK_TESTS),$(eval $(call bist_xcheck_rules,$(test))))

bist-xcheck-case:
	python3 scripts/bist_netlist.py prepare tch_top $(SIMCHK)/bist/xcheck_case_rtl --design rtl --rtl $(RTL_tch_top) \
	  --bench $(BENCH) --read-check --fault tests/cases/bist_read_unknown.txt
	$(call sim_check,$(SIMCHK)/bist/xcheck_case_rtl,$(SIMCHK_SECONDS))
	python3 scripts/bist_netlist.py judge $(SIMCHK)/bist/xcheck_case_rtl

bist-xcheck-case-netlist: $(call simchk_netlist,tch_top) $(call simchk_netlist,tch_lane)
	python3 scripts/bist_netlist.py prepare tch_top $(SIMCHK)/bist/xcheck_case $(call simchk_inputs,tch_top) \
	  --rtl $(BIST_RTL_tch_top) --bench $(BENCH) --fault tests/cases/bist_read_unknown.txt
	$(call sim_check,$(SIMCHK)/bist/xcheck_case,$(SIMCHK_SECONDS))
	python3 scripts/bist_netlist.py judge $(SIMCHK)/bist/xcheck_case

bist-xcheck: $(BIST_XCHECK_TESTS:%=bist-xcheck-%) bist-xcheck-case bist-xcheck-case-netlist

scan-shift: $(LEVELS:%=scan-shift-%) scan-shift-case
reset-x: $(LEVELS:%=reset-x-%) reset-x-case
bist-netlist: $(LEVELS:%=bist-netlist-%) bist-netlist-case bist-fault bist-xcheck
.PHONY: scan-shift reset-x bist-netlist scan-shift-case reset-x-case bist-netlist-case $(LEVELS:%=scan-shift-%) \
  $(LEVELS:%=reset-x-%) $(LEVELS:%=bist-netlist-%) bist-fault $(BIST_FAULTS:%=bist-fault-rtl-%) \
  $(BIST_FAULTS:%=bist-fault-netlist-%) bist-xcheck $(BIST_XCHECK_TESTS:%=bist-xcheck-%) bist-xcheck-case \
  bist-xcheck-case-netlist

# the project's own physical checks on the finished levels
.PHONY: physchk physchk-cases flat-sessions flat-timing flat-timing-case skew lane-arrivals utilization channels channel-buffers channel-tracks channel-guides ir-sram lane-edge-area ci-gate \
  $(LEVELS:%=utilization-%) $(LEVELS:%=%-gate)

PHYSCHK := build/physchk
FLAT_MODES := func mbist shift
FLAT_CORNERS := slow fast
FLAT := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(PHYSCHK)/flat/$(mode)_$(corner).txt))

# flat timing across the lanes, one session a mode and corner, on the
# netlists of each level's finish stage and the parasitics that sign-off
# extracts for that corner (max RC at slow, min RC at fast)
SPEF_slow := slow_1p08V_125C.spef
SPEF_fast := fast_1p32V_m40C.spef
$(PHYSCHK)/flat/%.txt: build/tch_top/finish.odb build/tch_lane/finish.odb scripts/flat_timing.tcl flow/settings.tcl \
  $(wildcard constraints/tch_top_*.sdc) | build/.folder
	export TOP_SPEF=build/signoff/tch_top/parasitics/$(SPEF_$(word 2,$(subst _, ,$*))); \
	export LANE_SPEF=build/signoff/tch_lane/parasitics/$(SPEF_$(word 2,$(subst _, ,$*))); \
	$(call flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(PHYSCHK)/flat)

flat-sessions: $(FLAT)

flat-timing: flat-sessions
	python3 scripts/flat_timing.py $(PHYSCHK)/flat

skew: flat-sessions
	python3 scripts/skew.py $(foreach mode,func mbist,$(foreach corner,$(FLAT_CORNERS),$(PHYSCHK)/flat/$(mode)_$(corner).arrivals.tsv))

# each lane's mean clock arrival against the others', judged at the slow
# corner and shown at the fast one
lane-arrivals: flat-sessions
	python3 scripts/lane_arrivals.py $(foreach file,arrivals rx_arrivals,$(PHYSCHK)/flat/func_slow.$(file).tsv) \
	  --show $(foreach file,arrivals rx_arrivals,$(PHYSCHK)/flat/func_fast.$(file).tsv)

# the flat session must fail on a lane SPEF that annotates one net
flat-timing-case: build/tch_top/finish.odb build/tch_lane/finish.odb | build/.folder
	$(call flat_timing_fails,LANE_SPEF=tests/cases/check_flat_timing_lane.spef,$(PHYSCHK)/case,drivers with loads and no parasitics)

# utilization of each level and the channels between the lanes
LEF_KIT := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach sram,512x64 256x32 512x32,$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef)

utilization-tch_lane: build/tch_lane/finish.def
	python3 scripts/utilization.py $< --lef $(LEF_KIT)

utilization-tch_top: build/tch_top/finish.def build/tch_lane/tch_lane.lef
	python3 scripts/utilization.py $< --lef $(LEF_KIT) build/tch_lane/tch_lane.lef

utilization: $(LEVELS:%=utilization-%)

# the spare-cell reserve of each level, listed from its finished layout;
# spare-list renews the committed lists in runs/
SPARES := build/spares
spares: build/tch_lane/finish.def build/tch_top/finish.def build/tch_lane/tch_lane.lef
	@mkdir -p $(SPARES)
	python3 scripts/spare_list.py build/tch_lane/finish.def --lef $(LEF_KIT) --out $(SPARES)/spares_tch_lane.tsv
	python3 scripts/spare_list.py build/tch_top/finish.def --lef $(LEF_KIT) build/tch_lane/tch_lane.lef \
	  --out $(SPARES)/spares_tch_top.tsv

spare-list: spares
	cp $(SPARES)/spares_tch_lane.tsv $(SPARES)/spares_tch_top.tsv runs/

# maps of the reserve and of the error counters' registers
spare-map: build/tch_lane/finish.def build/tch_top/finish.def build/tch_lane/tch_lane.lef
	python3 scripts/spare_map.py build/tch_lane/finish.def --lef $(LEF_KIT) --width 400 \
	  --mark u_regs.fifo_errors --mark u_regs.strobe_errors --out runs/spares_tch_lane.svg
	python3 scripts/spare_map.py build/tch_top/finish.def --lef $(LEF_KIT) build/tch_lane/tch_lane.lef --width 1400 \
	  --mark u_reg_port.fifo_error_count --mark u_reg_port.clock_error_count --out runs/spares_tch_top.svg

# power on the power virus by class of cell and by unit, from sign-off's
# per-instance tables; POWER_BEFORE=<another build folder> sets a run beside it
POWER_BEFORE ?=
POWER_LABELS ?= 1.4 1.5
power-table:
	@mkdir -p build/power
	$(foreach level,$(LEVELS),python3 scripts/power_table.py $(level) build/signoff/$(level)/power/instances.tsv \
	  --netlist build/$(level)/$(level).v --report build/signoff/$(level)/report.json \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE)/signoff/$(level)/power/instances.tsv $(POWER_BEFORE)/$(level)/$(level).v --label $(POWER_LABELS)) \
	  > build/power/$(level).txt &&) true
	@cat build/power/tch_lane.txt build/power/tch_top.txt

channels: build/tch_top/finish.def build/tch_lane/tch_lane.lef
	python3 scripts/channels.py $< --lef $(LEF_KIT) build/tch_lane/tch_lane.lef

# buffer and delay cell area in every three rows of the lane channels and
# edge strips; CHANNEL_DEF names another finished layout of the outline
CHANNEL_DEF ?= build/tch_top/finish.def
channel-buffers: $(CHANNEL_DEF) build/tch_lane/tch_lane.lef
	python3 scripts/channel_buffers.py $< --lef $(LEF_KIT) build/tch_lane/tch_lane.lef

# track use in the lane channels and edge strips: of the routed wires, and of
# the guides of a global route on the database before routing
channel-tracks: build/tch_top/route.def build/tch_lane/tch_lane.lef
	python3 scripts/channel_tracks.py $< --lef $(LEF_KIT) build/tch_lane/tch_lane.lef \
	  --congestion build/tch_top/route_congestion.rpt

channel-guides: build/tch_top/recover.odb build/tch_lane/tch_lane.lef
	@mkdir -p build/channels
	$(call route_guides,tch_top,$<,build/channels/tch_top.guide)
	python3 scripts/channel_tracks.py build/tch_top/recover.def --guides build/channels/tch_top.guide \
	  --lef $(LEF_KIT) build/tch_lane/tch_lane.lef --congestion build/channels/tch_top_congestion.rpt

# the top's first global route of the route stage, alone and at a fixed
# thread count: congested edges by region from its report, and the router's
# table by layer from its log
ROUTE_TRIAL := build/tch_top/trial
route-trial: build/tch_top/recover.odb build/tch_lane/tch_lane.lef
	$(call global_route_trial,tch_top,$(ROUTE_TRIAL),4)
	python3 scripts/congestion_table.py $(ROUTE_TRIAL)/congestion.rpt --def build/tch_top/recover.def \
	  --lef build/tch_lane/tch_lane.lef --log $(ROUTE_TRIAL)/global_route.log | tee $(ROUTE_TRIAL)/table.txt
	QT_QPA_PLATFORM=offscreen DEF=build/tch_top/recover.def REPORT=$(ROUTE_TRIAL)/congestion.rpt \
	  IMAGE=$(ROUTE_TRIAL)/congestion.png IMAGE_WIDTH=1600 openroad -exit -no_splash scripts/congestion_image.tcl \
	  > $(ROUTE_TRIAL)/image.log 2>&1 || { tail -n 20 $(ROUTE_TRIAL)/image.log; exit 1; }

# cells below 60 um of the finished top, by class and place
port-band: build/tch_top/finish.odb
	$(call port_band_cells,$<,build/tch_top/port_band.log)
	@grep '^census:' build/tch_top/port_band.log

# Metal5 tracks over the lanes that a straight wire can use against the
# fewest free in one gcell, and cell pins per gcell by region
route-capacity: build/tch_top/recover.def build/tch_lane/tch_lane.lef
	python3 scripts/lane_metal5_tracks.py --lef build/tch_lane/tch_lane.lef --def $< --lanes u_lane0,u_lane1,u_lane2,u_lane3
	python3 scripts/region_pins.py $< --cell-lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

.PHONY: route-trial port-band route-capacity

# minimum metal area along the lanes' edges in the top's full GDS, which
# stands in where the sign-off DRC reads the lanes' edges without their vias
lane-edge-area: build/tch_top/final.gds
	python3 scripts/lane_edge_area.py --gds $<

# the route stage's global route of a level again, on four threads, with
# its table by layer and the congested edges by region; the report is not
# written when no edge is congested
CONGESTION := build/congestion
congestion-%: build/%/recover.odb | build/.folder
	@mkdir -p $(CONGESTION)
	rm -f $(CONGESTION)/$*_recover.rpt
	FLOW_THREADS=4 $(call route_verbose,$*,$(CONGESTION)/$*_recover.rpt)
	@touch $(CONGESTION)/$*_recover.rpt
	@sed -n '/Final congestion report/,/GRT-9011/p' $(CONGESTION)/$*_recover.rpt.log
	python3 scripts/congestion_regions.py $(CONGESTION)/$*_recover.rpt
	python3 scripts/congestion_regions.py build/$*/route_congestion.rpt

# drop at the SRAM supply pins, from the whole sign-off runs of both levels
ir-sram:
	python3 scripts/ir_sram.py --lane-ir build/signoff/tch_lane/ir --top-ir build/signoff/tch_top/ir

# drop maps of both levels and rails from the same runs, with the worst drop
# in each region of the floorplan and the hot spots
.PHONY: ir-map ir-map-case
IR_MAP := $(PHYSCHK)/ir_map

ir-map:
	@mkdir -p $(IR_MAP)
	$(foreach level,$(LEVELS),$(foreach rail,VDD VSS,python3 scripts/ir_map.py $(level) $(rail) \
	  --signoff build/signoff/$(level) --def build/$(level)/finish.def --lef build/tch_lane/tch_lane.lef \
	  --limits signoff/$(level).limits.toml --out $(IR_MAP)/$(level)_$(rail) > /dev/null &&)) true
	@cat $(IR_MAP)/*.txt | grep -E '^(tch_|worst )'

# the map must refuse a voltage file cut off in a row
ir-map-case:
	@mkdir -p $(IR_MAP)
	status=0; python3 scripts/ir_map.py tch_lane VDD --voltage tests/cases/ir_map_cut_row.csv \
	  --def build/tch_lane/finish.def --out $(IR_MAP)/case > $(IR_MAP)/case.log 2>&1 || status=$$?; \
	cat $(IR_MAP)/case.log; \
	test $$status -eq 1 && grep -q 'FAIL ir_map: tests/cases/ir_map_cut_row.csv:5: not understood' $(IR_MAP)/case.log

physchk: flat-timing skew lane-arrivals utilization channels channel-buffers ir-sram lane-edge-area

# router violations, slack, unrouted nets and supply connections of each
# routed level, against the open items in tb/pending
GATE_STAGE ?= eco
define gate_rules
$(PHYSCHK)/$(1)/route_connect.txt: build/$(1)/$(GATE_STAGE).odb scripts/route_connect.tcl | build/.folder
	@mkdir -p $$(@D)
	$$(call route_connect,$(1),$$<,$$@)

$(1)-gate: $(PHYSCHK)/$(1)/route_connect.txt
	python3 scripts/ci_gate.py $(1) --stage $(GATE_STAGE)
endef
$(foreach level,$(LEVELS),$(eval $(call gate_rules,$(level))))

ci-gate: $(LEVELS:%=%-gate)

# each check above fails on its bad input in tests/cases
physchk-cases:
	scripts/check_cases.sh

# sign-off's supply sources on the taps that the floorplan drew
check-taps: build/tch_top/floorplan.odb
	python3 scripts/check_taps.py signoff/tch_top.toml build/tch_top/power_taps.toml
.PHONY: check-taps

# the routed design and the flow's settings against the floorplan and scan
# targets; the case's settings must make it fail
.PHONY: check-floorplan check-floorplan-case $(LEVELS:%=check-floorplan-%)
define check_floorplan_rules
check-floorplan-$(1): build/$(1)/eco.def $(if $(filter tch_top,$(1)),build/tch_lane/tch_lane.lef)
	LEVEL=$(1) DEF=$$< openroad -exit -no_splash scripts/check_floorplan.tcl > build/$(1)/check_floorplan.log 2>&1 \
	  || { cat build/$(1)/check_floorplan.log; exit 1; }
	@grep -E '^(OPEN|FAIL)|^check_floorplan' build/$(1)/check_floorplan.log
endef
$(foreach level,$(LEVELS),$(eval $(call check_floorplan_rules,$(level))))

check-floorplan-case: build/tch_top/eco.def
	! LEVEL=tch_top DEF=$< SETTINGS=tests/cases/check_floorplan_wide_channel.tcl \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > build/tch_top/check_floorplan_case.log 2>&1
	grep -q settings_channel build/tch_top/check_floorplan_case.log
	! LEVEL=tch_lane DEF=tests/cases/check_utilization_edge.def \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > build/tch_lane/check_floorplan_case.log 2>&1
	grep -q 'FAIL utilization: 63.8%' build/tch_lane/check_floorplan_case.log
	@echo "check_floorplan: the wide-channel and the 63.8% cases fail as they must"

check-floorplan: $(LEVELS:%=check-floorplan-%) check-floorplan-case

# Bench runs on copies of the RTL, each built once as a program and run once a
# run. gate-compare takes the gated RTL against the ungated RTL of Release 1.2
# (no RTL change lies between that release and the first clock gate), at the
# package's FIFO depth, and compares every output port of tch_top on every
# rising edge of each clock. The bench must pass in both builds.
PACKAGE_DEPTH := $(shell sed -n -E 's/^ *localparam int FIFO_DEPTH = ([0-9]+);.*/\1/p' rtl/common/tch_pkg.sv)
set_depth = sed -i -E 's/localparam int FIFO_DEPTH = [0-9]+;/localparam int FIFO_DEPTH = $(2);/' $(1) \
  && grep -q 'localparam int FIFO_DEPTH = $(2);' $(1)
.PHONY: gate-compare gate-compare-case gate-open gate-open-each fifo-depths fifo-depths-range
GATE_COMPARE := build/gate_compare
UNGATED_RELEASE := dc44e08
GATE_RUNS ?= $(TESTS)
TRACE_BENCH := $(BENCH) tb/tch_port_trace.sv
PROGRAM_FILES = $(KIT_MODELS:%=-v %) $(1) $(TRACE_BENCH)

$(GATE_COMPARE)/gated/program/Vtch_tb: $(RTL_tch_top) $(TRACE_BENCH) | build/.folder
	@mkdir -p $(@D)
	$(call bench_program,$(@D),$(call PROGRAM_FILES,$(RTL_tch_top)))

$(GATE_COMPARE)/ungated/rtl.done: rtl/common/tch_pkg.sv | build/.folder
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(UNGATED_RELEASE) rtl | tar -x -C $(@D)
	$(call set_depth,$(@D)/rtl/common/tch_pkg.sv,$(PACKAGE_DEPTH))
	@touch $@

$(GATE_COMPARE)/ungated/program/Vtch_tb: $(GATE_COMPARE)/ungated/rtl.done $(TRACE_BENCH)
	$(call bench_program,$(@D),$(call PROGRAM_FILES,$(RTL_tch_top:%=$(GATE_COMPARE)/ungated/%)))

# every gate held open by the bench's own wrapper in place of the shipped one
GATE_OPEN_RTL := $(filter-out rtl/common/tch_clock_gate.sv,$(RTL_tch_top)) tb/tch_clock_gate_open.sv
$(GATE_COMPARE)/open/program/Vtch_tb: $(GATE_OPEN_RTL) $(TRACE_BENCH) | build/.folder
	@mkdir -p $(@D)
	$(call bench_program,$(@D),$(call PROGRAM_FILES,$(GATE_OPEN_RTL)))

# a gate whose enable misses a load, on a patched copy of the RTL
GATE_CASE := tests/cases/gate_status_event_dropped.patch
GATE_CASE_RUN := fast_overflow
$(GATE_COMPARE)/case/rtl.done: $(GATE_CASE) $(RTL_tch_top) | build/.folder
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -s -d $(@D) -p1 < $(GATE_CASE)
	@touch $@

$(GATE_COMPARE)/case/program/Vtch_tb: $(GATE_COMPARE)/case/rtl.done $(TRACE_BENCH)
	$(call bench_program,$(@D),$(call PROGRAM_FILES,$(RTL_tch_top:%=$(GATE_COMPARE)/case/%)))

# One run of a build: the bench's log, its exit status and the port trace. A
# failing bench does not stop the rule, since the comparison judges it.
define bench_run_rules
$(1)/%.trace.gz: $(1)/program/Vtch_tb
	status=0; $$< +test=$$* +port_trace=$$(@D)/$$*.trace > $$(@D)/$$*.log 2>&1 || status=$$$$?; \
	  echo $$$$status > $$(@D)/$$*.status
	gzip -1 -f $$(@D)/$$*.trace

$(1)/%.random.trace.gz: $(1)/program/Vtch_tb
	status=0; $$< +test=$$* +verilator+rand+reset+2 +verilator+seed+$$(GATE_RANDOM_SEED) \
	  +port_trace=$$(@D)/$$*.random.trace > $$(@D)/$$*.random.log 2>&1 || status=$$$$?; \
	  echo $$$$status > $$(@D)/$$*.random.status
	gzip -1 -f $$(@D)/$$*.random.trace
endef
$(foreach build,gated ungated open case,$(eval $(call bench_run_rules,$(GATE_COMPARE)/$(build))))

# Some runs again, with every register of both designs at a random value
# until its reset or first load, and in four states, where a group that a
# gate keeps closed holds x until it loads.
GATE_RANDOM_SEED := 7
GATE_RANDOM_RUNS := workload resets bist bist_traffic tables
GATE_FOUR_STATE_RUNS := workload resets bist tables

$(GATE_COMPARE)/four_state/gated/%.trace.gz: $(RTL_tch_top) $(TRACE_BENCH) | build/.folder
	@mkdir -p $(@D)
	$(call simulate,tch_tb,$(call PROGRAM_FILES,$(RTL_tch_top)),+test=$* +port_trace=$(@D)/$*.trace,$(@D)/$*.log)
	gzip -1 -f $(@D)/$*.trace

$(GATE_COMPARE)/four_state/ungated/%.trace.gz: $(GATE_COMPARE)/ungated/rtl.done $(TRACE_BENCH)
	@mkdir -p $(@D)
	$(call simulate,tch_tb,$(call PROGRAM_FILES,$(RTL_tch_top:%=$(GATE_COMPARE)/ungated/%)),+test=$* \
	  +port_trace=$(@D)/$*.trace,$(@D)/$*.log)
	gzip -1 -f $(@D)/$*.trace

# $(call compare_runs,BUILD,REFERENCE,RUNS): the bench's verdict in both and the ports, every run
compare_runs = status=0; for run in $(3); do \
  for build in $(1) $(2); do grep -q '^BENCH PASS' $(GATE_COMPARE)/$$build/$$run.log \
    || { echo "FAIL gate-compare: run $$run: no BENCH PASS in the $$build build"; status=1; }; done; \
  python3 scripts/port_compare.py $$run $(GATE_COMPARE)/$(1)/$$run.trace.gz $(GATE_COMPARE)/$(2)/$$run.trace.gz \
    --labels $(1),$(2) || status=1; \
  done; exit $$status

GATE_TRACES := $(foreach build,gated ungated,$(GATE_RUNS:%=$(GATE_COMPARE)/$(build)/%.trace.gz) \
  $(GATE_RANDOM_RUNS:%=$(GATE_COMPARE)/$(build)/%.random.trace.gz) \
  $(GATE_FOUR_STATE_RUNS:%=$(GATE_COMPARE)/four_state/$(build)/%.trace.gz))

gate-compare: $(GATE_TRACES) gate-compare-case
	@echo "gate-compare: two states, registers from 0, and from random values (runs *.random)"
	@$(call compare_runs,gated,ungated,$(GATE_RUNS) $(GATE_RANDOM_RUNS:%=%.random))
	@echo "gate-compare: four states"
	@$(call compare_runs,four_state/gated,four_state/ungated,$(GATE_FOUR_STATE_RUNS))

# the case passes the bench but must differ at the ports
gate-compare-case: $(GATE_COMPARE)/case/$(GATE_CASE_RUN).trace.gz $(GATE_COMPARE)/ungated/$(GATE_CASE_RUN).trace.gz
	! python3 scripts/port_compare.py $(GATE_CASE_RUN) $^ --labels case,ungated > $(GATE_COMPARE)/case/compare.log
	@cat $(GATE_COMPARE)/case/compare.log
	grep -q '^FAIL port_compare: run $(GATE_CASE_RUN): clk_core edge at [0-9.]* ns: reg_rdata ' $(GATE_COMPARE)/case/compare.log
	@echo "gate-compare: the status gate without its event term differs at reg_rdata as it must"

# Every gate held open against the gated RTL. This fails: many groups take
# their load condition from the gate's enable alone, so an open gate loads
# them on every edge.
gate-open: $(foreach run,$(GATE_RUNS),$(GATE_COMPARE)/open/$(run).trace.gz $(GATE_COMPARE)/gated/$(run).trace.gz)
	@$(call compare_runs,open,gated,$(GATE_RUNS))

# one gate of each group held open at a time, which tells the groups whose
# load condition is the gate's enable alone
GATE_EACH_RUNS := workload resets bist tables
gate-open-each: $(GATE_COMPARE)/open/program/Vtch_tb $(GATE_EACH_RUNS:%=$(GATE_COMPARE)/gated/%.trace.gz)
	python3 scripts/gate_open_each.py $< $(GATE_COMPARE)/gated $(GATE_COMPARE)/open_each --runs $(GATE_EACH_RUNS) \
	  | tee $(GATE_COMPARE)/open_each.txt

# Resets, workload, latency and wander runs of the bench at other FIFO depths,
# each from a copy of the package with FIFO_DEPTH changed. fifo-depths-range
# keeps to the depths that the fill limits allow; the RTL refuses the others
# at elaboration, and a program that can't be built leaves its build log as
# each run's log.
FIFO_SWEEP := build/fifo_depths
FIFO_DEPTHS ?= 6 14 16 18 20
FIFO_RANGE_DEPTHS := 14 16 18 20
FIFO_RUNS := resets workload latency wander
FIFO_ODD_DEPTH ?= 17

define fifo_depth_rules
$(FIFO_SWEEP)/$(1)/rtl.done: $(RTL_tch_top) | build/.folder
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp -r rtl $$(@D)/
	$$(call set_depth,$$(@D)/rtl/common/tch_pkg.sv,$(1))
	@touch $$@

$(FIFO_SWEEP)/$(1)/program.done: $(FIFO_SWEEP)/$(1)/rtl.done $(BENCH) $(FILL_PROBE)
	rm -rf $$(@D)/program && mkdir -p $$(@D)/program
	( $$(call bench_program,$$(@D)/program,$(KIT_MODELS:%=-v %) $(RTL_tch_top:%=$(FIFO_SWEEP)/$(1)/%) $(BENCH) $(FILL_PROBE)) ) \
	  > /dev/null || echo "FIFO_DEPTH $(1): no bench program, see $$(@D)/program.log"
	@touch $$@

$(FIFO_SWEEP)/$(1)/%.log: $(FIFO_SWEEP)/$(1)/program.done
	if [ -x $$(@D)/program/Vtch_tb ]; then $$(@D)/program/Vtch_tb +test=$$* > $$@.part 2>&1 || true; \
	  else cp $$(@D)/program.log $$@.part; fi
	mv $$@.part $$@
endef
$(foreach depth,$(sort $(FIFO_DEPTHS) $(FIFO_RANGE_DEPTHS) $(FIFO_ODD_DEPTH)),$(eval $(call fifo_depth_rules,$(depth))))

fifo-depths: $(foreach depth,$(FIFO_DEPTHS),$(FIFO_RUNS:%=$(FIFO_SWEEP)/$(depth)/%.log))
	python3 scripts/fifo_depths.py $(FIFO_SWEEP) --depths $(FIFO_DEPTHS) --runs $(FIFO_RUNS) | tee $(FIFO_SWEEP)/summary.txt

fifo-depths-range: $(foreach depth,$(FIFO_RANGE_DEPTHS),$(FIFO_RUNS:%=$(FIFO_SWEEP)/$(depth)/%.log)) fifo-depth-odd
	python3 scripts/fifo_depths.py $(FIFO_SWEEP) --depths $(FIFO_RANGE_DEPTHS) --runs $(FIFO_RUNS)

# an odd depth within the range must stop at elaboration with the RTL's message
.PHONY: fifo-depth-odd
fifo-depth-odd: $(FIFO_SWEEP)/$(FIFO_ODD_DEPTH)/program.done
	@test ! -x $(FIFO_SWEEP)/$(FIFO_ODD_DEPTH)/program/Vtch_tb \
	  || { echo "FAIL fifo-depth-odd: FIFO_DEPTH $(FIFO_ODD_DEPTH) was built"; exit 1; }
	@grep -q -F 'FIFO_DEPTH = $(FIFO_ODD_DEPTH) is refused' $(FIFO_SWEEP)/$(FIFO_ODD_DEPTH)/program.log \
	  || { echo "FAIL fifo-depth-odd: FIFO_DEPTH $(FIFO_ODD_DEPTH) failed without the refusal"; exit 1; }
	@echo "PASS fifo-depth-odd: $$(grep -o -m1 'FIFO_DEPTH = $(FIFO_ODD_DEPTH) is refused.*' $(FIFO_SWEEP)/$(FIFO_ODD_DEPTH)/program.log)"
