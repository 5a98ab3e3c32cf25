#!/usr/bin/env python3
# =============================================================================
# link_skew.py                 Skewed core link reset against a register write
# =============================================================================

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "scripts/link_skew/vrx_slice_link_skew_tb.v"
BENCH_TOP = "vrx_slice_link_skew_tb"
CASES = ROOT / "tests/cases/link_skew"
RESET_NET = "\\u_host.core_link_rst_n"
LEAD_PS = 10

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog" / name for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
RAM_MODELS = [KIT / "sg13g2_sram/verilog" / f"RM_IHPSG13_1P_{name}.v"
              for name in ("2048x64_c2_bm_bist", "256x48_c2_bm_bist", "256x32_c2_bm_bist", "core_behavioral_bm_bist")]

# After an AHB reset the held MEM_CMD = 3 on word 5 must not run again
EXPECTED = {"mem_addr": ("MEM_ADDR", 0x7006), "word5": ("word 5", 0xAAAA5555), "word6": ("word 6", 0x22222222)}

# Shown at the reset edge where the netlist has them
STATE_NETS = ["\\u_host.request_toggle", "\\u_host.u_target.u_request_sync.stage1", "\\u_host.u_target.request_seen",
              "\\u_host.ack_toggle", "\\u_host.u_target.access", "\\u_host.core_ready", "\\u_host.core_link_edge_n"]

CELL = re.compile(r"^\s*(sg13g2_\w*df\w*)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

PASSED, FAILED, CANNOT_RUN = 0, 1, 2


class CannotRun(Exception):
    pass


def verilog_name(name):
    # An escaped identifier ends at white space
    return name + " " if name.startswith("\\") else name


def declared(text, name):
    return re.search(rf"^\s*wire\s+{re.escape(name)}\s*;\n", text, re.M)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def reset_flops(text, reset):
    if not declared(text, reset):
        raise CannotRun(f"the slice netlist declares no net {reset}")
    flops = []
    for cell in CELL.finditer(text):
        pins = {pin[1]: pin for pin in PIN.finditer(cell[3])}
        if "RESET_B" not in pins or pins["RESET_B"][2].strip() != reset:
            continue
        offset = cell.start(3)
        flops.append({"instance": cell[2], "q": pins["Q"][2].strip() if "Q" in pins else "",
                      "span": (offset + pins["RESET_B"].start(2), offset + pins["RESET_B"].end(2))})
    if not flops:
        raise CannotRun(f"no flip-flop of the slice netlist takes RESET_B from {reset}")
    return sorted(flops, key=lambda flop: flop["q"])


def skewed_netlist(text, flops, delays, reset, path):
    anchor = declared(text, reset).end()
    block = "".join(f"  wire link_skew_{index};\n"
                    f"  vrx_link_skew_delay #(.DELAY_PS({delay})) link_skew_delay_{index} "
                    f"(.in_n({verilog_name(reset)}), .out_n(link_skew_{index}));\n"
                    for index, delay in enumerate(delays))
    edits = [(anchor, anchor, block)]
    edits += [(*flop["span"], f"link_skew_{index}") for index, flop in enumerate(flops)]
    pieces, last = [], 0
    for start, end, insert in sorted(edits):
        pieces += [text[last:start], insert]
        last = end
    path.write_text("".join(pieces) + text[last:])


def state_module(text, flops, path):
    names = [name for name in dict.fromkeys(STATE_NETS + [flop["q"] for flop in flops]) if declared(text, name)]
    labels = "".join(" " + name.lstrip("\\") + "=%b" for name in names)
    values = "".join(f", {BENCH_TOP}.dut.{verilog_name(name)}" for name in names)
    path.write_text("`timescale 1ns / 1ps\n\n"
                    "module vrx_link_skew_state;\n"
                    "  task show(input [8*8:1] moment);\n"
                    f'    $display("LINK_SKEW STATE %0s{labels}", moment{values});\n'
                    "  endtask\n"
                    "endmodule\n")


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
def run(command, log, seconds):
    if seconds <= 0:
        raise CannotRun(f"no time left for {Path(command[0]).name}")
    with log.open("w") as output:
        child = subprocess.Popen([str(word) for word in command], stdout=output, stderr=subprocess.STDOUT,
                                 start_new_session=True)
    try:
        status = child.wait(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(child.pid, signal.SIGKILL)
        child.wait()
        raise CannotRun(f"{Path(command[0]).name} took more than {seconds:.0f} s (log: {log})")
    return status, log.read_text(errors="replace")


def simulate(netlist, tile, state, work, deadline):
    image = work / "link_skew.vvp"
    image.unlink(missing_ok=True)

    # The netlists carry no timescale and take the bench's, so the bench
    # is compiled first.
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", BENCH_TOP, "-o", image,
               BENCH, state, netlist, tile, *CELL_MODELS, *RAM_MODELS]
    status, text = run(command, work / "compile.log", deadline - time.monotonic())
    # Specify blocks are not simulated, so the kit's notices on their ifnone
    # paths are left out.
    messages = [line for line in text.splitlines() if "sorry: ifnone with an edge-sensitive path" not in line]
    for line in messages[-20:]:
        print(f"  iverilog: {line}")
    if status or not image.is_file():
        raise CannotRun(f"iverilog ended with status {status} (log: {work / 'compile.log'})")

    status, text = run(["vvp", "-n", image], work / "run.log", deadline - time.monotonic())
    if status:
        raise CannotRun(f"vvp ended with status {status} (log: {work / 'run.log'})")
    return text


def parse(text):
    lines = [line.strip() for line in text.splitlines() if line.startswith("LINK_SKEW ")]
    if not lines:
        raise CannotRun("the bench printed no result")
    verdict = lines[-1]
    if verdict.startswith("LINK_SKEW FAIL "):
        raise CannotRun(f"the bench stopped early: {verdict[15:]}")
    if verdict not in ("LINK_SKEW PASS", "LINK_SKEW FAIL"):
        raise CannotRun(f"the last bench line is '{verdict}', not a verdict")

    found = {"STATE": [], "RESULT": {}, "verdict": verdict.split()[1]}
    for line in lines[:-1]:
        kind, _, rest = line[10:].partition(" ")
        try:
            if kind == "STATE":
                found["STATE"].append(rest)
            elif kind == "RESULT":
                name, _, rest = rest.partition(" ")
                found["RESULT"][name] = dict(word.split("=", 1) for word in rest.split())
            elif kind in ("RESET", "READY"):
                found[kind] = dict(word.split("=", 1) for word in rest.split())
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"cannot parse '{line}'")

    absent = [name for name in ("RESET", "READY") if name not in found]
    absent += [name for name in EXPECTED if name not in found["RESULT"]]
    if absent:
        raise CannotRun(f"the bench printed no {', '.join(absent)} line")
    if not {"done", "reads", "errors", "wait"} <= found["READY"].keys():
        raise CannotRun(f"cannot parse the ready line {found['READY']}")
    try:
        reset = found["RESET"]
        lead = round((float(reset["edge"]) - float(reset["asserted"])) * 1000)
        transfers = int(reset["transfers"])
    except (KeyError, ValueError):
        raise CannotRun(f"cannot parse the reset line {found['RESET']}")
    if lead != LEAD_PS:
        raise CannotRun(f"ahb_hresetn fell {lead} ps before the core_clk edge, not {LEAD_PS} ps")
    if transfers % 2 == 0:
        raise CannotRun(f"{transfers} transfers before the reset leave the toggles at 0, so no repeat can show")
    return found


