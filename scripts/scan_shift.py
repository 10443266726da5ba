#!/usr/bin/env python3
"""Scan shift simulation of the final netlists in Icarus."""

import argparse
import gzip
import os
import random
import re
import resource
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "scan_shift_clock_gate.v")
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
PORTS = 8
PORT_CHAINS = 6
SRAMS = {"fakeram7_256x32"}


def fail(message):
    print(f"SCAN SHIFT FAIL {message}")
    sys.exit(1)


# Cell models
# Yosys turns the functions and flip-flop groups of the kit's Liberty into
# Verilog. It skips the clock gates, whose function is a state table, so they
# take the model in tb/scan_shift_clock_gate.v.
def cell_models(flow_home, directory):
    models = os.path.join(directory, "cells.v")
    if os.path.exists(models):
        return models
    os.makedirs(directory, exist_ok=True)
    kit = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = [name for name in sorted(os.listdir(kit))
                     if name.startswith(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_")]
            if not found:
                fail(f"no TT Liberty for {group} {flavour} in {kit}")
            source = os.path.join(kit, found[-1])
            target = os.path.join(directory, found[-1].removesuffix(".gz"))
            opener = gzip.open if source.endswith(".gz") else open
            with opener(source, "rb") as read, open(target, "wb") as write:
                shutil.copyfileobj(read, write)
            libraries.append(target)
    script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in libraries] +
                       [f"write_verilog -noattr {models}.part"])
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    os.rename(models + ".part", models)
    return models


def defined_modules(path):
    with open(path) as text:
        return set(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text.read(), re.M))


# Netlist parsing
# A module is read statement by statement: port declarations, assignments and
# instances with their pin connections.
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.declarations = []
        self.assigns = []
        self.instances = {}
        self.connections = {}
        self.statements = {}
        self.pinless = set()


def nets_of(expression):
    nets = []
    for token in NET.findall(expression):
        if re.fullmatch(r"\d+", token):
            continue
        nets.append(token[1:] if token.startswith("\\") else token)
    return nets


def split_pins(body):
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        open_at = body.find("(", start)
        pin = body[start + 1:open_at].strip()
        depth = 0
        for index in range(open_at, len(body)):
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        expression = re.sub(r"\d+'[bhd][0-9a-fA-FxzXZ_]+", "", body[open_at + 1:index])
        pins[pin] = nets_of(expression)
        position = index + 1


def read_netlist(path):
    with open(path) as text:
        source = text.read()
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", source, re.M | re.S):
        module = Module(match.group(1))
        modules[module.name] = module
        body = match.group(2)
        body = body[body.index(";") + 1:]
        for statement in body.split(";"):
            text = statement.strip()
            if not text:
                continue
            keyword = text.split()[0]
            if keyword in ("input", "output", "inout"):
                port = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", text)
                width = abs(int(port.group(3)) - int(port.group(4))) + 1 if port.group(2) else 1
                module.ports.append((port.group(1), port.group(5), width))
                module.declarations.append(text)
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                module.declarations.append(text)
            elif keyword == "assign":
                left, right = text[len("assign"):].split("=", 1)
                module.assigns.append((text, nets_of(left), nets_of(right)))
            else:
                head = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", text, re.S)
                if not head:
                    fail(f"{path}: cannot read statement {text[:80]}")
                name = head.group(2)[1:] if head.group(2).startswith("\\") else head.group(2)
                module.instances[name] = head.group(1)
                module.connections[name] = split_pins(head.group(3))
                module.statements[name] = text
                if not head.group(3).strip():
                    module.pinless.add(head.group(1))
    return modules


# Pin directions of every model, from its Verilog
def pin_directions(sources, modules):
    directions = {}
    for source in sources:
        for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", source, re.M | re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)",
                                           match.group(2)):
                pins[declaration.group(2)] = declaration.group(1)
            directions[match.group(1)] = pins
    for module in modules.values():
        directions[module.name] = {name: direction for direction, name, width in module.ports}
    return directions


# Cone of the shift
# Only the scan inputs, clock pins and scan enables of flops and clock gates,
# and the scan outputs, can change a shift. Cells outside their fan-in are
# left out, which makes the run five times faster, and an enable or data
# input left undriven reads as unknown, so a path that the shift should not
# need but does still fails the check.
SHIFT_PINS = {"flop": ("SI", "CLK", "SE"), "gate": ("CLK", "SE"), "partition": ("clk", "scan_en", "scan_in")}


def kind_of(master):
    if re.match(r"(SDF|DFF)", master):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master == "cnm_port":
        return "partition"
    return "logic"


