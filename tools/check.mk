# Command lines of the layout tool for the project's own physical checks.

# one flat timing session across the lanes: $(call flat_timing,MODE,CORNER,OUT_DIR)
flat_timing = mkdir -p $(3) && MODE=$(1) CORNER=$(2) OUT=$(3) \
  laypnr -exit -no_splash -log $(3)/$(1)_$(2).log scripts/flat_timing.tcl > /dev/null \
  || { tail -n 20 $(3)/$(1)_$(2).log; exit 1; }

# wires and supply connections of a routed level: $(call route_connect,LEVEL,ODB,OUT)
route_connect = LEVEL=$(1) ODB=$(2) OUT=$(3) \
  laypnr -exit -no_splash -log $(3).log scripts/route_connect.tcl > /dev/null \
  || { tail -n 20 $(3).log; exit 1; }

# a flat session on a bad input, which must fail with a message in its log:
# $(call flat_timing_fails,VARIABLE=FILE,OUT_DIR,MESSAGE)
flat_timing_fails = mkdir -p $(2) && ! env $(1) MODE=func CORNER=slow OUT=$(2) \
  laypnr -exit -no_splash -log $(2)/func_slow.log scripts/flat_timing.tcl > /dev/null \
  && grep -q '$(3)' $(2)/func_slow.log
