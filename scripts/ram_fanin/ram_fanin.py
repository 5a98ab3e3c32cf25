#!/usr/bin/env python3
# =============================================================================
# ram_fanin.py                 Reset sources in the fan-in of RAM pin registers
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
NETLIST = Path("build/vrx_slice/1_synth.v")
CASES = Path("tests/cases/ram_fanin")
RAM_PREFIX = "RM_IHPSG13_"
HARDENED = {"vrx_tile": Path("rtl/vrx_tile.sv")}

# Address, data, mask and enable inputs of the single-port macros
RAM_PINS = ("A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN")

# Inputs of a sequential cell that a traversal leaves alone
CLOCK_PINS = ("CLK", "GATE", "GATE_N")

PASSED, FAILED, CANNOT_RUN = 0, 1, 2


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
def liberty_path():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    return pdk / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def read_liberty(path):
    """Pin directions, and the asynchronous pins of every sequential cell."""
    if not path.is_file():
        raise CannotRun(f"no Liberty file {path}")
    cells = {}
    name = None
    pin = None
    for line in path.read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            name = found.group(1)
            cells[name] = {"inputs": set(), "outputs": set(), "sequential": False, "async": set()}
            pin = None
            continue
        if name is None:
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if found and pin:
            cells[name]["inputs" if found.group(1) == "input" else "outputs"].add(pin)
            continue
        if re.match(r"\s*(ff|latch)\s*\(", line):
            cells[name]["sequential"] = True
            continue
        found = re.match(r"\s*(clear|preset)\s*:\s*\"!?(\w+)\"", line)
        if found:
            cells[name]["async"].add(found.group(2))
    if not cells:
        raise CannotRun(f"no cell read from {path}")
    return cells


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[(){},;.=\[\]:]")