def shift_cone(module, directions):
    drivers = {}
    for name, pins in module.connections.items():
        master_pins = directions.get(module.instances[name], {})
        for pin, nets in pins.items():
            if master_pins.get(pin) == "output":
                for net in nets:
                    drivers.setdefault(net, []).append(name)
    assigned = {}
    for text, left, right in module.assigns:
        for net in left:
            assigned.setdefault(net, []).extend(right)

    kept = set()
    pending = []
    for name, master in module.instances.items():
        kind = kind_of(master)
        if kind in ("flop", "partition"):
            kept.add(name)
            for pin in SHIFT_PINS[kind]:
                pending.extend(module.connections[name].get(pin, []))
    for direction, name, width in module.ports:
        if name == "scan_out":
            pending.extend([f"scan_out[{bit}]" for bit in range(width)] if width > 1 else ["scan_out"])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending.extend(assigned.get(net, []))
        for name in drivers.get(net, []):
            if name in kept:
                continue
            kept.add(name)
            kind = kind_of(module.instances[name])
            master_pins = directions.get(module.instances[name], {})
            for pin, nets in module.connections[name].items():
                if master_pins.get(pin) == "input" and (kind == "logic" or pin in SHIFT_PINS[kind]):
                    pending.extend(nets)
    return kept


def write_module(module, kept, out):
    out.write(f"module {module.name} ({', '.join(name for direction, name, width in module.ports)});\n")
    for declaration in module.declarations:
        out.write(f" {declaration} ;\n")
    for text, left, right in module.assigns:
        out.write(f" {text} ;\n")
    for name in module.instances:
        if name in kept:
            out.write(f" {module.statements[name]} ;\n")
    out.write("endmodule\n\n")


