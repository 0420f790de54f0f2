# Command lines of the team's tools. The top Makefile names none of them.

# synthesis: $(call synthesize,LEVEL,SDC,OUT_DIR,BLACKBOX,SHAPE,FILES), SHAPE flat or modules
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5) $(6) > $(3)/$(5).log 2>&1 \
  || { tail -n 30 $(3)/$(5).log; exit 1; }

# equivalence with the RTL: $(call equivalence,LEVEL,NETLIST,STAGES,OUT_DIR,BLACKBOX,CLOCKS,FILES)
equivalence = tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(6) $(7)

# files of the layout tool that every stage reads
FLOW_TOOL_FILES := tools/layout_hooks.tcl

# place and route stage: $(call run_stage,LEVEL,STAGE)
run_stage = FLOW_HOOKS=tools/layout_hooks.tcl LEVEL=$(1) laypnr -exit -no_splash -log build/$(1)/$(2).log flow/$(2).tcl > /dev/null \
  || { tail -n 30 build/$(1)/$(2).log; exit 1; }

# timing view of the synthesized lane: $(call lane_view,CORNER,NETLIST,LIB)
lane_view = CORNER=$(1) NETLIST=$(2) OUT=$(3) laypnr -exit -no_splash -log $(3).log scripts/lane_views.tcl > /dev/null \
  || { tail -n 30 $(3).log; exit 1; }

# timing views and abstract of a laid-out level: $(call write_views,LEVEL,STAGE,CORNER)
write_views = FLOW_HOOKS=tools/layout_hooks.tcl LEVEL=$(1) STAGE=$(2) CORNER=$(3) laypnr -exit -no_splash -log build/$(1)/views_$(3).log flow/views.tcl > /dev/null \
  || { tail -n 30 build/$(1)/views_$(3).log; exit 1; }

# a database as DEF: $(call write_def,ODB,DEF)
write_def = ODB=$(1) DEF=$(2) laypnr -exit -no_splash -log $(2).log scripts/write_def.tcl > /dev/null \
  || { tail -n 30 $(2).log; exit 1; }

# one bench run on the RTL: $(call simulate,TOP,FILES,PLUSARGS,LOG)
simulate = poppy sim -nospecify $(2) --top $(1) --seed 1 $(3) > $(4) 2>&1 \
  || { tail -n 30 $(4); exit 1; }
include tools/sim.mk
include tools/check.mk

# hand-off constraints of one mode, from a finished level: $(call handoff_sdc,LEVEL,MODE,SDC)
handoff_sdc = LEVEL=$(1) MODE=$(2) OUT=$(3) laypnr -exit -no_splash -log build/$(1)/handoff_$(2).log flow/handoff.tcl > /dev/null \
  || { tail -n 30 build/$(1)/handoff_$(2).log; exit 1; }

# route guides of a placed level: $(call route_guides,LEVEL,ODB,GUIDES)
route_guides = FLOW_HOOKS=tools/layout_hooks.tcl LEVEL=$(1) ODB=$(2) GUIDES=$(3) laypnr -exit -no_splash -log $(3).log scripts/channel_guides.tcl > /dev/null \
  || { tail -n 30 $(3).log; exit 1; }

# the route stage's first global route alone, with the router's per-layer
# table in its log: $(call global_route_trial,LEVEL,OUT_DIR,THREADS)
global_route_trial = mkdir -p $(2) && FLOW_THREADS=$(3) FLOW_HOOKS=tools/layout_hooks.tcl LEVEL=$(1) OUT=$(2) \
  laypnr -exit -no_splash -log $(2)/global_route.log scripts/global_route_trial.tcl > /dev/null \
  || { tail -n 30 $(2)/global_route.log; exit 1; }

# cells of the top's port band by class and place: $(call port_band_cells,ODB,LOG)
port_band_cells = ODB=$(1) laypnr -exit -no_splash -log $(2) scripts/port_band_cells.tcl > /dev/null \
  || { tail -n 30 $(2); exit 1; }
# the route stage's first global route again, verbose, on the recovered
# database: $(call route_verbose,LEVEL,REPORT)
route_verbose = LEVEL=$(1) REPORT=$(2) laypnr -exit -no_splash -log $(2).log scripts/route_verbose.tcl > /dev/null \
  || { tail -n 30 $(2).log; exit 1; }
