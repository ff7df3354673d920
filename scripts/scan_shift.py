#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CHAINS = 8
CLOCKS = ("clk", "clk_cfg")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

TOKEN = re.compile(
    r"""\\(?P<escaped>\S+)\s?
      | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
      | (?P<number>\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<symbol>[()\[\]{}:;,.=\#])
      | (?P<space>\s+|//[^\n]*|/\*.*?\*/)
      | (?P<other>.)""",
    re.X | re.S,
)


class ShiftError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise ShiftError(f"unexpected character {match.group()!r} in the netlist")
        value = match.group(kind)
        if kind == "escaped":
            yield "name", "\\" + value
        else:
            yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise ShiftError("netlist ends early")
        item = self.items[self.index]
        self.index += 1
        if expected is not None and item[1] != expected:
            raise ShiftError(f"netlist: expected {expected!r}, found {item[1]!r}")
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def bounds(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        self.take()
        if kind == "constant":
            size, literal = value.lower().split("'")
            size = int(size) if size else 1
            literal = literal.lstrip("s")
            if literal.startswith("b"):
                digits = literal[1:].replace("_", "").rjust(size, "0")[-size:]
                return [f"'b{digit}" for digit in digits]
            return ["'" + literal] * size
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        if value in module.widths:
            msb, lsb = module.widths[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [value]

    def modules(self):
        found = {}
        while self.index < len(self.items):
            kind, value = self.take()
            if value != "module":
                continue
            module = Module(self.take()[1])
            self.skip_statement()
            while True:
                kind, value = self.take()
                if value == "endmodule":
                    break
                if value in ("input", "output", "inout"):
                    if self.peek()[1] in ("wire", "reg", "logic"):
                        self.take()
                    width = self.bounds()
                    while True:
                        name = self.take()[1]
                        module.ports[name] = value
                        if width:
                            module.widths[name] = width
                        if self.take()[1] == ";":
                            break
                elif value in ("wire", "reg", "supply0", "supply1"):
                    width = self.bounds()
                    while True:
                        name = self.take()[1]
                        if width:
                            module.widths[name] = width
                        if self.take()[1] == ";":
                            break
                elif value == "assign":
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    module.assigns += zip(left, right)
                elif kind == "name":
                    name = self.take()[1]
                    pins = {}
                    self.take("(")
                    while self.peek()[1] == ".":
                        self.take(".")
                        pin = self.take()[1]
                        self.take("(")
                        pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                        self.take(")")
                        if self.peek()[1] == ",":
                            self.take(",")
                    self.take(")")
                    self.take(";")
                    module.instances.append((value, name, pins))
                else:
                    self.skip_statement()
            found[module.name] = module
        return found


def run(step, command, log, timeout, cwd):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise ShiftError(f"{step} could not start: {error}")

        # the compiler jobs under verilator go with it, so the whole process group is stopped
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ShiftError(f"{step} timed out after {timeout} s, see {log}")
    if returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise ShiftError(f"{step} exited with {returncode}, see {log}\n" + "\n".join(tail))
    print(f"{step}: {time.monotonic() - start:.1f} s")


def trace_chains(top):
    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in top.assigns:
        if not right.startswith("'"):
            alias[root(left)] = root(right)

    loads = {}
    outputs = {}
    for cell, name, pins in top.instances:
        for pin, nets in pins.items():
            if len(nets) != 1:
                continue
            net = root(nets[0])
            if cell.startswith("SDFH") and pin == "SI" or PASS_THROUGH.match(cell) and pin == "A":
                loads.setdefault(net, []).append((cell, name, pin))
            if cell.startswith("SDFH") and pin in ("Q", "QN") or PASS_THROUGH.match(cell) and pin == "Y":
                outputs[name] = (net, pin)
    ports = {}
    for k in range(CHAINS):
        ports.setdefault(root(f"scan_out[{k}]"), []).append(f"scan_out[{k}]")

    def scan_loads(net):
        found = []
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            found += [("port", port, inversions) for port in ports.get(net, [])]
            for cell, name, pin in loads.get(net, []):
                if pin == "SI":
                    found.append(("flop", name, inversions))
                elif name in outputs:
                    pending.append((outputs[name][0], inversions + cell.startswith("INV")))
        return found

    chains = []
    chained = set()
    for k in range(CHAINS):
        net = root(f"scan_in[{k}]")
        where = f"scan_in[{k}]"
        flops = []
        parity = 0
        problem = None
        while problem is None:
            found = scan_loads(net)
            if len(found) != 1:
                problem = f"{where} feeds {len(found)} scan loads"
                break
            kind, name, inversions = found[0]
            parity ^= inversions & 1
            if kind == "port":
                if name != f"scan_out[{k}]":
                    problem = f"chain ends on {name}"
                break
            if name in chained or name not in outputs:
                problem = f"{name} repeats or has no output"
                break
            chained.add(name)
            flops.append(name)
            net, pin = outputs[name]
            parity ^= pin == "QN"
            where = name
        chains.append((flops, parity, problem))
    scan_flops = {name for cell, name, pins in top.instances if cell.startswith("SDFH")}
    return chains, scan_flops - chained


def cell_models(cells, platform, work, timeout):
    used = {re.search(r"_ASAP7_75t_([A-Z]+)$", cell) for cell in cells}
    thresholds = sorted({THRESHOLDS.get(match.group(1), "") for match in used if match})
    libraries = []
    for threshold in thresholds:
        libraries += sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{threshold}_TT_nldm_*.lib*"))
    libraries = [library for library in libraries if "FAKE" not in library.name]
    if not libraries:
        raise ShiftError(f"no Liberty files for {', '.join(thresholds) or 'the cells'} under {platform}")

    # read_liberty leaves out cells without a function, such as the clock gates
    script = [f"read_liberty -ignore_miss_func -ignore_miss_data_latch {library}" for library in libraries]
    script.append(f"write_verilog -noattr {work / 'liberty_models.v'}")
    (work / "models.ys").write_text("\n".join(script) + "\n")
    run("cell models", ["yosys", "-q", "-s", "models.ys"], work / "models.log", timeout, work)

    modules = {}
    text = (work / "liberty_models.v").read_text()
    for match in re.finditer(r"^module (\S+?)\(.*?^endmodule\n", text, re.M | re.S):
        modules[match.group(1)] = match.group(0)
    return modules


def clock_gate_model(cell):
    return f"""module {cell} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def testbench(top, cycles):
    connections = []
    for port, direction in top.ports.items():
        if port in CLOCKS + ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({{{width(top, port)}{{1'b0}}}})")
        else:
            connections.append(f".{port}()")
    joined = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg clk_cfg = 1'b0;
  reg scan_en = 1'b1;
  reg [{CHAINS - 1}:0] scan_in = 0;
  wire [{CHAINS - 1}:0] scan_out;
  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer log;

  {top.name} dut (
    {joined}
  );

  // scan_out is sampled before each rising edge, after the previous shift has settled
  initial begin
    $readmemb("pattern.mem", pattern);
    log = $fopen("scan_out.mem", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #2 $fwrite(log, "%b\\n", scan_out);
      #3 clk = 1'b1;
      clk_cfg = 1'b1;
      #5 clk = 1'b0;
      clk_cfg = 1'b0;
    end
    $fclose(log);
    $finish;
  end
endmodule
"""


def width(module, port):
    if port not in module.widths:
        return 1
    msb, lsb = module.widths[port]
    return abs(msb - lsb) + 1


def main():
    platform_default = os.environ.get("PLATFORM_DIR") or str(
        Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", default="pmx")
    parser.add_argument("--work", type=Path, default=PROJECT / "build" / "scan_shift")
    parser.add_argument("--platform", type=Path, default=Path(platform_default))
    parser.add_argument("--macro-model", type=Path, default=PROJECT / "tb" / "fakeram7_64x256.sv")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds per step")
    args = parser.parse_args()

    for tool in ("yosys",) + (("verilator",) if args.simulator == "verilator" else ("iverilog", "vvp")):
        if shutil.which(tool) is None:
            raise ShiftError(f"{tool} not found")
    for path in (args.netlist, args.macro_model):
        if not path.is_file():
            raise ShiftError(f"{path} not found")
    netlist = args.netlist.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_out.mem", "pattern.mem"):
        (work / stale).unlink(missing_ok=True)

    # netlist and chains
    start = time.monotonic()
    modules = Parser(netlist.read_text()).modules()
    if args.top not in modules:
        raise ShiftError(f"module {args.top} not in {netlist}")
    top = modules[args.top]
    for port in CLOCKS + ("scan_en", "scan_in", "scan_out"):
        if port not in top.ports:
            raise ShiftError(f"{args.top} has no port {port}")
    chains, unchained = trace_chains(top)
    print(f"netlist: {len(top.instances)} cells, {time.monotonic() - start:.1f} s")
    lengths = [len(flops) for flops, parity, problem in chains if problem is None]
    if not lengths:
        for k, (flops, parity, problem) in enumerate(chains):
            print(f"chain {k}: broken after {len(flops)} flops, {problem}: FAIL")
        print("scan shift: FAIL, no chain runs from scan_in to scan_out")
        return 1

    # models
    cells = {cell for cell, name, pins in top.instances}
    liberty = cell_models(cells, args.platform, work, args.timeout)
    macro_name = args.macro_model.stem
    models = []
    for cell in sorted(cells):
        if cell in liberty:
            models.append(liberty[cell])
        elif cell.startswith("ICG"):
            models.append(clock_gate_model(cell))
        elif cell == macro_name:
            continue
        elif all(not pins for kind, name, pins in top.instances if kind == cell):
            models.append(f"module {cell} ();\nendmodule\n")
        else:
            raise ShiftError(f"no model for cell {cell}")
    (work / "cell_models.v").write_text("\n".join(models))

    # stimulus
    pattern_length = max(lengths) + 64
    cycles = pattern_length + max(lengths)
    generator = random.Random(args.seed)
    stimulus = [[generator.getrandbits(1) for cycle in range(cycles)] for k in range(CHAINS)]
    with open(work / "pattern.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[k][cycle]) for k in reversed(range(CHAINS))) + "\n")
    (work / "scan_shift_tb.v").write_text(testbench(top, cycles))

    # simulation
    sources = [str(work / "scan_shift_tb.v"), str(work / "cell_models.v"), str(args.macro_model.resolve()),
               str(netlist)]
    if args.simulator == "verilator":
        build = ["verilator", "--binary", "-O1", "--top-module", "scan_shift_tb", "-Wno-fatal",
                 "-Wno-lint", "-Wno-style", "--x-assign", "fast", "--x-initial", "fast",
                 "--threads", "1", "-j", str(args.threads), "--output-split", "4000", "--Mdir", "obj",
                 "-CFLAGS", "-O1", "-o", "scan_shift"] + sources
        run("verilator build", build, work / "build.log", args.timeout, work)
        run("simulation", [str(work / "obj" / "scan_shift")], work / "simulation.log", args.timeout, work)
    else:
        build = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp"] + sources
        run("icarus build", build, work / "build.log", args.timeout, work)
        run("simulation", ["vvp", "-n", "scan_shift.vvp"], work / "simulation.log", args.timeout, work)

    # compare
    output = work / "scan_out.mem"
    if not output.is_file():
        raise ShiftError(f"{output} not written")
    lines = output.read_text().split()
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise ShiftError(f"{output} holds {len(lines)} lines, {cycles} expected")
    failures = 0
    for k, (flops, parity, problem) in enumerate(chains):
        label = f"chain {k}"
        if problem is not None:
            failures += 1
            print(f"{label}: broken after {len(flops)} flops, {problem}: FAIL")
            continue
        length = len(flops)
        wrong = []
        for cycle in range(length, length + pattern_length):
            expected = str(stimulus[k][cycle - length] ^ parity)
            if lines[cycle][CHAINS - 1 - k] != expected:
                wrong.append(cycle)
        if wrong:
            failures += 1
            print(f"{label}: {length} flops, {len(wrong)} of {pattern_length} bits wrong, "
                  f"first at cycle {wrong[0]}: FAIL")
        else:
            inversion = "inverted" if parity else "not inverted"
            print(f"{label}: {length} flops, {pattern_length} bits match, output {inversion}: PASS")
    if unchained:
        failures += 1
        print(f"{len(unchained)} scan flops in no chain, for example {sorted(unchained)[0]}: FAIL")

    flops = sum(len(chain[0]) for chain in chains)
    if failures:
        print(f"scan shift: FAIL, {failures} of {CHAINS + 1} checks failed")
        return 1
    print(f"scan shift: PASS, {CHAINS} chains, {flops} flops, {cycles} cycles")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ShiftError as error:
        print(f"scan shift: FAIL, {error}")
        sys.exit(2)