def judge(ready, results):
    problems = []
    if ready["done"] != "1":
        problems.append(f"STATUS.core_ready did not read 1 in {ready['reads']} reads after the AHB reset")
    for name, (label, expected) in EXPECTED.items():
        fields = results[name]
        if fields.get("done") != "1":
            problems.append(f"{label}: STATUS.mem_done never read 1")
        elif fields.get("resp") != "0":
            problems.append(f"{label}: the read received ERROR")
        elif fields.get("data") != f"{expected:08x}":
            problems.append(f"{label} reads {fields.get('data')}, not {expected:08x}")
    repeated = (results["word6"].get("data") == f"{EXPECTED['word5'][1]:08x}"
                and results["mem_addr"].get("data") == f"{EXPECTED['mem_addr'][1] + 1:08x}")
    if repeated:
        problems.append("the last register write was repeated (MEM_CMD = 3 again, on word 6)")
    return problems


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def run_order(order, text, flops, args, work, deadline):
    delays = [index * args.step_ps for index in range(len(flops))]
    if order == "reversed":
        delays.reverse()
    print(f"\norder {order}")
    print(f"  {'Flop':<10} {'Q':<44} {'RESET_B delay (ps)':>18}")
    for flop, delay in zip(flops, delays):
        print(f"  {flop['instance']:<10} {flop['q']:<44} {delay:>18}")

    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "vrx_slice_skewed.v"
    state = work / "link_skew_state.v"
    skewed_netlist(text, flops, delays, args.reset_net, netlist)
    state_module(text, flops, state)
    found = parse(simulate(netlist, args.tile_netlist, state, work, deadline))

    reset = found["RESET"]
    ready = found["READY"]
    print(f"  ahb_hresetn fell at {reset['asserted']} ns, {LEAD_PS} ps before the core_clk edge, "
          f"after {reset['transfers']} transfers")
    for line in found["STATE"]:
        print(f"  {line}")
    print(f"  STATUS after the release: {ready['reads']} reads, {ready['errors']} ERROR, {ready['wait']} wait "
          f"states in the last, core_ready {'1' if ready['done'] == '1' else 'never 1'}")
    print(f"  {'Read':<10} {'Value':<10} {'Expected':<10} Response")
    for name, (label, expected) in EXPECTED.items():
        fields = found["RESULT"][name]
        response = {"0": "OKAY", "1": "ERROR"}.get(fields.get("resp"), "none")
        print(f"  {label:<10} {fields.get('data', '-'):<10} {expected:08x}   {response}")

    problems = judge(ready, found["RESULT"])
    for problem in problems:
        print(f"  FAIL  {order}: {problem}")
    if (found["verdict"] == "PASS") == bool(problems):
        raise CannotRun(f"the bench says {found['verdict']}, the script finds {len(problems)} problems")
    return problems


