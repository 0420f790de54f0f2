#!/usr/bin/env python3
"""Toggle rates of the pin buses, the vector bus and the FIFO words, and SRAM access duty, on the workload.

probe writes a counting module and the simulator's arguments for a bench run of
+test=workload into a folder, and report reads what that run counted, after its
bench passed, and with --activity the activity that sign-off's power checks read.
activity reads that activity alone, and with the levels' DEF files also counts
the port buffers whose output never toggles.
Rates are toggles per bit per clk_core period (7.843 ns), duty is the share of
clk_core cycles in which an SRAM's enable is high.
"""

import argparse
import re
import sys
from pathlib import Path

import netlist_sim

ROOT = Path(__file__).resolve().parent.parent
CORE_NS = 7.843
WORKLOAD_CYCLES = 20000
LANES = 4
LANE_PINS = 9
CMD_PINS = 10
DUT = "tch_tb.dut"

# the workload's loop starts right after this register write (lane 3's LANE_CTRL)
START_WRITE = ("16'h7000", "32'h0000_0007")

SRAMS = {f"lane{lane}_bank{bank}": f"u_lane{lane}.u_drive.g_bank[{bank}].u_sram" for lane in range(LANES)
         for bank in range(2)}
SRAMS.update({f"lane{lane}_fail_log": f"u_lane{lane}.u_fail_log.u_sram" for lane in range(LANES)})
SRAMS.update({"map0": "u_addr_map.g_map[0].u_sram", "map1": "u_addr_map.g_map[1].u_sram",
              "request_log": "u_req_log.u_sram"})


class ReadError(Exception):
    pass


