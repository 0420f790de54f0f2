# Command lines of the simulator for the project's own netlist checks.

# one check run: $(call sim_check,RUN_DIR,SECONDS). The arguments come from
# RUN_DIR/args.f, written by the check's script. The exit status is left in
# RUN_DIR/sim.status beside the log, and the script judges both, so that a
# crash or a time-out (status 124) is never taken for a pass.
sim_check = status=0; timeout $(2) poppy sim -nospecify --threads 4 --build-threads 4 --seed 1 \
  -f $(1)/args.f > $(1)/sim.log 2>&1 || status=$$?; echo $$status > $(1)/sim.status

# netlist of a placed or routed database: $(call write_netlist,ODB,NETLIST)
write_netlist = ODB=$(1) NETLIST=$(2) laypnr -exit -no_splash -log $(2).log scripts/write_netlist.tcl > /dev/null \
  || { tail -n 30 $(2).log; exit 1; }

# the bench as a program in the simulator's Verilator form, run as often as
# needed without a new build: $(call bench_program,DIR,FILES). The program is
# DIR/Vtch_tb and the build log DIR.log.
bench_program = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module tch_tb --Mdir $(1) $(2) \
  > $(1).log 2>&1 || { tail -n 30 $(1).log; exit 1; }
