#!/usr/bin/env python3
"""Memory BIST of the bench on a level's final netlist or on the RTL, with each SRAM's BIST port watched.

prepare writes the simulator's arguments and the port monitor into the run
folder, and judge reads its log: python3 scripts/bist_netlist.py prepare
tch_top build/simchk/bist/tch_top --rtl rtl/common/tch_pkg.sv --bench FILE...
A run may hold one stuck bit (--fault) and, on the RTL, the March read check.
"""

import re
import sys
import time
from pathlib import Path

import netlist_sim
from netlist_sim import CheckError, fail, need

# every SRAM of the design by instance path under the bench's dut, and its words
LANE_SRAMS = {"u_drive.g_bank[0].u_sram.u_macro": 512, "u_drive.g_bank[1].u_sram.u_macro": 512,
              "u_fail_log.u_sram.u_macro": 256}
TOP_SRAMS = {"u_addr_map.g_map[0].u_sram.u_macro": 512, "u_addr_map.g_map[1].u_sram.u_macro": 512,
             "u_req_log.u_sram.u_macro": 256}
SRAMS = {f"u_lane{k}.{name}": words for k in range(4) for name, words in LANE_SRAMS.items()}
SRAMS.update(TOP_SRAMS)
MACROS = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 512, "RM_IHPSG13_1P_256x32_c2_bm_bist": 256,
          "RM_IHPSG13_1P_512x32_c2_bm_bist": 512}
WIDTHS = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 64, "RM_IHPSG13_1P_256x32_c2_bm_bist": 32,
          "RM_IHPSG13_1P_512x32_c2_bm_bist": 32}

# the SRAM's fail bit in MBIST, or in its lane's BIST register, and its March
LANE_RESULT_BITS = {"u_drive.g_bank[0].u_sram.u_macro": 2, "u_drive.g_bank[1].u_sram.u_macro": 3,
                    "u_fail_log.u_sram.u_macro": 4}
TOP_RESULT_BITS = {"u_addr_map.g_map[0].u_sram.u_macro": 6, "u_addr_map.g_map[1].u_sram.u_macro": 7,
                   "u_req_log.u_sram.u_macro": 8}
LANE_MARCHES = {"u_drive.g_bank[0].u_sram.u_macro": "u_bist.g_bank[0].u_march",
                "u_drive.g_bank[1].u_sram.u_macro": "u_bist.g_bank[1].u_march",
                "u_fail_log.u_sram.u_macro": "u_bist.u_log_march"}
MARCHES = {f"u_lane{k}.{name}": f"u_lane{k}.{march}" for k in range(4) for name, march in LANE_MARCHES.items()}
MARCHES.update({name: name.replace("u_sram.u_macro", "u_march") for name in TOP_SRAMS})
SRAM_BITS = {path: 64 if "g_bank" in path else 32 for path in SRAMS}
MBIST = 0x0009
LANE_BIST = 0x400A

# March C- makes five writes and five reads of every word
MARCH_WRITES = 5
MARCH_READS = 5