def net_list(text):
    """Bits of a connection: a net, a bit select, a constant or a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise CannotRun(f"unparsed connection {text}")
        bits = []
        for part in split_top(text[1:-1]):
            bits += net_list(part)
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", text)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3)
        if constant.group(2) == "h":
            digits = "".join(f"{int(d, 16):04b}" if d not in "xXzZ" else d * 4 for d in digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"const:{d}" for d in digits]
    if re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?", text):
        return [normal(text)]
    raise CannotRun(f"unparsed connection {text}")


def split_top(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path, cells):
    """Instances of the top module: type, and pin to net bits."""
    if not path.is_file():
        raise CannotRun(f"no netlist {path}")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, flags=re.M)
    if len(modules) != 1:
        raise CannotRun(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    instances = {}
    aliases = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign "):
            found = re.fullmatch(r"assign (.+?) = (.+)", statement)
            if not found:
                raise CannotRun(f"unparsed statement: {statement[:120]}")
            left, right = net_list(found.group(1)), net_list(found.group(2))
            if len(left) != len(right):
                raise CannotRun(f"unequal widths: {statement[:120]}")
            aliases += list(zip(left, right))
            continue
        found = re.fullmatch(r"(\S+) (\\\S+ |\S+) ?\((.*)\)", statement)
        if not found:
            raise CannotRun(f"unparsed statement: {statement[:120]}")
        kind, name, ports = found.group(1), normal(found.group(2)), found.group(3)
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", ports):
            pins[pin] = net_list(connection) if connection.strip() else []
        instances[name] = (kind, pins)
    return instances, aliases


def module_outputs(path):
    """Output ports of a hardened level, from its RTL header."""
    if not path.is_file():
        raise CannotRun(f"no RTL {path}")
    header = path.read_text().split(");", 1)[0]
    outputs = re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", header)
    if not outputs:
        raise CannotRun(f"{path}: no output port read")
    return set(outputs)


# -----------------------------------------------------------------------------
# Graph
# -----------------------------------------------------------------------------
class Design:
    def __init__(self, instances, aliases, cells):
        self.instances = instances
        self.cells = cells
        self.parent = {}
        for left, right in aliases:
            self.union(left, right)
        self.driver = {}
        self.hardened = {kind: module_outputs(ROOT / path) for kind, path in HARDENED.items()}
        for name, (kind, pins) in instances.items():
            outputs = self.outputs_of(name, kind, pins)
            for pin in outputs:
                for bit, net in enumerate(reversed(pins.get(pin, []))):
                    self.driver[self.find(net)] = (name, pin, bit)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def outputs_of(self, name, kind, pins):
        if kind in self.cells:
            return self.cells[kind]["outputs"]
        if kind.startswith(RAM_PREFIX):
            return [pin for pin in pins if pin.endswith("DOUT")]
        if kind not in self.hardened:
            raise CannotRun(f"instance {name} of unknown type {kind}")
        return self.hardened[kind]

    def is_register(self, name):
        kind = self.instances[name][0]
        return kind in self.cells and self.cells[kind]["sequential"]

    def async_pins(self, name):
        """Asynchronous clear or set pins that are not tied inactive."""
        kind, pins = self.instances[name]
        live = []
        for pin in sorted(self.cells[kind]["async"]):
            nets = pins.get(pin, [])
            if not nets:
                continue
            source = self.source(nets[0])
            if source == "const:1":
                continue
            live.append(pin)
        return live

    def source(self, net):
        net = self.find(net)
        if net.startswith("const:"):
            return net
        driver = self.driver.get(net)
        if driver is None:
            return net
        name = driver[0]
        kind = self.instances[name][0]
        if kind.startswith("sg13g2_tiehi"):
            return "const:1"
        if kind.startswith("sg13g2_tielo"):
            return "const:0"
        return net

    def fanin(self, nets):
        """Registers, macros, hardened instances and ports behind nets, through gates."""
        starts = set()
        seen = set()
        stack = [self.find(net) for net in nets]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("const:"):
                continue
            driver = self.driver.get(net)
            if driver is None:
                starts.add(("port", net))
                continue
            name = driver[0]
            kind, pins = self.instances[name]
            if kind.startswith("sg13g2_tie"):
                continue
            if kind in self.cells and not self.cells[kind]["sequential"]:
                for pin in self.cells[kind]["inputs"]:
                    stack += [self.find(bit) for bit in pins.get(pin, [])]
                continue
            if kind in self.cells:
                starts.add(("register", name))
            elif kind.startswith(RAM_PREFIX):
                starts.add(("macro", name))
            else:
                starts.add(("hardened", name))
        return starts

    def register_inputs(self, name):
        kind, pins = self.instances[name]
        nets = []
        for pin in self.cells[kind]["inputs"]:
            if pin in CLOCK_PINS:
                continue
            nets += pins.get(pin, [])
        return nets

    def label(self, name):
        kind, pins = self.instances[name]
        outputs = [pin for pin in self.cells.get(kind, {}).get("outputs", []) if pins.get(pin)]
        for pin in sorted(outputs):
            net = self.find(pins[pin][0])
            if not net.startswith("_"):
                return f"{net} ({name})"
        return name


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def check(netlist, liberty):
    cells = read_liberty(liberty)
    instances, aliases = read_netlist(netlist, cells)
    design = Design(instances, aliases, cells)
    rams = sorted(name for name, (kind, _) in instances.items() if kind.startswith(RAM_PREFIX))
    if not rams:
        raise CannotRun(f"{netlist}: no RAM macro")

    pin_registers = defaultdict(set)
    for ram in rams:
        pins = instances[ram][1]
        for pin in RAM_PINS:
            if pin not in pins:
                raise CannotRun(f"{ram}: no pin {pin}")
            for start in design.fanin(pins[pin]):
                if start[0] != "register":
                    raise CannotRun(f"{ram}/{pin} is driven by a {start[0]} {start[1]}, not a register")
                pin_registers[start[1]].add(f"{ram}/{pin}")

    faults = []
    for register in sorted(pin_registers):
        for pin in design.async_pins(register):
            faults.append(f"pin register {design.label(register)} has {pin} live")
        sources = design.fanin(design.register_inputs(register))
        for kind, name in sorted(sources):
            if kind == "register":
                for pin in design.async_pins(name):
                    faults.append(f"{design.label(name)}: {pin} live, into pin register {design.label(register)}")
            elif kind == "hardened":
                faults.append(f"{name}: output of a hardened instance, reset not known, into pin register "
                              f"{design.label(register)}")

    return rams, pin_registers, faults


def report(netlist, liberty, limit):
    rams, pin_registers, faults = check(netlist, liberty)
    print(f"ram_fanin: {netlist}: {len(rams)} RAM macros, {len(pin_registers)} pin registers")
    sources = sorted({fault.split(":")[0] for fault in faults if "into pin register" in fault})
    for line in sources[:limit]:
        print(f"  source {line}")
    if len(sources) > limit:
        print(f"  ... {len(sources) - limit} more sources")
    for fault in faults:
        if "into pin register" not in fault:
            print(f"  {fault}")
    if faults:
        print(f"ram_fanin: FAIL, {len(faults)} faults from {len(sources)} sources")
        return FAILED
    print("ram_fanin: PASS, every register in the pin registers' fan-in changes only at clock edges")
    return PASSED


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
def selftest(liberty):
    """The base netlist must pass, and each edit of it give the verdict its name starts with."""
    base = ROOT / CASES / "base.v"
    edits = sorted((ROOT / CASES).glob("*.sed"))
    if not base.is_file() or not edits:
        raise CannotRun(f"no base netlist or no edit in {CASES}")
    status = PASSED
    with tempfile.TemporaryDirectory() as work:
        cases = [(base, PASSED)]
        for edit in edits:
            netlist = Path(work) / f"{edit.stem}.v"
            result = subprocess.run(["sed", "-f", str(edit), str(base)], capture_output=True, text=True)
            if result.returncode or result.stdout == base.read_text():
                raise CannotRun(f"{edit.name} does not change {base.name}")
            netlist.write_text(result.stdout)
            cases.append((netlist, {"pass": PASSED, "fail": FAILED, "cannot": CANNOT_RUN}[edit.name.split("_")[0]]))
        for netlist, expected in cases:
            try:
                got = PASSED if not check(netlist, liberty)[2] else FAILED
            except CannotRun:
                got = CANNOT_RUN
            verdict = "ok" if got == expected else "WRONG"
            print(f"ram_fanin selftest: {netlist.stem}: got {got}, expected {expected}: {verdict}")
            if got != expected:
                status = FAILED
    print(f"ram_fanin selftest: {'PASS' if status == PASSED else 'FAIL'}")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=ROOT / NETLIST)
    parser.add_argument("--liberty", type=Path, default=liberty_path())
    parser.add_argument("--limit", type=int, default=40)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        if args.selftest:
            return selftest(args.liberty)
        return report(args.netlist, args.liberty, args.limit)
    except CannotRun as error:
        print(f"ram_fanin: CANNOT RUN: {error}")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
