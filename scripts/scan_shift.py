#!/usr/bin/env python3
import argparse
import functools
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CHAINS = 16
MARGIN = 512
SCAN_CELL = re.compile(r"^SDF([HL])x")
LATCH_CELL = re.compile(r"^D([HL])Lx")
BUFFER_CELL = re.compile(r"^(BUF|HB\d)")
INVERTING_CELL = re.compile(r"^(INV|NAND|NOR|AOI|OAI|XNOR)")
SHIFT_PORTS = {"scan_clk", "test_mode"}


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log, env=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} stopped with status {result.returncode}, see {log}")


def write_netlist(database, netlist, out):
    env = dict(os.environ, SCAN_DATABASE=str(database), SCAN_NETLIST=str(netlist))
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
         str(ROOT / "scripts" / "scan_netlist.tcl")], out / "netlist.log", env=env)


# cell models
# The kit's Verilog models cover every cell, but Verilator runs their flop tables as blocking
# updates, so a bit would pass two flops of a chain on one edge. Flops and latches are
# therefore taken from the kit's Liberty through Yosys, which gives non-blocking models, and
# are removed from the copies of the Verilog models.
def cell_models(out):
    cells = out / "cells"
    cells.mkdir(parents=True, exist_ok=True)
    models = []
    for flavour, vt in FLAVOURS.items():
        libraries = sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_SEQ_{vt}_TT_nldm_*.lib*"))
        if not libraries:
            fail(f"no sequential Liberty for {vt} in {KIT / 'lib' / 'NLDM'}")
        sequential = cells / f"sequential_{vt}.v"
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {libraries[0]}; "
             f"write_verilog -noattr {sequential}"], cells / f"sequential_{vt}.log",
            env=dict(os.environ, TMPDIR="/tmp"))
        models.append(sequential)
        replaced = set(re.findall(r"^module (\w+)\(", sequential.read_text(), re.M))

        for source in sorted((KIT / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v")):
            text = source.read_text().replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
            text = text.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
            text = re.sub(r"^module (\w+) .*?^endmodule\n",
                          lambda match: "" if match.group(1) in replaced else match.group(0),
                          text, flags=re.M | re.S)
            copy = cells / source.name.replace("_RVT_", f"_{vt}_")
            copy.write_text(text)
            models.append(copy)
    return models


def output_pins(models):
    outputs = {}
    for model in models:
        for name, body in re.findall(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", model.read_text(),
                                     re.M | re.S):
            pins = set()
            for declared in re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?([\w\s,]+);", body, re.M):
                pins.update(pin.strip() for pin in declared.split(","))
            outputs[name] = pins
    return outputs


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# netlist
# write_verilog gives one instance a statement, with named connections. Buses only reach the
# macros, which are not traced.
def parse_netlist(path):
    text = path.read_text()
    if not text.startswith("module ubd "):
        fail(f"{path} does not start with module ubd")
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)

    instances = {}
    assigns = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    body = text[text.index(";", text.index(");")) + 1:]
    for item in body.split(";"):
        item = item.strip()
        if not item or item.startswith(("wire", "input", "output", "endmodule")):
            continue
        if item.startswith("assign"):
            left, right = item[len("assign"):].split("=")
            assigns[net_name(left)] = net_name(right)
            continue
        match = statement.match(item)
        if not match:
            fail(f"cannot read netlist statement: {item[:120]}")
        cell, name, connections = match.groups()
        pins = {pin: net_name(net) for pin, net in connection.findall(connections) if "{" not in net}
        instances[net_name(name)] = (cell, pins)
    return ports, instances, assigns


# chains
# Each chain is read from its scan output back to its scan input through the SI pins. Buffers
# and inverters may sit between two flops; lockup latches pass their D.
class Netlist:
    def __init__(self, path, outputs):
        self.outputs = outputs
        self.ports, self.instances, self.assigns = parse_netlist(path)
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    self.drivers[net] = (name, pin)

    @functools.lru_cache(maxsize=None)
    def clock_sources(self, net):
        if net in self.assigns:
            return self.clock_sources(self.assigns[net])
        if net in self.ports:
            return frozenset({(net, 0)})
        if net not in self.drivers:
            return frozenset()
        name, _ = self.drivers[net]
        cell, pins = self.instances[name]
        if SCAN_CELL.match(cell) or LATCH_CELL.match(cell) or cell.startswith("DFF"):
            return frozenset()
        flip = 1 if INVERTING_CELL.match(cell) else 0
        if cell.startswith("ICG"):
            inputs = [pins["CLK"]]
        else:
            inputs = [net for pin, net in pins.items() if pin not in self.outputs.get(cell, ())]
        sources = set()
        for source in inputs:
            sources.update((port, parity ^ flip) for port, parity in self.clock_sources(source))
        return frozenset(sources)

    def clock(self, name):
        cell, pins = self.instances[name]
        sources = self.clock_sources(pins["CLK"])
        functional = sorted(port for port, _ in sources if port not in SHIFT_PORTS)
        shift = [parity for port, parity in sources if port == "scan_clk"]
        domain = "/".join(functional) or "none"
        if len(shift) != 1:
            return domain, "none"
        falling = (SCAN_CELL.match(cell).group(1) == "L") ^ bool(shift[0])
        return domain, "fall" if falling else "rise"

    def trace(self, chain):
        net = f"scan_out[{chain}]"
        elements = []
        inverting = 0
        seen = set()

        def stop(source):
            ahead = f" ahead of {elements[-1][1]}" if elements else ""
            return elements[::-1], inverting, f"the chain comes from {source}{ahead}, not from scan_in[{chain}]"

        while net != f"scan_in[{chain}]":
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if re.match(r"^\d*'[bh]", net):
                return stop(f"the constant {net}")
            if net not in self.drivers:
                return stop(f"the undriven net {net}")
            name, pin = self.drivers[net]
            if name in seen:
                return stop(f"a loop through {name}")
            seen.add(name)
            cell, pins = self.instances[name]
            if SCAN_CELL.match(cell):
                elements.append(("flop", name))
                inverting ^= pin == "QN"
                net = pins.get("SI", "")
            elif LATCH_CELL.match(cell):
                elements.append(("latch", name))
                net = pins.get("D", "")
            elif BUFFER_CELL.match(cell) or cell.startswith("INV"):
                inverting ^= cell.startswith("INV")
                net = pins.get("A", "")
            else:
                return stop(f"{cell} {name}")
        return elements[::-1], inverting, None

    def faults(self, elements):
        found = []
        previous = None
        latched = False
        for kind, name in elements:
            if kind == "latch":
                latched = True
                continue
            domain, edge = self.clock(name)
            if edge == "none":
                found.append(f"{name} has no single scan clock edge")
            elif previous:
                if previous[0] != domain and not latched:
                    found.append(f"{previous[0]} to {domain} without a lockup latch before {name}")
                if previous[1] == "rise" and edge == "fall" and not latched:
                    found.append(f"falling-edge {name} behind a rising-edge flop")
            previous = (domain, edge)
            latched = False
        flops = [name for kind, name in elements if kind == "flop"]
        if flops and "first_stage" in flops[-1]:
            found.append(f"ends on the synchronizer first stage {flops[-1]}")
        return found


def database_lengths(report):
    lengths = {}
    for line in report.read_text().splitlines()[1:]:
        fields = line.split()
        lengths[int(fields[0])] = (fields[1], int(fields[2]))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{report} lists chains {sorted(lengths)}")
    return lengths


# simulation
def simulate(netlist, models, out, inverting, cycles):
    sources = [ROOT / "tests" / "scan" / "ubd_scan_tb.sv", netlist]
    sources += sorted((ROOT / "rtl" / "macro").glob("*.sv")) + models
    objects = out / "obj"
    # The model runs for a few seconds, so the C++ is compiled without optimization, which
    # takes a fifth of the time.
    run(["verilator", "--binary", "--timing", "-j", "2", "--threads", "1",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--top-module", "ubd_scan_tb", "--Mdir", str(objects), "-o", "scan_sim",
         *map(str, sources)], out / "verilate.log")
    mask = sum(bit << chain for chain, bit in inverting.items())
    log = out / "shift.log"
    run([str(objects / "scan_sim"), f"+cycles={cycles}", f"+inverting={mask:04x}"], log)
    shifted = {}
    for chain, length in re.findall(r"^SCAN chain (\d+) (\S+)", log.read_text(), re.M):
        shifted[int(chain)] = None if length == "none" else int(length)
    if sorted(shifted) != list(range(CHAINS)):
        fail(f"the bench reported chains {sorted(shifted)}, see {log}")
    return shifted


def check(netlist, models, report, out):
    started = time.time()
    outputs = output_pins(models)
    design = Netlist(netlist, outputs)
    expected = database_lengths(report)

    traced = {}
    for chain in range(CHAINS):
        elements, inverting, broken = design.trace(chain)
        flops = sum(kind == "flop" for kind, _ in elements)
        latches = sum(kind == "latch" for kind, _ in elements)
        faults = [broken] if broken else []
        faults += design.faults(elements)
        traced[chain] = (flops, latches, inverting, faults)

    longest = max([length for _, length in expected.values()] + [flops for flops, *_ in traced.values()])
    cycles = longest + MARGIN
    shifted = simulate(netlist, models, out, {chain: traced[chain][2] for chain in traced}, cycles)

    lines = ["chain  domain    database  netlist  latches  inverting  shifted  result"]
    failed = []
    for chain in range(CHAINS):
        domain, length = expected[chain]
        flops, latches, inverting, faults = traced[chain]
        measured = shifted[chain]
        if measured is None:
            faults.append("the pattern never reached scan_out")
        elif measured != length:
            faults.append(f"the pattern took {measured} cycles, the database has {length} flops")
        if flops != length and measured == length:
            faults.append(f"the netlist has {flops} flops, the database {length}")
        result = "FAIL" if faults else "PASS"
        lines.append(f"{chain:>5}  {domain:<8}  {length:>8}  {flops:>7}  {latches:>7}  "
                     f"{'yes' if inverting else 'no':>9}  {measured if measured is not None else 'none':>7}  {result}")
        if faults:
            failed.append(chain)
            lines.extend(f"  chain {chain}: {fault}" for fault in faults)
    verdict = "SCAN FAIL" if failed else "SCAN PASS"
    lines.append(f"{verdict}: {CHAINS - len(failed)} of {CHAINS} chains shift, "
                 f"{cycles} cycles, {time.time() - started:.0f} s")
    (out / "scan_shift.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    wrong = {chain for chain in range(CHAINS) if shifted[chain] != expected[chain][1]}
    return set(failed), wrong


# broken copy
# One core chain has the SI pins of two of its flops swapped, which cuts a loop out of the chain,
# and one lane group chain has a flop's SI tied low.
def break_netlist(netlist, copy, design_trace):
    text = netlist.read_text()

    def reconnect(name, net):
        escaped = re.escape(name if re.match(r"^\w+$", name) else "\\" + name + " ")
        pattern = re.compile(r"(\s" + escaped + r"\s*\([^;]*?\.SI\()([^()]*)(\))", re.S)
        match = pattern.search(text)
        if not match:
            fail(f"self-test cannot find the SI pin of {name}")
        return text[:match.start(2)] + net + text[match.end(2):], match.group(2)

    swap_chain, cut_chain = 3, 13
    flops = [name for kind, name in design_trace[swap_chain] if kind == "flop"]
    first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
    text, first_net = reconnect(first, "SCAN_SWAP_PLACEHOLDER")
    text, second_net = reconnect(second, first_net)
    text = text.replace("SCAN_SWAP_PLACEHOLDER", second_net)
    flops = [name for kind, name in design_trace[cut_chain] if kind == "flop"]
    text, _ = reconnect(flops[len(flops) // 2], "1'b0")
    copy.write_text(text)
    return {swap_chain, cut_chain}


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", type=Path, help="placed or routed database")
    parser.add_argument("--netlist", type=Path, help="netlist written from the database, in place of --database")
    parser.add_argument("--chains", type=Path, help="the stitcher's chain report")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "scan")
    parser.add_argument("--self-test", action="store_true", help="a broken copy of the netlist must fail")
    options = parser.parse_args()

    out = options.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    if options.netlist:
        netlist = options.netlist
    elif options.database:
        if not options.database.is_file():
            fail(f"no database at {options.database}")
        netlist = out / "ubd.v"
        write_netlist(options.database.resolve(), netlist, out)
    else:
        fail("give --database or --netlist")
    report = options.chains
    if report is None and options.database:
        parts = list(options.database.resolve().parent.parts)
        if "results" not in parts:
            fail(f"{options.database} is not in a flow results folder, give --chains")
        parts[len(parts) - 1 - parts[::-1].index("results")] = "reports"
        report = Path(*parts) / "scan_chains.txt"
    if report is None:
        fail("give --chains with --netlist")
    if not report.is_file():
        fail(f"no chain report at {report}")
    models = cell_models(out)

    if not options.self_test:
        failed, _ = check(netlist, models, report, out)
        sys.exit(1 if failed else 0)

    design = Netlist(netlist, output_pins(models))
    elements = {chain: design.trace(chain)[0] for chain in range(CHAINS)}
    broken_out = out / "broken"
    broken_out.mkdir(exist_ok=True)
    broken = broken_out / "ubd.v"
    edited = break_netlist(netlist, broken, elements)
    failed, wrong = check(broken, models, report, broken_out)
    if failed != edited or wrong != edited:
        print(f"scan self-test: chains {sorted(failed)} failed and {sorted(wrong)} shifted wrongly, "
              f"expected exactly {sorted(edited)}")
        sys.exit(1)
    print(f"scan self-test: the broken chains {sorted(edited)} failed as they should")


if __name__ == "__main__":
    main()