def fifo_depth():
    text = (ROOT / "rtl/common/tch_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+FIFO_DEPTH\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ReadError("no FIFO_DEPTH in rtl/common/tch_pkg.sv")
    return int(match.group(1))


def groups():
    """(group, clock, edge, signal paths under the DUT, bits each)."""
    depth = fifo_depth()
    found = []
    for lane in range(LANES):
        found.append(("pe_rx_data", "rx_clk", "posedge", [f"pe_rx{lane}_data"], 128))
        found.append(("pe_rx_strb", "rx_clk", "posedge", [f"pe_rx{lane}_strb"], 16))
        found.append(("pe_tx_data", "clk_core", "negedge", [f"pe_tx{lane}_data"], 32))
        found.append(("pe_tx_strb", "clk_core", "negedge", [f"pe_tx{lane}_strb"], 4))
        found.append(("pe_tx_oe", "clk_core", "negedge", [f"pe_tx{lane}_oe"], 1))
    found.append(("pe_cmd_data", "rx_clk", "posedge", ["pe_cmd_data"], 144))
    found.append(("pe_cmd_ck", "rx_clk", "posedge", ["pe_cmd_ck"], 16))
    found.append(("vec_in", "clk_core", "posedge", ["vec_in"], 192))
    found.append(("vec_out", "clk_core", "negedge", ["vec_out"], 192))
    found.append(("tbl_data", "clk_core", "posedge", ["tbl_data"], 64))
    words = [f"u_lane{lane}.g_pin[{pin}].u_fifo.g_entry[{entry}].stored" for lane in range(LANES)
             for pin in range(LANE_PINS) for entry in range(depth)]
    found.append(("lane_fifo_words", "rx_clk", "negedge", words, 16))
    words = [f"u_cmd_capture.g_pin[{pin}].{'g_ahead' if pin < 2 or pin == CMD_PINS - 1 else 'g_main'}"
             f".u_fifo.g_entry[{entry}].stored" for pin in range(CMD_PINS) for entry in range(depth)]
    found.append(("cmd_fifo_words", "rx_clk", "negedge", words, 16))
    return found


def probe_source():
    names = []
    blocks = {}
    declarations = []
    finals = []
    for group, clock, edge, signals, width in groups():
        if group not in names:
            names.append(group)
        index = names.index(group)
        lines = blocks.setdefault((clock, edge), [])
        for signal in signals:
            number = len(declarations)
            last, seen = f"last_{number}", f"seen_{number}"
            declarations.append(f"  logic [{width - 1}:0] {last};")
            declarations.append(f"  logic [{width - 1}:0] {seen} = '0;")
            path = f"{DUT}.{signal}"
            lines.append(f"    add({index}, $countones({path} ^ {last}));")
            lines.append(f"    if (counting) {seen} = {seen} | ({path} ^ {last});")
            lines.append(f"    {last} = {path};")
            finals.append(f"    never[{index}] += {width} - $countones({seen});")

    out = ["module toggle_probe;", "", f"  localparam int GROUPS = {len(names)};",
           f"  localparam int SRAMS = {len(SRAMS)};", "",
           "  longint window_toggles[GROUPS];", "  longint run_toggles[GROUPS];",
           "  longint bits[GROUPS];", "  longint never[GROUPS];", "  longint window_active[SRAMS];",
           "  int unsigned core_cycles;", "  int unsigned window_cycles;", "  int unsigned rx_window_cycles;",
           "  bit counting;", "  bit counted;", "  realtime window_start;", "  realtime window_stop;", ""]
    out += declarations
    out.append("")
    out += ["  function automatic void add(input int group, input int toggles);",
            "    run_toggles[group] += toggles;", "    if (counting) window_toggles[group] += toggles;",
            "  endfunction", ""]

    # bit totals are fixed, so they are set once
    totals = {}
    for group, clock, edge, signals, width in groups():
        totals[group] = totals.get(group, 0) + width * len(signals)
    out.append("  initial begin")
    for group, total in totals.items():
        out.append(f"    bits[{names.index(group)}] = {total};")
    out += ["  end", ""]

    # window: the 20,000 cycles from the register write that starts the loop
    address, data = START_WRITE
    out += [f"  always @(negedge {DUT}.clk_core) begin",
            "    core_cycles++;",
            "    if (counting) window_cycles++;",
            f"    if (counting && window_cycles == {WORKLOAD_CYCLES}) begin",
            "      counting = 1'b0;", "      counted = 1'b1;", "      window_stop = $realtime;", "    end"]
    for index, path in enumerate(SRAMS.values()):
        out.append(f"    if (counting && {DUT}.{path}.men === 1'b1) window_active[{index}]++;")
    out += [f"    if (!counting && !counted && {DUT}.reg_ack === 1'b1 && {DUT}.reg_we === 1'b1",
            f"        && {DUT}.reg_addr === {address} && {DUT}.reg_wdata === {data}) begin",
            "      counting = 1'b1;", "      window_start = $realtime;", "    end", "  end", "",
            f"  always @(posedge {DUT}.rx_clk) begin", "    if (counting) rx_window_cycles++;", "  end", ""]

    for (clock, edge), lines in blocks.items():
        out.append(f"  always @({edge} {DUT}.{clock}) begin")
        out += lines
        out += ["  end", ""]

    out += ["  final begin", "    string path;", "    int file;",
            "    if (!$value$plusargs(\"toggle_counts=%s\", path)) path = \"toggle_counts.txt\";",
            "    file = $fopen(path, \"w\");",
            "    $fdisplay(file, \"run_ns %0.3f\", $realtime);",
            "    $fdisplay(file, \"core_cycles %0d\", core_cycles);",
            "    $fdisplay(file, \"window %0d %0.3f %0.3f %0d %0d\", counted, window_start, window_stop, "
            "window_cycles, rx_window_cycles);"]
    out += finals
    for index, name in enumerate(names):
        out.append(f"    $fdisplay(file, \"group {name} %0d %0d %0d %0d\", bits[{index}], window_toggles[{index}], "
                   f"run_toggles[{index}], never[{index}]);")
    for index, name in enumerate(SRAMS):
        out.append(f"    $fdisplay(file, \"sram {name} %0d\", window_active[{index}]);")
    out += ["    $fclose(file);", "  end", "", "endmodule", "", "bind tch_tb toggle_probe u_toggle_probe ();", ""]
    return "\n".join(out)


def write_probe(folder):
    folder.mkdir(parents=True, exist_ok=True)
    probe = folder / "toggle_probe.sv"
    probe.write_text(probe_source())
    rtl = [ROOT / "rtl/common/tch_pkg.sv"]
    rtl += sorted(path for path in (ROOT / "rtl/common").glob("*.sv") if path.name != "tch_pkg.sv")
    rtl += sorted((ROOT / "rtl/lane").glob("*.sv")) + sorted((ROOT / "rtl/top").glob("*.sv"))
    bench = [ROOT / "tb" / name for name in ("tch_bench_if.sv", "tch_model_pkg.sv", "tch_bench_pkg.sv", "tch_tb.sv")]
    plusargs = ["+test=workload", f"+toggle_counts={folder.resolve() / 'counts.txt'}"]
    netlist_sim.write_arguments(folder, "tch_tb", rtl + bench + [probe], plusargs)
    print(f"toggle_rates: {folder / 'args.f'} and {probe} written")


def read_counts(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    counts = {"groups": {}, "srams": {}}
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] == "run_ns":
                counts["run_ns"] = float(words[1])
            elif words[0] == "core_cycles":
                counts["core_cycles"] = int(words[1])
            elif words[0] == "window":
                counts["counted"] = words[1] == "1"
                counts["window"] = (float(words[2]), float(words[3]), int(words[4]), int(words[5]))
            elif words[0] == "group":
                counts["groups"][words[1]] = tuple(int(word) for word in words[2:6])
                if len(counts["groups"][words[1]]) != 4:
                    raise ValueError
            elif words[0] == "sram":
                counts["srams"][words[1]] = int(words[2])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ReadError(f"{path}:{number}: not understood: {line}")
    if not counts.get("counted"):
        raise ReadError(f"{path}: the run never completed the workload's {WORKLOAD_CYCLES} cycles")
    if len(counts["groups"]) != len({group for group, *rest in groups()}) or len(counts["srams"]) != len(SRAMS):
        raise ReadError(f"{path}: groups or SRAMs missing")
    return counts


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            match = ACTIVITY.match(line.strip())
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    match = None
            if not match and line.startswith('set "::so::activity('):
                raise ReadError(f"{path}:{number}: not understood: {line.strip()}")
    if not activity:
        raise ReadError(f"{path}: no activity lines")
    return activity


def activity_groups(top, lane):
    """Per group: (bits, mean toggles per core period, bits that never toggle); per SRAM: enable duty."""
    per_core = CORE_NS * 1e-9
    patterns = {
        "pe_rx_data": (top, r"pe_rx\d_data\[\d+\]"), "pe_rx_strb": (top, r"pe_rx\d_strb\[\d+\]"),
        "pe_tx_data": (top, r"pe_tx\d_data\[\d+\]"), "pe_tx_strb": (top, r"pe_tx\d_strb\[\d+\]"),
        "pe_tx_oe": (top, r"pe_tx\d_oe"), "pe_cmd_data": (top, r"pe_cmd_data\[\d+\]"),
        "pe_cmd_ck": (top, r"pe_cmd_ck\[\d+\]"), "vec_in": (top, r"vec_in\[\d+\]"),
        "vec_out": (top, r"vec_out\[\d+\]"), "tbl_data": (top, r"tbl_data\[\d+\]"),
        "lane pe_rx_data pins": (lane, r"pe_rx_data\[\d+\]"),
        "lane_fifo_words": (lane, r"g_pin\[\d\]\.u_fifo\.g_entry\[\d+\]\.stored\[\d+\]\$[^.]*\.Q"),
        "cmd_fifo_words": (top, r"u_cmd_capture\.g_pin\[\d\]\.g_\w+\.u_fifo\.g_entry\[\d+\]\.stored\[\d+\]\$[^.]*\.Q"),
    }
    found = {}
    for group, (activity, pattern) in patterns.items():
        rates = [rate * per_core for name, (rate, high) in activity.items() if re.fullmatch(pattern, name)]
        if not rates:
            raise ReadError(f"no activity for {group}")
        found[group] = (len(rates), sum(rates) / len(rates), sum(1 for rate in rates if rate == 0))
    duty = {}
    for name, path in SRAMS.items():
        activity, local = (lane, path.split(".", 1)[1]) if name.startswith("lane") else (top, path)
        pin = f"{local}.u_macro.A_MEN"
        if pin not in activity:
            raise ReadError(f"no activity for {pin}")
        duty[name] = activity[pin][1]
    return found, duty


def port_buffers(def_path):
    """Port bus of each input buffer that a port drives, from the NETS section of the DEF."""
    try:
        text = Path(def_path).read_text()
    except OSError as error:
        raise ReadError(f"{def_path}: {error}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ReadError(f"{def_path}: no NETS section")
    buses = {}
    for statement in text[start:end].split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
        ports = [pin for instance, pin in pins if instance == "PIN"]
        if len(ports) != 1:
            continue
        for instance, pin in pins:
            if instance != "PIN" and pin == "A" and re.fullmatch(r"input\d+", instance):
                buses[instance] = re.sub(r"\[\d+\]$", "", ports[0])
    if not buses:
        raise ReadError(f"{def_path}: no input buffer on a port")
    return buses


def silent_buffers(activity, buses):
    """Per input bus: buffers and those whose output never toggles."""
    found = {}
    for instance, bus in buses.items():
        output = f"{instance}.X"
        if output not in activity:
            raise ReadError(f"no activity for {output}")
        total, silent = found.get(bus, (0, 0))
        found[bus] = (total + 1, silent + (activity[output][0] == 0))
    return found


def activity_only(args):
    levels = {"tch_top": None, "tch_lane": None}
    for level in levels:
        levels[level] = read_activity(args.signoff / level / "activity/activity.tcl")
    rates, duty = activity_groups(levels["tch_top"], levels["tch_lane"])
    print(f"activity of {args.signoff}, whole run, toggles per bit per clk_core period")
    print(f"{'group':22} {'bits':>6} {'rate':>8} {'silent':>6}")
    for group, (bits, rate, silent) in rates.items():
        print(f"{group:22} {bits:6d} {rate:8.3f} {silent:6d}")
    print(f"{'SRAM':22} {'duty':>6}")
    for name, value in duty.items():
        print(f"{name:22} {value:6.3f}")
    for level, def_path in (("tch_top", args.top_def), ("tch_lane", args.lane_def)):
        if def_path is None:
            continue
        found = silent_buffers(levels[level], port_buffers(def_path))
        print(f"{level} input buffers: {sum(total for total, silent in found.values())}, "
              f"silent {sum(silent for total, silent in found.values())}")
        for bus, (total, silent) in sorted(found.items()):
            if silent:
                print(f"  {bus}: {silent} of {total} silent")
    return 0


def report(args):
    log = args.log or args.run / "workload.log"
    try:
        if not re.search(r"^BENCH PASS", log.read_text(), re.M):
            raise ReadError(f"{log}: the bench did not pass")
    except OSError as error:
        raise ReadError(f"{log}: {error}")
    counts = read_counts(args.run / "counts.txt")
    start, stop, cycles, rx_cycles = counts["window"]
    window_periods = (stop - start) / CORE_NS
    run_periods = counts["run_ns"] / CORE_NS
    signoff = None
    if args.activity:
        top = read_activity(args.activity / "tch_top/activity/activity.tcl")
        lane = read_activity(args.activity / "tch_lane/activity/activity.tcl")
        signoff = activity_groups(top, lane)

    print(f"workload window {start:.1f} to {stop:.1f} ns, {cycles} clk_core and {rx_cycles} rx_clk cycles; "
          f"whole run {counts['run_ns']:.1f} ns")
    print(f"{'group':22} {'bits':>6} {'window':>8} {'never':>6} {'run':>8} {'sign-off':>9} {'never':>6}")
    for group, (bits, window, run, never) in counts["groups"].items():
        line = (f"{group:22} {bits:6d} {window / bits / window_periods:8.3f} {never:6d} "
                f"{run / bits / run_periods:8.3f}")
        if signoff and group in signoff[0]:
            total, rate, silent = signoff[0][group]
            line += f" {rate:9.3f} {silent:6d}"
        print(line)
    if signoff:
        total, rate, silent = signoff[0]["lane pe_rx_data pins"]
        print(f"{'lane pe_rx_data pins':22} {total:6d} {'':8} {'':6} {'':8} {rate:9.3f} {silent:6d}")
    print(f"{'SRAM':22} {'duty':>6} {'sign-off':>9}")
    for name, active in counts["srams"].items():
        line = f"{name:22} {active / cycles:6.3f}"
        if signoff:
            line += f" {signoff[1][name]:9.3f}"
        print(line)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe", help="write the counting module and the run's arguments")
    probe.add_argument("out", type=Path)
    summary = commands.add_parser("report", help="rates from the run's counts")
    summary.add_argument("run", type=Path, help="the folder that probe wrote and the run counted into")
    summary.add_argument("--log", type=Path, help="the run's log, by default workload.log in the folder")
    summary.add_argument("--activity", type=Path, help="folder of the sign-off runs, such as build/signoff")
    alone = commands.add_parser("activity", help="rates from the sign-off activity alone")
    alone.add_argument("signoff", type=Path, help="folder of the sign-off runs, such as build/signoff")
    alone.add_argument("--top-def", type=Path, help="the top's DEF, to count its silent input buffers")
    alone.add_argument("--lane-def", type=Path, help="the lane's DEF, to count its silent input buffers")
    args = parser.parse_args()
    try:
        if args.command == "probe":
            write_probe(args.out)
            return 0
        if args.command == "activity":
            return activity_only(args)
        return report(args)
    except (ReadError, netlist_sim.CheckError) as error:
        print(f"FAIL toggle_rates: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