MONITOR = """\
module bist_port_monitor #(
  parameter int WORDS = 512,
  parameter int BITS = 64
) (
  input logic                     clk,
  input logic                     en,
  input logic                     men,
  input logic                     wen,
  input logic                     ren,
  input logic [$clog2(WORDS)-1:0] addr,
  input logic [BITS-1:0]          dout
);

  bit  on;
  int  session;
  int  writes;
  int  reads;
  int  unknown;
  int  unknown_data;
  bit  reading;
  int  cycles;
  int  first;
  int  last;
  bit  written [WORDS];
  bit  read [WORDS];

  function automatic int covered(input bit words [WORDS]);
    int count = 0;
    foreach (words[i]) count += int'(words[i]);
    return count;
  endfunction

  function automatic void report();
    $display("BIST PORT %m: session %0d, %0d words, %0d writes, %0d reads, %0d written, %0d read, %0d unknown, %0d unknown data, %0d cycles",
             session, WORDS, writes, reads, covered(written), covered(read), unknown, unknown_data,
             (writes + reads > 0) ? last - first + 1 : 0);
  endfunction

  // a session runs while A_BIST_EN is 1, so an unknown enable after power-up starts none
  always @(en) begin
    if (en === 1'b1 && !on) begin
      on = 1'b1;
      session++;
      writes = 0;
      reads = 0;
      unknown = 0;
      unknown_data = 0;
      reading = 1'b0;
      cycles = 0;
      written = '{default: 1'b0};
      read = '{default: 1'b0};
    end else if (en !== 1'b1 && on) begin
      on = 1'b0;
      report();
    end
  end

  // the pins are taken as they were before the edge, because the flops that
  // drive them switch in the same time step when the clock tree has no delay
  always @(posedge clk) begin
    logic [2:0] access;
    logic [$clog2(WORDS)-1:0] word;
    access = {$sampled(men), $sampled(wen), $sampled(ren)};
    word = $sampled(addr);
    if (on) begin
      cycles++;
      // the word read at one edge is on A_DOUT before the next
      if (reading && $isunknown($sampled(dout))) unknown_data++;
      reading = 1'b0;
      if ($isunknown(access) || (access[2] && |access[1:0] && $isunknown(word))) begin
        unknown++;
      end else if (access[2] && |access[1:0]) begin
        if (writes + reads == 0) first = cycles;
        last = cycles;
        if (access[1]) begin
          writes++;
          written[word] = 1'b1;
        end
        if (access[0]) begin
          reads++;
          read[word] = 1'b1;
          reading = 1'b1;
        end
      end
    end
  end

  final begin
    if (session == 0) $display("BIST PORT %m: no session");
    else if (on) report();
  end

endmodule

"""

BIND = ("bind {macro} bist_port_monitor #(.WORDS({words}), .BITS({bits})) u_bist_port (.clk(A_BIST_CLK), "
        ".en(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN), .addr(A_BIST_ADDR), .dout(A_DOUT));\n")

FAULT = """\
module sram_fault;

  int hits;

  // The cell is set again at every falling edge of clk_core, which lies
  // between the write of one cycle and the read of the next.
  always @(negedge tch_tb.bus.clk_core) begin
    if ({cell} !== 1'b{stuck}) begin
      hits++;
      {cell} = 1'b{stuck};
    end
  end

  final $display("SRAM FAULT: {sram} bit {bit} of word {word} stuck at {stuck}, set again %0d times", hits);

endmodule

bind tch_tb sram_fault u_sram_fault ();
"""

HARNESS = netlist_sim.ROOT / "tb" / "bist"
PINS = re.compile(r"^BIST PINS: done (\S+), fail (\S+) at", re.M)
RESULT = re.compile(r"^BIST RESULT: (\w+) reads (\w+)$", re.M)
# the bench's own lines on a BIST result that differs from a clean one
ALLOWED = re.compile(r"^ERROR [\d.]+ ns: (mbist_fail after BIST$|MBIST after a clean BIST |lane \d BIST )")
PORT = re.compile(r"^BIST PORT (\S+): (.*)$")
SESSION = re.compile(r"session (\d+), (\d+) words, (\d+) writes, (\d+) reads, (\d+) written, (\d+) read, "
                     r"(\d+) unknown, (\d+) unknown data, (\d+) cycles$")
CYCLES = re.compile(r"^FIGURE bist_cycles (\d+)$", re.M)


def read_fault(path):
    """A stuck bit: sram PATH, word N, bit N and stuck 0, 1 or x, one to a line."""
    fault = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in ("sram", "word", "bit", "stuck") or words[0] in fault:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        fault[words[0]] = words[1]
    missing = [key for key in ("sram", "word", "bit", "stuck") if key not in fault]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    if fault["sram"] not in SRAMS:
        fail(f"{path}: {fault['sram']} is not an SRAM of the design")
    for key, size in (("word", SRAMS[fault["sram"]]), ("bit", SRAM_BITS[fault["sram"]])):
        if not fault[key].isdigit() or int(fault[key]) >= size:
            fail(f"{path}: {key} {fault[key]} is not below {size}")
    if fault["stuck"] not in ("0", "1", "x"):
        fail(f"{path}: stuck is 0, 1 or x, not {fault['stuck']}")
    return fault