def check(args):
    start = time.monotonic()
    deadline = start + args.timeout
    needed = [BENCH, args.slice_netlist, args.tile_netlist, *CELL_MODELS, *RAM_MODELS]
    absent = [str(path) for path in needed if not path.is_file()]
    if absent:
        raise CannotRun("missing " + ", ".join(absent))

    netlist = args.slice_netlist
    if args.case:
        netlist = bad_input(args.case, netlist, args.work)
    text = netlist.read_text()
    flops = reset_flops(text, args.reset_net)
    print(f"{len(flops)} flip-flops take RESET_B from {args.reset_net} in {netlist}")

    failed = {}
    for order in ("forward", "reversed"):
        problems = run_order(order, text, flops, args, args.work / order, deadline)
        if problems:
            failed[order] = len(problems)

    summary = ", ".join(f"{order} {count} problems" for order, count in failed.items()) or "both orders"
    print(f"\nlink_skew: {'FAIL' if failed else 'PASS'} ({summary}, {time.monotonic() - start:.0f} s)")
    return FAILED if failed else PASSED


# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
def read_case(path):
    case = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            key, _, value = line.partition("=")
            case[key.strip()] = " ".join(shlex.split(value))
    if set(case) != {"patch", "expect"}:
        raise CannotRun(f"{path} must give exactly patch and expect, not {', '.join(sorted(case)) or 'nothing'}")
    return case


def bad_input(path, netlist, work):
    script = ROOT / read_case(path)["patch"]
    if not script.is_file():
        raise CannotRun(f"missing {script}")
    work.mkdir(parents=True, exist_ok=True)
    patched = work / "vrx_slice_bad.v"
    result = subprocess.run(["sed", "-f", str(script), str(netlist)], capture_output=True, text=True)
    if result.returncode:
        raise CannotRun(f"sed -f {script} failed: {result.stderr.strip()}")
    if result.stdout == netlist.read_text():
        raise CannotRun(f"{script} changes nothing in {netlist}")
    patched.write_text(result.stdout)
    print(f"bad input {path.name}: {script.name} applied to the slice netlist")
    return patched


def selftest(args):
    cases = sorted(CASES.glob("*.case"))
    if not cases:
        raise CannotRun(f"no cases in {CASES}")
    rejected = 0
    for path in cases:
        expect = read_case(path)["expect"]
        work = args.work / "selftest" / path.stem
        work.mkdir(parents=True, exist_ok=True)
        command = [sys.executable, Path(__file__).resolve(), "--case", path, "--work", work,
                   "--slice-netlist", args.slice_netlist, "--tile-netlist", args.tile_netlist,
                   "--reset-net", args.reset_net, "--timeout", args.timeout]
        status, text = run(command, work / "selftest.log", args.timeout + 15)
        hits = [line.strip() for line in text.splitlines() if expect in line]
        name = path.relative_to(ROOT)
        if status == FAILED and hits:
            print(f"{name}: rejected as expected: {hits[0]}")
            rejected += 1
        else:
            outcome = {PASSED: "the check passed a bad input", CANNOT_RUN: "the check could not run on the bad input"}
            print(f"{text}\n{name}: {outcome.get(status, f'failed, but without {expect!r}')}")
    print(f"link_skew selftest: {rejected} passed, {len(cases) - rejected} failed")
    return PASSED if rejected == len(cases) else FAILED


def main():
    parser = argparse.ArgumentParser(description="Gate-level check that an AHB reset repeats no register write.")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--selftest", action="store_true", help="every case in tests/cases/link_skew must fail")
    mode.add_argument("--case", type=Path, help="one bad input, on which the check must fail")
    parser.add_argument("--slice-netlist", type=Path, default=ROOT / "build/vrx_slice/1_synth.v",
                        help="synthesized top, tiles as black boxes")
    parser.add_argument("--tile-netlist", type=Path, default=ROOT / "build/vrx_tile/1_synth.v",
                        help="synthesized tile")
    parser.add_argument("--reset-net", default=RESET_NET, help="asynchronous link reset of the core side")
    parser.add_argument("--step-ps", type=int, default=30, help="delay step between the cleared flops")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for both orders together")
    parser.add_argument("--work", type=Path, default=ROOT / "build/link_skew")
    args = parser.parse_args()
    for key, value in vars(args).items():
        if isinstance(value, Path):
            setattr(args, key, value.resolve())
    args.reset_net = args.reset_net.strip()

    try:
        return selftest(args) if args.selftest else check(args)
    except (CannotRun, OSError) as problem:
        print(f"link_skew: cannot run: {problem}")
        return CANNOT_RUN
    except Exception:
        traceback.print_exc()
        print("link_skew: cannot run: the script stopped on an error")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
