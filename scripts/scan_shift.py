#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import subprocess
import sys
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_FILES = ("SIMPLE", "AO", "OA", "INVBUF")


class CheckError(Exception):
    pass


# NETLIST READER
# Reads the flat structural Verilog that write_verilog gives: ports, wires,
# cell instances with named pins and plain assigns. Nets are kept as bit
# names, "bus[3]" for a bus bit and the escaped "\name[3] " as "name[3]".
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # (name, direction, msb, lsb), lsb None for a scalar
        self.ranges = {}
        self.instances = []       # (master, name, {pin: [bits, msb first]})
        self.assigns = []


def identifier(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def constant_bits(token):
    width, value = token.split("'")
    number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
    return ["1'b" + digit for digit in format(number, "0%db" % int(width))[-int(width):]]


def expand(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError("netlist: expected %r, found %r near token %d" % (expected, token, self.position))
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = identifier(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return expand(name, high, low)
            self.take("]")
            return ["%s[%d]" % (name, high)]
        if name in module.ranges:
            return expand(name, *module.ranges[name])
        return [name]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(identifier(self.take()))
            while self.take() != ";":
                pass
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                msb, lsb = self.range()
                while True:
                    name = identifier(self.take())
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if token != "wire":
                        module.ports.append((name, token, msb, lsb))
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                master = identifier(token)
                if self.peek() == "#":
                    raise CheckError("netlist: parameterised instance of %s" % master)
                name = identifier(self.take())
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = identifier(self.take())
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))


def read_netlist(path):
    with open(path) as file:
        return Parser(file.read()).modules()


# CELL LIBRARY
# The kit's combinational models are used as they are, less their UDP tables
# and specify blocks, which Verilator cannot take. They exist only for RVT,
# so each is renamed for the threshold voltages that the netlists use.
class Library:
    def __init__(self, cell_dir):
        self.models = {}          # master in R form: model text
        self.directions = {}      # master in R form: {pin: direction}
        self.kinds = {}           # master in R form: buffer or inverter
        for group in KIT_FILES:
            for path in glob.glob(os.path.join(cell_dir, "asap7sc7p5t_%s_RVT_*.v" % group)):
                self.read_kit(path)
        for path in glob.glob(os.path.join(cell_dir, "asap7sc7p5t_SEQ_RVT_*.v")):
            self.read_kit(path, directions_only=True)
        self.read_kit(os.path.join(cell_dir, "dff.v"))
        for path in glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")):
            self.read_kit(path)

    def read_kit(self, path, directions_only=False):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.group(1), match.group(2)
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\b([^;\n]*)", body, flags=re.M):
                names = re.sub(r"\blogic\b|\breg\b|\[[^\]]*\]|\)", " ", names)
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin:
                        pins[pin] = direction
            self.directions[name] = pins
            if directions_only:
                continue
            if name not in self.models:
                self.models[name] = "module %s%s endmodule\n" % (name, body)
            gates = re.findall(r"^\s*(\w+)\s*\(([^)]*)\)\s*;", body, flags=re.M)
            if len(gates) == 1 and gates[0][0] in ("buf", "not"):
                if [pin.strip() for pin in gates[0][1].split(",")] == ["Y", "A"]:
                    self.kinds[name] = "buffer" if gates[0][0] == "buf" else "inverter"

    @staticmethod
    def base(master):
        return re.sub(r"_ASAP7_75t_(L|R|SL)$", "_ASAP7_75t_R", master)

    def model_name(self, master):
        base = self.base(master)
        if base in self.models:
            return base
        smallest = re.sub(r"x[0-9p]+[A-Za-z]*_ASAP7_75t_R$", "x1_ASAP7_75t_R", base)
        if smallest in self.models:
            return smallest
        return None

    def direction(self, master, pin):
        return self.directions.get(self.base(master), {}).get(pin)

    def is_scan_flop(self, master):
        pins = self.directions.get(self.base(master), {})
        return pins.get("SI") == "input" and pins.get("SE") == "input" and pins.get("QN") == "output"

    def kind(self, master):
        return self.kinds.get(self.base(master))

    def write(self, masters, empty, path):
        with open(path, "w") as file:
            for master in sorted(masters):
                model = self.models[self.model_name(master)]
                file.write(re.sub(r"^module\s+\w+", "module " + master, model) + "\n")
            for master in sorted(empty):
                file.write("module %s;\nendmodule\n" % master)


# CHAIN TRACE
# Each chain is followed backwards from its scan_out bit through buffers,
# inverters, scan flops (SI to QN, which inverts) and hardened blocks, whose
# own chains were traced before, until a scan_in bit is reached.
class Design:
    def __init__(self, module, library, blocks):
        self.library = library
        self.blocks = blocks
        self.drivers = {}
        for name, direction, msb, lsb in module.ports:
            if direction == "input":
                for bit in ([name] if lsb is None else expand(name, msb, lsb)):
                    self.drivers[bit] = ("port", bit, None)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.drivers[target] = ("assign", source, None)
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                if self.pin_direction(master, pin) != "output":
                    continue
                for index, net in enumerate(bits):
                    self.drivers[net] = ("cell", name, (master, self.pin_bit(master, pin, len(bits), index), pins))

    def pin_bit(self, master, pin, width, index):
        if master in self.blocks:
            msb, lsb = self.blocks[master]["ranges"].get(pin, (None, None))
            return pin if lsb is None else expand(pin, msb, lsb)[index]
        return pin if width == 1 else "%s[%d]" % (pin, width - 1 - index)

    def pin_direction(self, master, pin):
        if master in self.blocks:
            return self.blocks[master]["directions"].get(pin)
        return self.library.direction(master, pin)

    def pin_net(self, master, pins, pin_bit):
        name = pin_bit.split("[")[0]
        bits = pins.get(name, [])
        for index, net in enumerate(bits):
            if self.pin_bit(master, name, len(bits), index) == pin_bit:
                return net
        return None

    def trace(self, out_bit):
        net = out_bit
        elements = []
        inverters = 0
        seen = set()
        while True:
            if net is None:
                return None, "a chain pin is unconnected"
            if net.startswith("1'b"):
                return None, "tied to %s" % net
            if net in seen:
                return None, "loop at net %s" % net
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None, "net %s has no driver" % net
            kind, name, detail = driver
            if kind == "port":
                elements.reverse()
                return {"start": name, "elements": elements, "inverters": inverters}, None
            if kind == "assign":
                net = name
                continue
            master, pin, pins = detail
            if master in self.blocks:
                inner = self.blocks[master]["findings"].get(pin)
                if inner is None or inner["trace"] is None:
                    return None, "%s pin %s ends no traced chain of %s" % (name, pin, master)
                elements.append(("block", name, pin, inner))
                inverters += inner["trace"]["inverters"]
                net = self.pin_net(master, pins, inner["trace"]["start"])
            elif pin == "Y" and self.library.kind(master):
                inverters += self.library.kind(master) == "inverter"
                net = pins["A"][0] if pins.get("A") else None
            elif pin == "QN" and self.library.is_scan_flop(master):
                elements.append(("flop", name))
                inverters += 1
                net = pins["SI"][0] if pins.get("SI") else None
            else:
                return None, "net %s is driven by %s (%s) pin %s" % (net, name, master, pin)


def read_chains(path):
    chains = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"].replace("\\", "")))
    for chain, rows in chains.items():
        rows.sort()
        if [row[0] for row in rows] != list(range(len(rows))):
            raise CheckError("%s: chain %d has gaps in its positions" % (path, chain))
    return {chain: [row[1] for row in rows] for chain, rows in chains.items()}


# LEVEL CHECK
# Every scan_out bit is traced, its flops are held to the chain file in
# order, and each block on the way brings the finding of its own chain. The
# length that the bench expects is the one that the chain files list.
def check_level(module, library, blocks, chain_file):
    design = Design(module, library, blocks)
    chains = read_chains(chain_file)
    outputs = [port for port in module.ports if port[0] == "scan_out"]
    if not outputs or outputs[0][3] is None:
        raise CheckError("%s has no scan_out bus" % module.name)
    findings = {}
    for out_bit in expand("scan_out", outputs[0][2], outputs[0][3]):
        chain = int(out_bit[9:-1])
        listed = chains.get(chain, [])
        trace, problem = design.trace(out_bit)
        finding = {"trace": trace, "problems": [], "listed": len(listed), "inverted": None, "blocks": []}
        findings[out_bit] = finding
        if trace is None:
            finding["problems"].append("no path from scan_in, " + problem)
            continue
        finding["inverted"] = trace["inverters"] % 2
        if trace["start"] != "scan_in[%d]" % chain:
            finding["problems"].append("starts at %s" % trace["start"])
        own = [element[1] for element in trace["elements"] if element[0] == "flop"]
        if own != listed:
            finding["problems"].append("%d flops traced, %d listed in %s%s" % (
                len(own), len(listed), os.path.basename(chain_file),
                ", order differs" if len(own) == len(listed) else ""))
        for element in trace["elements"]:
            if element[0] == "block":
                _, instance, pin, inner = element
                finding["blocks"].append("%s %s" % (instance, pin))
                finding["listed"] += inner["listed"]
                finding["problems"] += ["%s: %s" % (instance, item) for item in inner["problems"]]
        if not trace["elements"]:
            finding["problems"].append("no flops")
    missing = sorted(set("scan_out[%d]" % chain for chain in chains) - set(findings))
    if missing:
        raise CheckError("%s lists chains without a scan_out bit: %s" % (chain_file, " ".join(missing)))

    # Scan flops outside every chain
    on_chains = {name for names in chains.values() for name in names}
    outside = [name for master, name, pins in module.instances
               if library.is_scan_flop(master) and name not in on_chains]
    return findings, outside


def sdc_settings(path):
    with open(path) as file:
        text = file.read()
    clocks = re.findall(r"create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", text)
    held = {port: value for value, port in
            re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", text)}
    if not clocks or held.get("scan_en") != "1" or held.get("test_mode", "1") != "1":
        raise CheckError("%s gives no clock, or not scan_en at 1, or test_mode at 0" % path)

    # The shift SDC leaves test_mode free for timing. The tester holds it at 1.
    held["test_mode"] = "1"
    return clocks, held


# BENCH FILES
# Clock ports all take the scan clock, and the pins that the shift
# constraints hold by case analysis are tied to their values.
def write_bench(work, module, findings, clocks, held):
    chains = [findings["scan_out[%d]" % chain] for chain in range(len(findings))]
    lengths = [finding["listed"] for finding in chains]
    inverted = [-1 if finding["inverted"] is None else finding["inverted"] for finding in chains]
    with open(os.path.join(work, "scan_shift_chains.svh"), "w") as file:
        file.write("localparam int CHAINS = %d;\n" % len(chains))
        file.write("localparam int LONGEST = %d;\n" % max(lengths))
        file.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        file.write("localparam int CHAIN_INVERTED [CHAINS] = '{%s};\n" % ", ".join(map(str, inverted)))

    lines = []
    connections = []
    drives = []
    for name, direction, msb, lsb in module.ports:
        width = 1 if lsb is None else abs(msb - lsb) + 1
        if name in clocks:
            connections.append(".%s(scan_clock)" % name)
        elif name in held:
            connections.append(".%s(1'b%s)" % (name, held[name]))
        elif name in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (name, name))
        elif direction == "input":
            lines.append("logic [%d:0] %s_random;" % (width - 1, name))
            connections.append(".%s(%s_random)" % (name, name))
            words = ", ".join(["$urandom"] * ((width + 31) // 32))
            drives.append("  %s_random = %d'({%s});" % (name, width, words))
        else:
            connections.append(".%s()" % name)
    lines += ["", "%s dut (\n  %s\n);" % (module.name, ",\n  ".join(connections)), ""]
    lines += ["task automatic drive_functional();"] + drives + ["endtask"]
    with open(os.path.join(work, "scan_shift_dut.svh"), "w") as file:
        file.write("\n".join(lines) + "\n")


def run(command, log, limit):
    with open(log, "w") as file:
        try:
            return subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s, see %s" % (os.path.basename(command[0]), limit, log))


def to_verilog(path, work, name):
    if not path.endswith(".odb"):
        return path
    netlist = os.path.join(work, name + ".v")
    script = os.path.join(work, name + "_write.tcl")
    with open(script, "w") as file:
        file.write("read_db {%s}\nwrite_verilog {%s}\n" % (path, netlist))
    if os.path.exists(netlist):
        os.remove(netlist)
    status = run(["openroad", "-no_init", "-threads", "1", "-exit", script], os.path.join(work, name + "_write.log"), 600)
    if status != 0 or not os.path.exists(netlist):
        raise CheckError("openroad could not write a netlist from %s" % path)
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--sram", default=os.path.join(ROOT, "rtl/macros/fakeregfile_32x46.sv"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()
    if bool(options.block_netlist) != bool(options.block_chains):
        raise CheckError("--block-netlist and --block-chains go together")

    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    library = Library(options.cells)
    library.read_kit(options.sram, directions_only=True)
    clocks, held = sdc_settings(options.sdc)

    # HARDENED BLOCK
    blocks = {}
    levels = []
    sources = []
    if options.block_netlist:
        path = to_verilog(os.path.abspath(options.block_netlist), work, "block")
        sources.append(path)
        for name, block in read_netlist(path).items():
            findings, outside = check_level(block, library, {}, options.block_chains)
            if outside:
                raise CheckError("%s: %d scan flops on no chain, first %s" % (name, len(outside), outside[0]))
            blocks[name] = {"findings": findings,
                            "directions": {port[0]: port[1] for port in block.ports},
                            "ranges": {port[0]: (port[2], port[3]) for port in block.ports}}
            levels.append(block)

    # LEVEL UNDER TEST
    path = to_verilog(os.path.abspath(options.netlist), work, "netlist")
    sources.append(path)
    modules = read_netlist(path)
    if len(modules) != 1:
        raise CheckError("%s holds %d modules, one is expected" % (path, len(modules)))
    module = list(modules.values())[0]
    levels.append(module)
    findings, outside = check_level(module, library, blocks, options.chains)
    print("scan shift %s: %d chains in %s, clocks %s, held %s" % (
        module.name, len(findings), os.path.basename(path), " ".join(clocks),
        " ".join("%s=%s" % item for item in sorted(held.items()))))

    # Physical-only cells have no pins and get empty modules.
    masters = set()
    empty = set()
    for level in levels:
        for master, name, pins in level.instances:
            if master in blocks or master in masters or master in empty or master == "fakeregfile_32x46":
                continue
            if library.model_name(master):
                masters.add(master)
            elif not any(pins.values()):
                empty.add(master)
            else:
                raise CheckError("no simulation model for %s (%s)" % (master, name))
    library.write(masters, empty, os.path.join(work, "cells.v"))
    write_bench(work, module, findings, clocks, held)

    # SIMULATION
    objects = os.path.join(work, "obj")
    build = ["verilator", "--binary", "--timing", "-j", str(options.jobs), "--build-jobs", str(options.jobs),
             "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "-CFLAGS", "-O1", "--top-module", "scan_shift_tb", "--Mdir", objects, "-I" + work,
             os.path.join(work, "cells.v"), options.sram] + sources + [os.path.join(ROOT, "tb", "scan_shift_tb.sv")]
    traced = time.time()
    if os.path.exists(os.path.join(objects, "Vscan_shift_tb")):
        os.remove(os.path.join(objects, "Vscan_shift_tb"))
    if run(build, os.path.join(work, "build.log"), 3600) != 0:
        raise CheckError("verilator build failed, see %s" % os.path.join(work, "build.log"))
    built = time.time()
    log = os.path.join(work, "simulation.log")
    status = run([os.path.join(objects, "Vscan_shift_tb"), "+verilator+seed+%d" % options.seed,
                  "+verilator+rand+reset+2"], log, 1800)
    simulated = time.time()
    with open(log) as file:
        bench = file.read()
    if status != 0 or "BENCH DONE" not in bench:
        raise CheckError("simulation did not finish, see %s" % log)
    results = {}
    for line in bench.splitlines():
        match = re.match(r"CHAIN (\d+) LENGTH (\d+) INVERTED (-?\d+) BITS (\d+) ERRORS (-?\d+) SEEN (-?\d+) (-?\d+)$", line)
        if match:
            results["scan_out[%s]" % match.group(1)] = [int(value) for value in match.groups()[1:]]

    # VERDICT
    failures = 0
    longest = max(finding["listed"] for finding in findings.values())
    for chain in range(len(findings)):
        finding = findings["scan_out[%d]" % chain]
        problems = list(finding["problems"])
        result = results.get("scan_out[%d]" % chain)
        if result is None:
            problems.append("no result from the bench")
        else:
            length, inverted, bits, errors, seen, seen_inverted = result
            if errors < 0:
                problems.append("parity unknown, bits not compared")
            elif errors > 0:
                problems.append("%d of %d bits wrong" % (errors, bits))
            if errors != 0 and seen >= 0:
                problems.append("pattern comes out after %d cycles%s" % (seen, " inverted" if seen_inverted else ""))
            elif errors != 0:
                problems.append("pattern not seen at any lag up to %d" % longest)
        failures += bool(problems)
        parity = {None: "parity unknown", 0: "non-inverting", 1: "inverting"}[finding["inverted"]]
        via = " via " + ", ".join(finding["blocks"]) if finding["blocks"] else ""
        print("%s chain %d length %d %s%s %s%s" % (
            module.name, chain, finding["listed"], parity, via, "FAIL" if problems else "PASS",
            " (" + "; ".join(problems) + ")" if problems else ""))
    if outside:
        failures += 1
        print("%s: %d scan flops on no chain, first %s FAIL" % (module.name, len(outside), outside[0]))
    print("times: netlists and trace %.0f s, build %.0f s, simulation %.1f s" % (
        traced - started, built - traced, simulated - built))
    if failures:
        print("SCAN SHIFT %s FAIL (%d of %d chains fail)" % (module.name, failures, len(findings)))
        return 1
    print("SCAN SHIFT %s PASS (%d chains)" % (module.name, len(findings)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print("SCAN SHIFT FAIL: %s" % error)
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print("SCAN SHIFT FAIL: %s" % error)
        sys.exit(1)