def fault_cell(fault, level, design):
    """The stuck cell inside the kit's model, by the names of the simulated design."""
    lane, name = fault["sram"].split(".", 1) if fault["sram"].startswith("u_lane") else ("", fault["sram"])
    if design == "netlist" and (lane or level == "tch_top"):
        name = f"\\{name} "
    scope = ".".join(part for part in ("tch_tb.dut", lane, name) if part)
    return f"{scope}.i_SRAM_1P_behavioral_bm_bist.memory[{fault['word']}][{fault['bit']}]"


def expected_results(fault):
    """Mask and value of MBIST and of each lane's BIST register, by address."""
    mbist = 0x1
    lanes = [0x1] * 4
    if fault:
        mbist |= 0x2
        lane = re.match(r"u_lane(\d)\.(.*)$", fault["sram"])
        if lane:
            mbist |= 1 << (2 + int(lane.group(1)))
            lanes[int(lane.group(1))] |= 0x2 | 1 << LANE_RESULT_BITS[lane.group(2)]
        else:
            mbist |= 1 << TOP_RESULT_BITS[fault["sram"]]
    results = {MBIST: (0x1FF, mbist)}
    results.update({LANE_BIST + 0x1000 * k: (0x1F, value) for k, value in enumerate(lanes)})
    return results


def macro_instances(netlist):
    found = re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)", need(netlist).read_text(), re.M)
    return {name: MACROS.get(macro, 0) for macro, name in found}


def prepare(args):
    if not args.rtl or not args.bench:
        fail("--rtl and --bench are both needed")
    for stale in ("srams.txt", "fault", "read_check"):
        (args.out / stale).unlink(missing_ok=True)
    if args.design == "rtl":
        if args.case:
            fail("a case edits a netlist, and this run has none")
        files = []
        (args.out / "expect").write_text("pass\n")
    else:
        files = netlist_sim.netlists(args)
        lane = files[-1] if args.level == "tch_top" else files[0]
        if macro_instances(lane) != LANE_SRAMS:
            fail(f"{lane} holds SRAMs {macro_instances(lane)}, not {LANE_SRAMS}")
        if args.level == "tch_top" and macro_instances(files[0]) != TOP_SRAMS:
            fail(f"{files[0]} holds SRAMs {macro_instances(files[0])}, not {TOP_SRAMS}")
    monitor = args.out / "bist_port_monitor.sv"
    monitor.write_text(MONITOR + "".join(BIND.format(macro=macro, words=words, bits=WIDTHS[macro])
                                         for macro, words in MACROS.items()))
    harness = [monitor, HARNESS / "bist_result_monitor.sv"]
    if args.read_check:
        if args.design != "rtl":
            fail("the March read check needs the RTL of the March")
        harness.append(HARNESS / "march_read_check.sv")
        (args.out / "read_check").write_text("")
    if args.fault:
        if args.case:
            fail("a run takes a case or a fault, not both")
        fault = read_fault(args.fault)
        module = args.out / "sram_fault.sv"
        module.write_text(FAULT.format(cell=fault_cell(fault, args.level, args.design), **fault))
        harness.append(module)
        (args.out / "fault").write_text(need(args.fault).read_text())
        (args.out / "expect").write_text("unknown\n" if fault["stuck"] == "x" else "fault\n")
    netlist_sim.write_arguments(args.out, "tch_tb", args.rtl + files + args.bench + harness, [f"+test={args.test}"])
    design = "RTL" if args.design == "rtl" else ("the top's RTL and " if args.level == "tch_lane" else "") + \
        "netlist " + ", ".join(str(path) for path in files)
    extra = f", {args.fault} injected" if args.fault else ""
    print(f"bist netlist {args.out.name}: {design}, +test={args.test}, {len(SRAMS)} SRAM ports watched{extra}")
    return 0


def read_ports(log):
    sessions = {}
    problems = []
    for line in log.splitlines():
        match = PORT.match(line)
        if not match:
            if line.startswith("BIST PORT"):
                problems.append(f"unparsed line '{line}'")
            continue
        path = match.group(1).removeprefix("tch_tb.dut.").split(".u_bist_port")[0]
        if match.group(2) == "no session":
            sessions.setdefault(path, [])
            continue
        figures = SESSION.match(match.group(2))
        if not figures:
            problems.append(f"unparsed line '{line}'")
            continue
        keys = ("session", "words", "writes", "reads", "written", "read", "unknown", "unknown_data", "cycles")
        sessions.setdefault(path, []).append(dict(zip(keys, map(int, figures.groups()))))
    return sessions, problems


