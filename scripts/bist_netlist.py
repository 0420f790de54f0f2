#!/usr/bin/env python3
"""Memory BIST of the bench on a level's final netlist, with each SRAM's BIST port watched.

prepare writes the simulator's arguments and the port monitor into the run
folder, and judge reads its log: python3 scripts/bist_netlist.py prepare
tch_top build/simchk/bist/tch_top --rtl rtl/common/tch_pkg.sv --bench FILE...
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

# March C- makes five writes and five reads of every word
MARCH_WRITES = 5
MARCH_READS = 5

MONITOR = """\
module bist_port_monitor #(
  parameter int WORDS = 512
) (
  input logic                     clk,
  input logic                     en,
  input logic                     men,
  input logic                     wen,
  input logic                     ren,
  input logic [$clog2(WORDS)-1:0] addr
);

  bit  on;
  int  session;
  int  writes;
  int  reads;
  int  unknown;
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
    $display("BIST PORT %m: session %0d, %0d words, %0d writes, %0d reads, %0d written, %0d read, %0d unknown, %0d cycles",
             session, WORDS, writes, reads, covered(written), covered(read), unknown,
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

BIND = ("bind {macro} bist_port_monitor #(.WORDS({words})) u_bist_port (.clk(A_BIST_CLK), .en(A_BIST_EN), "
        ".men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN), .addr(A_BIST_ADDR));\n")

PORT = re.compile(r"^BIST PORT (\S+): (.*)$")
SESSION = re.compile(r"session (\d+), (\d+) words, (\d+) writes, (\d+) reads, (\d+) written, (\d+) read, "
                     r"(\d+) unknown, (\d+) cycles$")
CYCLES = re.compile(r"^FIGURE bist_cycles (\d+)$", re.M)


def macro_instances(netlist):
    found = re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)", need(netlist).read_text(), re.M)
    return {name: MACROS.get(macro, 0) for macro, name in found}


def prepare(args):
    if not args.rtl or not args.bench:
        fail("--rtl and --bench are both needed")
    files = netlist_sim.netlists(args)
    lane = files[-1] if args.level == "tch_top" else files[0]
    if macro_instances(lane) != LANE_SRAMS:
        fail(f"{lane} holds SRAMs {macro_instances(lane)}, not {LANE_SRAMS}")
    if args.level == "tch_top" and macro_instances(files[0]) != TOP_SRAMS:
        fail(f"{files[0]} holds SRAMs {macro_instances(files[0])}, not {TOP_SRAMS}")
    (args.out / "srams.txt").unlink(missing_ok=True)
    monitor = args.out / "bist_port_monitor.sv"
    monitor.write_text(MONITOR + "".join(BIND.format(macro=macro, words=words) for macro, words in MACROS.items()))
    netlist_sim.write_arguments(args.out, "tch_tb", args.rtl + files + args.bench + [monitor], ["+test=bist"])
    source = "the top's RTL and " if args.level == "tch_lane" else ""
    print(f"bist netlist {args.level}: {source}netlist {', '.join(str(path) for path in files)}, "
          f"{len(SRAMS)} SRAM ports watched")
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
        keys = ("session", "words", "writes", "reads", "written", "read", "unknown", "cycles")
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
                  "written": words, "read": words, "unknown": 0}
        wrong = [f"{key} {first[key]} (not {value})" for key, value in wanted.items() if first[key] != value]
        if wrong:
            problems.append(f"{path}: {', '.join(wrong)}")
        rows.append(f"{path}: {first['writes']} writes, {first['reads']} reads, {first['written']} of {words} words "
                    f"in {first['cycles']} cycles, {len(sessions[path])} sessions")
    return rows, problems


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
    elif status != "0":
        problems.append(f"exit status {status}")
    passed = re.findall(r"^BENCH PASS$", log, re.M)
    failed = re.findall(r"^BENCH FAIL.*$", log, re.M)
    errors = re.findall(r"^ERROR.*$", log, re.M)
    if failed or errors:
        problems.append(failed[0] if failed else "no bench verdict")
        problems += errors[:5]
    elif len(passed) != 1:
        problems.append("no bench verdict")
    cycles = CYCLES.findall(log)
    if len(cycles) != 1:
        problems.append(f"{len(cycles)} bist_cycles figures, not one")
    sessions, unparsed = read_ports(log)
    rows, wrong = judge_ports(sessions)
    problems += unparsed + wrong
    report = out / "srams.txt"
    report.write_text("".join(row + "\n" for row in rows))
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
    print(f"{label}: pass, bist_cycles {cycles[0]}, March C- on {len(rows)} SRAMs ({seconds:.0f} s)")
    for row in rows:
        print(f"  {row}")
    return 0


if __name__ == "__main__":
    parser, setup = netlist_sim.command_line(__doc__)
    setup.add_argument("--rtl", type=Path, nargs="+", default=[], help="RTL read with the netlists, the package first")
    setup.add_argument("--bench", type=Path, nargs="+", default=[], help="the bench's files in compile order")
    if parser.parse_args().command == "prepare":
        sys.exit(netlist_sim.run(parser, prepare, "BIST NETLIST"))
    try:
        sys.exit(judge(parser.parse_args().out))
    except CheckError as error:
        print(f"bist netlist: {error}", file=sys.stderr)
        sys.exit(1)