def reference(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


# Chain reports
def read_chains(path):
    chains = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            head = re.fullmatch(r"chain (\d+) length (\d+) from scan_in\[(\d+)\] to scan_out\[(\d+)\]", line.strip())
            if head:
                chains.append({"chain": int(head.group(1)), "length": int(head.group(2)),
                               "scan_in": int(head.group(3)), "scan_out": int(head.group(4)), "flops": []})
                continue
            if len(fields) != 3 or not chains or int(fields[0]) != chains[-1]["chain"] \
                    or int(fields[1]) != len(chains[-1]["flops"]):
                fail(f"{path}:{number} is out of order")
            chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", fields[2]))
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or chain["scan_in"] != chain["scan_out"]:
            fail(f"{path}: chain {chain['chain']} is inconsistent with its header")
    if not chains:
        fail(f"{path} holds no chain")
    return chains


# Every flop of a module must sit in exactly one chain of its report
def match_chains(module, chains, label):
    chained = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in chained:
                fail(f"{label}: {flop} is in two chains")
            master = module.instances.get(flop)
            if master is None:
                fail(f"{label}: chain {chain['chain']} names {flop}, which is not in the netlist")
            if not master.startswith("SDFH"):
                fail(f"{label}: {flop} is a {master}, not a scan flop")
            chained[flop] = chain["chain"]
    for name, master in module.instances.items():
        if kind_of(master) == "flop" and name not in chained:
            fail(f"{label}: flop {name} ({master}) is in no chain")


# Shift streams
# Each scan input gets its own pseudo-random sequence. A flop at position i
# of a chain holds, after t edges, the bit that entered i + 1 edges earlier,
# inverted once by each stage (QN only).
def expected_checks(prefix, chains, stream_base):
    lines = []
    for chain in chains:
        bit = chain["scan_in"]
        base = stream_base[bit]
        length = chain["length"]
        lines.append(f"        if (shifts >= {length}) begin")
        for position, flop in enumerate(chain["flops"]):
            inverted = "~" if position % 2 == 0 else ""
            lines.append(f"            if ({prefix}{reference(flop)}.QN !== {inverted}stream[{base} + shifts - {position + 1}])"
                         f" flop_error({bit}, {position});")
        inverted = "~" if length % 2 == 1 else ""
        lines.append(f"            if (scan_out[{chain['scan_out']}] !== {inverted}stream[{base} + shifts - {length}])"
                     f" out_error({bit});")
        lines.append(f"            flop_checks = flop_checks + {length};")
        lines.append("            out_checks = out_checks + 1;")
        lines.append("        end")
    return lines


def write_bench(path, top, chain_sets, cycles, stream_file):
    scan_bits = next(width for direction, name, width in top.ports if name == "scan_in")
    clocks = [name for direction, name, width in top.ports if name in ("clk", "reg_clk")]
    connections = []
    for direction, name, width in top.ports:
        if name in clocks:
            connections.append(f"        .{name}(clock)")
        elif name == "scan_en":
            connections.append(f"        .{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"        .{name}({name})")
        elif direction == "input":
            connections.append(f"        .{name}({width}'d0)")
        else:
            connections.append(f"        .{name}()")
    stream_base = {bit: bit * cycles for bit in range(scan_bits)}
    checks = []
    summaries = []
    for prefix, owner, chains in chain_sets:
        checks.extend(expected_checks(prefix, chains, stream_base))
        for chain in chains:
            bit = chain["scan_in"]
            summaries.append(f"            if (flop_errors[{bit}] + out_errors[{bit}] > 0)")
            summaries.append(f'                $display("{owner}chain {bit}: %0d wrong flop states, first at position %0d, '
                             f'%0d wrong scan_out bits", flop_errors[{bit}], first_error[{bit}], out_errors[{bit}]);')

    port_list = ",\n".join(connections)
    check_text = "\n".join(checks)
    summary_text = "\n".join(summaries)
    bench = f"""`timescale 1ns/1ps

module scan_shift_tb;

    reg [0:0] stream [0:{scan_bits * cycles - 1}];
    reg       clock = 1'b0;
    reg [{scan_bits - 1}:0] scan_in;
    wire [{scan_bits - 1}:0] scan_out;

    always #5 clock = ~clock;

    {top.name} dut (
{port_list}
    );

    // Errors by scan bit
    integer flop_checks = 0;
    integer out_checks = 0;
    integer errors = 0;
    integer flop_errors [0:{scan_bits - 1}];
    integer out_errors [0:{scan_bits - 1}];
    integer first_error [0:{scan_bits - 1}];
    integer bit_index;

    task flop_error;
        input integer chain_bit;
        input integer position;
        begin
            errors = errors + 1;
            flop_errors[chain_bit] = flop_errors[chain_bit] + 1;
            if (position < first_error[chain_bit]) first_error[chain_bit] = position;
        end
    endtask

    task out_error;
        input integer chain_bit;
        begin
            errors = errors + 1;
            out_errors[chain_bit] = out_errors[chain_bit] + 1;
        end
    endtask

    // Shift
    integer shifts = 0;

    task drive;
        begin
            for (bit_index = 0; bit_index < {scan_bits}; bit_index = bit_index + 1) begin
                scan_in[bit_index] = stream[bit_index * {cycles} + shifts];
            end
        end
    endtask

    initial begin
        $readmemb("{stream_file}", stream);
        for (bit_index = 0; bit_index < {scan_bits}; bit_index = bit_index + 1) begin
            flop_errors[bit_index] = 0;
            out_errors[bit_index] = 0;
            first_error[bit_index] = 1 << 30;
        end
        drive;
    end

    always @(posedge clock) begin
        shifts <= shifts + 1;
    end

    // Flops and scan outputs are judged mid-cycle, and the next bits driven
    always @(negedge clock) begin
{check_text}
        if (shifts == {cycles - 1}) begin
{summary_text}
            $display("checked %0d flop states and %0d scan output bits, %0d wrong", flop_checks, out_checks, errors);
            if (errors == 0 && flop_checks > 0) $display("SCAN SHIFT PASS");
            else $display("SCAN SHIFT FAIL %0d wrong", errors);
            $finish(0);
        end
        drive;
    end

endmodule
"""
    with open(path, "w") as text:
        text.write(bench)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["port", "top"])
    parser.add_argument("--netlist", required=True, help="netlist of the level's module")
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--port-netlist", help="partition netlist, for the top")
    parser.add_argument("--port-chains", help="partition chain report, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", help="folder for the cell models, shared between runs")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--whole", action="store_true", help="simulate every cell, not only the shift cone")
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + ([args.port_netlist, args.port_chains] if args.level == "top" else []):
        if not path or not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    # Netlists and chains
    netlists = [args.netlist] + ([args.port_netlist] if args.level == "top" else [])
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    top_name = "cnm_port" if args.level == "port" else "cnm"
    if top_name not in modules:
        fail(f"no module {top_name} in {args.netlist}")
    top = modules[top_name]
    chains = read_chains(args.chains)
    chain_sets = []
    if args.level == "port":
        match_chains(top, chains, "cnm_port")
        chain_sets.append(("dut.", "", chains))
    else:
        if "cnm_port" not in modules:
            fail(f"no module cnm_port in {args.port_netlist}")
        port_chains = read_chains(args.port_chains)
        match_chains(modules["cnm_port"], port_chains, "cnm_port")
        match_chains(top, chains, "cnm")
        for port in range(PORTS):
            if top.instances.get(f"u_port{port}") != "cnm_port":
                fail(f"no cnm_port instance u_port{port} in the top netlist")
            shifted = [dict(chain, scan_in=PORT_CHAINS * port + chain["scan_in"],
                            scan_out=PORT_CHAINS * port + chain["scan_out"]) for chain in port_chains]
            chain_sets.append((f"dut.u_port{port}.", f"u_port{port} ", shifted))
        chain_sets.append(("dut.", "", chains))
    scan_bits = next((width for direction, name, width in top.ports if name == "scan_in"), 0)
    used = sorted(chain["scan_in"] for prefix, owner, chains_of in chain_sets for chain in chains_of)
    if used != list(range(scan_bits)):
        fail(f"chains use scan bits {used}, the netlist has {scan_bits}")

    # Models: Liberty cells, clock gates, the kit's SRAM, empty physical cells
    models = cell_models(args.flow_home, args.cells or os.path.join(args.work, "cells"))
    known = defined_modules(models) | set(modules)
    masters = set()
    pinless = set()
    for module in modules.values():
        masters |= set(module.instances.values())
        pinless |= module.pinless
    extra = os.path.join(args.work, "extra_cells.v")
    with open(CLOCK_GATE_MODEL) as text:
        clock_gate = text.read()
    with open(extra, "w") as cells:
        for master in sorted(masters - known):
            if master.startswith("ICG"):
                cells.write(clock_gate.replace("ICGx1_ASAP7_75t_R", master) + "\n")
            elif master in pinless:
                cells.write(f"module {master}();\nendmodule\n\n")
            elif master not in SRAMS:
                fail(f"no model for cell {master}")
    sram = os.path.join(args.flow_home, "platforms", "asap7", "verilog", "fakeram7_256x32.v")
    if not os.path.isfile(sram):
        fail(f"no SRAM model at {sram}")

    # Icarus rejects the edge path in the SRAM model's specify block, so the
    # model is read without that block, through a pipe.
    sram_plain = subprocess.run(["sed", "/^ *specify/,/^ *endspecify/d", sram], check=True,
                                capture_output=True, text=True).stdout

    # Shift cone
    if args.whole:
        sources = netlists
    else:
        with open(models) as text:
            model_text = text.read()
        with open(extra) as text:
            extra_text = text.read()
        directions = pin_directions([model_text, extra_text, sram_plain], modules)
        cone = os.path.join(args.work, "shift_cone.v")
        with open(cone, "w") as out:
            for module in modules.values():
                kept = shift_cone(module, directions)
                write_module(module, kept, out)
                print(f"{module.name}: {len(kept)} of {len(module.instances)} cells in the shift cone")
        sources = [cone]

    # Streams and bench
    longest = max(chain["length"] for prefix, owner, chains_of in chain_sets for chain in chains_of)
    cycles = 2 * longest + 2
    generator = random.Random(args.seed)
    stream_file = os.path.join(args.work, "streams.txt")
    with open(stream_file, "w") as streams:
        for bit in range(scan_bits * cycles):
            streams.write(f"{generator.getrandbits(1)}\n")
    bench = os.path.join(args.work, "scan_shift_tb.v")
    write_bench(bench, top, chain_sets, cycles, stream_file)

    read_end, write_end = os.pipe()
    os.write(write_end, sram_plain.encode())
    os.close(write_end)
    compiled = os.path.join(args.work, "scan_shift.vvp")
    command = ["iverilog", "-g2005-sv", "-o", compiled, "-s", "scan_shift_tb", bench] + sources + \
        [models, extra, f"/dev/fd/{read_end}"]
    result = subprocess.run(command, capture_output=True, text=True, pass_fds=(read_end,))
    os.close(read_end)
    if result.returncode != 0:
        print(result.stderr[-4000:])
        fail("Icarus could not build the bench")
    log_path = os.path.join(args.work, "scan_shift.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["vvp", "-n", compiled], stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        output = log.read().splitlines()
    sram_warnings = sum(1 for line in output if line.startswith("warning: ce_in=1"))
    for line in output:
        if not line.startswith("warning: ce_in=1"):
            print(line)
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    chain_count = sum(len(chains_of) for prefix, owner, chains_of in chain_sets)
    print(f"{chain_count} chains, {cycles} shifts, {sram_warnings} SRAM warnings of an unknown address, "
          f"{time.time() - started:.0f} s, peak {usage.ru_maxrss / 1024:.0f} MB")
    verdicts = [line.strip() for line in output if line.startswith("SCAN SHIFT")]
    if result.returncode != 0 or not verdicts:
        fail("the simulation ended without a verdict")
    sys.exit(0 if verdicts[-1] == "SCAN SHIFT PASS" else 1)


if __name__ == "__main__":
    main()