# every SRAM must have run one whole March C- in its first session; later
# sessions are the bench's own cut BIST and are only reported
def judge_ports(sessions):
    problems = [f"{path}: not an SRAM of the design" for path in sessions if path not in SRAMS]
    rows = []
    for path, words in SRAMS.items():
        if path not in sessions:
            problems.append(f"{path}: no monitor line")
            continue
        if not sessions[path]:
            problems.append(f"{path}: BIST never enabled")
            continue
        first = sessions[path][0]
        wanted = {"session": 1, "words": words, "writes": MARCH_WRITES * words, "reads": MARCH_READS * words,
                  "written": words, "read": words, "unknown": 0, "unknown_data": 0}
        wrong = [f"{key} {first[key]} (not {value})" for key, value in wanted.items() if first[key] != value]
        if wrong:
            problems.append(f"{path}: {', '.join(wrong)}")
        rows.append(f"{path}: {first['writes']} writes, {first['reads']} reads, {first['written']} of {words} words "
                    f"in {first['cycles']} cycles, {len(sessions[path])} sessions")
    return rows, problems


def judge_results(log, fault):
    """The pins and registers against the result that the fault, or none, should give."""
    problems = []
    pins = PINS.findall(log)
    if len(pins) != 1:
        problems.append(f"{len(pins)} lines with the pins at mbist_done, not one")
    elif pins[0] != ("1", "1" if fault else "0"):
        problems.append(f"mbist_done {pins[0][0]}, mbist_fail {pins[0][1]} when BIST ended")
    reads = {}
    for address, data in RESULT.findall(log):
        reads.setdefault(int(address, 16), []).append(data)
    for address, (mask, value) in expected_results(fault).items():
        got = reads.pop(address, [])
        if len(got) != 1:
            problems.append(f"register {address:04x} read {len(got)} times while the result stood, not once")
        elif not re.fullmatch(r"[0-9a-f]{8}", got[0]):
            problems.append(f"register {address:04x} reads {got[0]}")
        elif int(got[0], 16) & mask != value:
            problems.append(f"register {address:04x} reads {got[0]}, not {value:x} under mask {mask:x}")
    problems += [f"register {address:04x} read, not a BIST result" for address in reads]
    return problems


def judge_fault(fault, log, status, errors, problems):
    """A stuck 0 or 1 fails the bench on the BIST result alone; an unknown bit fails the read checks."""
    hits = re.findall(r"^SRAM FAULT: .* set again (\d+) times$", log, re.M)
    if len(hits) != 1 or int(hits[0]) < 2:
        problems.append("the stuck bit was never written over" if hits else "no line from the stuck bit")
    if status != "1":
        problems.append(f"exit status {status}, not 1")
    if fault["stuck"] != "x":
        # the bench's count of its errors covers those past its print limit
        own = [error for error in errors if ALLOWED.search(error)]
        problems += [error for error in errors if not ALLOWED.search(error) and not error.endswith(": bench failed")]
        verdict = re.findall(r"^BENCH FAIL \((\d+) errors\)$", log, re.M)
        if verdict != [str(len(own))] or re.search(r"^BENCH PASS$", log, re.M):
            problems.append(f"the bench ended with {verdict or 'no'} errors, not the {len(own)} on the BIST result")
        return problems
    march = MARCHES[fault["sram"]]
    unknown = re.findall(r"MARCH UNKNOWN READ: (\S+) compares", log)
    if fault["read_check"] and not unknown:
        problems.append("no March compare was found to read an unknown bit")
    problems += [f"unknown read at {path}, not {march}" for path in unknown
                 if path.removeprefix("tch_tb.dut.").split(".u_read_check")[0] != march]
    return problems


def judge(out):
    out = Path(out)
    label = f"bist netlist {out.name}"
    log = need(out / "sim.log").read_text()
    status = need(out / "sim.status").read_text().strip()
    expect = need(out / "expect").read_text().strip()
    seconds = time.time() - float(need(out / "started").read_text())
    problems = []
    if status == "124":
        problems.append("timed out")
    elif status != "0" and expect == "pass":
        problems.append(f"exit status {status}")
    passed = re.findall(r"^BENCH PASS$", log, re.M)
    failed = re.findall(r"^BENCH FAIL.*$", log, re.M)
    errors = re.findall(r"^(?:ERROR|%Error|Error).*$", log, re.M)
    if expect == "pass":
        if failed or errors:
            problems.append(failed[0] if failed else "errors beside " + ("BENCH PASS" if passed else "no bench verdict"))
            problems += errors[:5]
        elif len(passed) != 1:
            problems.append("no bench verdict")
    cycles = CYCLES.findall(log)
    if len(cycles) != 1:
        problems.append(f"{len(cycles)} bist_cycles figures, not one")
    sessions, unparsed = read_ports(log)
    rows, wrong = judge_ports(sessions)
    problems += unparsed
    report = out / "srams.txt"
    report.write_text("".join(row + "\n" for row in rows))
    fault = read_fault(out / "fault") if expect in ("fault", "unknown") else None
    if fault:
        fault["read_check"] = (out / "read_check").is_file()
    # an unknown read bit may leave the result unknown on a netlist
    if expect in ("pass", "fault"):
        problems += judge_results(log, fault)
    compares = re.findall(r"^MARCH COMPARES: (\S+) (\d+)$", log, re.M)
    if (out / "read_check").is_file():
        if len(compares) != len(MARCHES) or min(int(count) for _, count in compares) < MARCH_READS * 256:
            problems.append(f"{len(compares)} March read checks with {' '.join(c for _, c in compares)} compares")
    # an unknown bit may only be seen at the faulty SRAM
    if expect == "unknown":
        bad = f"{fault['sram']}: unknown_data "
        if len(wrong) != 1 or not wrong[0].startswith(bad):
            problems += wrong or [f"{fault['sram']}: no unknown read data seen at the port"]
    else:
        problems += wrong
    if fault:
        problems = judge_fault(fault, log, status, errors, problems)
    # a case must fail both the bench and the port check, and still run to its end
    if expect == "fail":
        if status == "1" and failed and not passed and wrong and not unparsed and len(rows) == len(SRAMS):
            print(f"{label}: failed on the case as it should ({seconds:.0f} s)")
            for problem in problems:
                print(f"  {problem}")
            return 0
        problems.insert(0, "the case was expected to fail the bench and the port check, with every SRAM reported")
    if problems:
        print(f"{label}: fail ({seconds:.0f} s, log {out / 'sim.log'})", file=sys.stderr)
        for problem in problems:
            print(f"  {problem}", file=sys.stderr)
        return 1
    if fault:
        found = "failed BIST" if expect == "fault" else "read unknown data"
        print(f"{label}: {fault['sram']} with bit {fault['bit']} of word {fault['word']} stuck at {fault['stuck']} "
              f"{found} alone, as it should ({seconds:.0f} s)")
        for line in re.findall(r"^(?:ERROR|SRAM FAULT|BIST PINS|BIST RESULT|.*MARCH UNKNOWN READ).*$", log, re.M)[:12]:
            print(f"  {line.strip()}")
        return 0
    print(f"{label}: pass, bist_cycles {cycles[0]}, March C- on {len(rows)} SRAMs ({seconds:.0f} s)")
    for row in rows:
        print(f"  {row}")
    return 0


if __name__ == "__main__":
    parser, setup = netlist_sim.command_line(__doc__)
    setup.add_argument("--rtl", type=Path, nargs="+", default=[], help="RTL read with the netlists, the package first")
    setup.add_argument("--bench", type=Path, nargs="+", default=[], help="the bench's files in compile order")
    setup.add_argument("--design", choices=("netlist", "rtl"), default="netlist", help="RTL runs read --rtl alone")
    setup.add_argument("--test", default="bist", help="the bench's test")
    setup.add_argument("--fault", type=Path, help="a stuck bit in one SRAM")
    setup.add_argument("--read-check", action="store_true", help="bind the March read check (RTL only)")
    if parser.parse_args().command == "prepare":
        sys.exit(netlist_sim.run(parser, prepare, "BIST NETLIST"))
    try:
        sys.exit(judge(parser.parse_args().out))
    except CheckError as error:
        print(f"bist netlist: {error}", file=sys.stderr)
        sys.exit(1)
