#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
CLOCK_PORTS = {"clk", "media_clk", "tck"}
MARGIN = 64


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.bits = {}
        self.instances = []
        self.alias = {}
        self.header = ""
        self.declarations = []
        self.statements = []

    def find(self, net):
        while net in self.alias and self.alias[net] != net:
            net = self.alias[net]
        return net


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def pin_list(body):
    pins = {}
    i = 0
    while True:
        i = body.find(".", i)
        if i < 0:
            return pins
        match = re.match(r"\.(\w+)\s*\(", body[i:])
        if not match:
            i += 1
            continue
        pin = match.group(1)
        j = i + match.end()
        depth = 1
        k = j
        while depth:
            if k >= len(body):
                raise ValueError(f"unbalanced pin {pin}")
            c = body[k]
            if c == "\\":
                while k < len(body) and not body[k].isspace():
                    k += 1
                continue
            if c == "(":
                depth += 1
            elif c == ")":
                depth -= 1
            k += 1
        pins[pin] = body[j:k - 1].strip()
        i = k


def expand(declaration):
    match = re.match(r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", declaration.strip(), re.S)
    high, low, names = match.groups()
    result = []
    for name in names.split(","):
        name = net_name(name)
        if not name:
            continue
        if high is None:
            result.append((name, [name]))
        else:
            step = -1 if int(high) >= int(low) else 1
            bits = range(int(high), int(low) + step, step)
            result.append((name, [f"{name}[{b}]" for b in bits]))
    return result


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\\\S+\s|\w+)\s*(\(|;)(.*?)\bendmodule\b", text, re.S):
            module = Module(net_name(match.group(1)))
            body = match.group(3)
            module.header = f"module {match.group(1).strip()} ;"
            if match.group(2) == "(":
                module.header = f"module {match.group(1).strip()} ({body[:body.find(';')]};"
                body = body[body.find(";") + 1:]
            for statement in body.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                keyword = statement.split(None, 1)[0]
                if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "assign"):
                    module.declarations.append(statement)
                if keyword in ("input", "output", "inout", "wire"):
                    for name, bits in expand(statement[len(keyword):]):
                        module.bits[name] = bits
                        if keyword == "input":
                            module.inputs.extend(bits)
                        elif keyword != "wire":
                            module.outputs.extend(bits)
                        if keyword != "wire":
                            module.widths[name] = len(bits)
                elif keyword in ("reg", "supply0", "supply1"):
                    continue
                elif keyword == "assign":
                    left, right = statement[len(keyword):].split("=", 1)
                    module.alias[module.find(net_name(left))] = module.find(net_name(right))
                else:
                    instance = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
                    if not instance:
                        raise ValueError(f"{module.name}: unparsed statement: {statement[:120]}")
                    cell, name, pins = instance.groups()
                    module.instances.append((net_name(cell), net_name(name), pin_list(pins)))
                    module.statements.append(statement)
            modules[module.name] = module
    return modules


def parent_bits(module, expression):
    # The parent's nets of a connection, most significant first
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        result = []
        for part in re.split(r",(?![^\[]*\])", expression[1:-1]):
            result.extend(parent_bits(module, part))
        return result
    name = net_name(expression)
    slice_match = re.match(r"(.+)\[(\d+):(\d+)\]$", name)
    if slice_match:
        base, high, low = slice_match.group(1), int(slice_match.group(2)), int(slice_match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{b}]" for b in range(high, low + step, step)]
    if name in module.bits and len(module.bits[name]) > 1:
        return module.bits[name]
    return [name]


def pin_bits(modules, module, cell, pins):
    # Pin bits of one instance: plain pins of a cell, port bits of a lower module
    if cell not in modules:
        return [(pin, net) for pin, net in pins.items() if net and not net.startswith("{") and "'" not in net]
    child = modules[cell]
    result = []
    for pin, expression in pins.items():
        child_bits = child.bits.get(pin, [pin])
        if pin not in child.bits:
            raise ValueError(f"{module.name}: {cell} has no port {pin}")
        nets = parent_bits(module, expression)
        if len(nets) != len(child_bits):
            continue
        result.extend((bit, net) for bit, net in zip(child_bits, nets) if "'" not in net)
    return result


def connectivity(modules, module):
    loads = {}
    for cell, name, pins in module.instances:
        bits = dict(pin_bits(modules, module, cell, pins))
        for pin, net in bits.items():
            loads.setdefault(module.find(net), []).append((cell, name, pin, bits))
    return loads


def is_scan_input(load):
    return load[2] == "SI" and load[0].startswith("SDFH")


# CHAIN TRACING
# A chain runs from a scan input port through the SI and QN pins of its
# scan flops to a scan output port. Buffers and inverters may sit between
# stages, and a chain may pass through an instance of another module in the
# netlist. Every SDFH inverts, because it has only QN.
def trace(modules, module, start, cache):
    key = (module.name, start)
    if key in cache:
        return cache[key]
    if module.name not in cache:
        cache[module.name] = connectivity(modules, module)
    loads = cache[module.name]
    outputs = {module.find(port): port for port in module.outputs}
    net = module.find(start)
    length = 0
    inversions = 0
    seen = set()
    while True:
        if net in outputs:
            cache[key] = (length, inversions, outputs[net])
            return cache[key]
        if net in seen:
            raise ValueError(f"{module.name}: the chain from {start} loops at {net}")
        seen.add(net)
        scan_inputs = [load for load in loads.get(net, []) if is_scan_input(load)]
        if len(scan_inputs) > 1:
            raise ValueError(f"{module.name}: net {net} drives {len(scan_inputs)} scan inputs")
        if scan_inputs:
            length += 1
            inversions += 1
            net = module.find(scan_inputs[0][3].get("QN", ""))
            continue

        # Look through buffers, inverters and lower modules for the next stage.
        # A flop's QN also feeds functional logic, and repair buffers can put
        # a functional output port nearer to it than the next scan input, so
        # every stage within reach is gathered first: a scan input wins, then
        # a scan output port, then any other output port (a chain that ends
        # on a functional output, which the shift then fails).
        scan_steps = {}
        port_steps = {}
        frontier = [(net, 0, 0)]
        for _ in range(8):
            following = []
            for here, extra_length, extra_inversions in frontier:
                for cell, name, pin, bits in loads.get(here, []):
                    if pin == "A" and re.match(r"(BUF|HB)", cell):
                        step = (module.find(bits["Y"]), extra_length, extra_inversions)
                    elif pin == "A" and re.match(r"(INV|CKINV)", cell):
                        step = (module.find(bits["Y"]), extra_length, extra_inversions + 1)
                    elif cell in modules and pin in modules[cell].inputs:
                        try:
                            inner_length, inner_inversions, out_port = trace(modules, modules[cell], pin, cache)
                        except ValueError:
                            continue
                        if out_port not in bits:
                            continue
                        step = (module.find(bits[out_port]), extra_length + inner_length,
                                extra_inversions + inner_inversions)
                    else:
                        continue
                    if any(is_scan_input(load) for load in loads.get(step[0], [])):
                        scan_steps.setdefault(step[0], step)
                    elif step[0] in outputs:
                        port_steps.setdefault(step[0], step)
                    else:
                        following.append(step)
            if not following:
                break
            frontier = following
        found = None
        if len(scan_steps) > 1:
            raise ValueError(f"{module.name}: the flop before net {net} reaches {len(scan_steps)} scan inputs")
        if scan_steps:
            found = next(iter(scan_steps.values()))
        elif port_steps:
            scan_ports = [step for port_net, step in port_steps.items() if outputs[port_net].startswith("scan_out")]
            found = scan_ports[0] if scan_ports else next(iter(port_steps.values()))
        if not found:
            raise ValueError(f"{module.name}: the chain from {start} stops at net {net} after {length} flops")
        net, extra_length, extra_inversions = found
        length += extra_length
        inversions += extra_inversions


# SHIFT CONE
# Shift needs only the chains, the scan enable and the clocks, so every cell
# outside the fan-in of the scan flops' SI, SE and CLK pins and of the scan
# outputs is left out of the simulation, which then runs many times faster.
# A cell left out leaves its net undriven, so a chain that needed it reads X
# and fails.
def output_pins(paths):
    outputs = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)",
                               match.group(2))
            outputs[match.group(1)] = {name.strip() for group in names for name in group.split(",")}
    return outputs


def module_cone(module, modules, outputs, wanted_outputs, wanted_inputs):
    # Instances in the fan-in of the module's wanted outputs and of its scan
    # flops, the input ports reached, and the outputs of lower modules used
    drivers = {}
    for position, (cell, name, pins) in enumerate(module.instances):
        if cell in modules:
            for pin, net in pin_bits(modules, module, cell, pins):
                if pin in modules[cell].outputs:
                    drivers[module.find(net)] = (position, pin)
            continue
        for pin, expression in pins.items():
            if pin in outputs.get(cell, ()):
                for net in parent_bits(module, expression):
                    drivers[module.find(net)] = (position, pin)
    ports = {}
    for port in module.inputs:
        ports.setdefault(module.find(port), []).append(port)

    # Lower modules hold chains, so each instance stays with the inputs
    # that its own cone needs
    keep = set()
    reached = set()
    used = {}
    pending = [module.find(port) for port in wanted_outputs[module.name]]
    for position, (cell, name, pins) in enumerate(module.instances):
        if cell in modules:
            keep.add(position)
            pending += [module.find(net) for pin, net in pin_bits(modules, module, cell, pins)
                        if pin in wanted_inputs[cell]]
        elif cell.startswith("SDFH"):
            pending += [module.find(net_name(pins[pin])) for pin in ("SI", "SE", "CLK") if pin in pins]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        reached.update(ports.get(net, ()))
        if net not in drivers:
            continue
        position, driving_pin = drivers[net]
        cell, name, pins = module.instances[position]
        if cell in modules:
            used.setdefault(cell, set()).add(driving_pin)
            continue
        if position in keep:
            continue
        keep.add(position)
        if cell.startswith("SDFH"):
            inputs = [pin for pin in ("SI", "SE", "CLK") if pin in pins]
        else:
            inputs = [pin for pin in pins if pin not in outputs.get(cell, ())]
        for pin in inputs:
            pending += [module.find(net) for net in parent_bits(module, pins[pin])]
    return keep, reached, used


def shift_cone(modules, outputs):
    # A lower module's cone depends on the outputs that its parents use, and
    # the parents' cones on the inputs that it needs, so both are widened
    # until neither changes
    wanted_outputs = {name: {port for port in module.outputs if port.startswith("scan_out")}
                      for name, module in modules.items()}
    wanted_inputs = {name: set() for name in modules}
    keeps = {}
    changed = True
    while changed:
        changed = False
        for name, module in modules.items():
            keep, reached, used = module_cone(module, modules, outputs, wanted_outputs, wanted_inputs)
            keeps[name] = keep
            if not reached <= wanted_inputs[name]:
                wanted_inputs[name] |= reached
                changed = True
            for cell, pins in used.items():
                if not pins <= wanted_outputs[cell]:
                    wanted_outputs[cell] |= pins
                    changed = True
    return keeps


def write_netlist(modules, keeps, path):
    with path.open("w") as out:
        for module in modules.values():
            out.write(module.header + "\n")
            for statement in module.declarations:
                out.write(f"  {statement} ;\n")
            for position, statement in enumerate(module.statements):
                if position in keeps[module.name]:
                    out.write(f"  {statement} ;\n")
            out.write("endmodule\n\n")


# CELL MODELS
# The PDK ships Verilog for its RVT cells only. The LVT and SLVT cells share
# their function, so each VT gets a renamed copy of the same models in the
# build folder. Modules that models/ defines are left out of the copies.
def cell_library(flow_home, used_cells, own_modules, folder, plain_scan_flops=False):
    source = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    flavours = sorted({m.group(1) for m in (re.search(r"_ASAP7_75t_(\w+)$", c) for c in used_cells) if m})
    if not flavours:
        flavours = ["R"]
    library = folder / "asap7_cells.v"
    with library.open("w") as out:
        for name in CELL_FILES:
            path = source / name
            if not path.exists():
                fail(f"no cell models at {path}")
            text = path.read_text()
            for flavour in flavours:
                copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                for module in own_modules:
                    copy = re.sub(rf"\bmodule\s+{re.escape(module)}\b.*?\bendmodule\b", "", copy, flags=re.S)
                if plain_scan_flops:
                    copy = re.sub(r"\bmodule\s+SDFH\w*.*?\bendmodule\b", "", copy, flags=re.S)
                out.write(copy)
                out.write("\n")

        # The PDK's scan flop is two UDPs behind timing checks, and a shift of the
        # whole slice through it did not finish in 20 minutes of Icarus. Its
        # Liberty function in one line shifts the slice in about 7 minutes.
        if plain_scan_flops:
            for cell in sorted(c for c in used_cells if c.startswith("SDFH")):
                out.write(f"module {cell} (QN, D, SE, SI, CLK);\n"
                          "  output reg QN;\n"
                          "  input D, SE, SI, CLK;\n"
                          "  always @(posedge CLK) QN <= SE ? !SI : !D;\n"
                          "endmodule\n\n")
    return library


# TESTBENCH
def testbench(top, chains, cycles):
    widths = top.widths
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, width in widths.items():
        vector = f"[{width - 1}:0] " if width > 1 or name in ("scan_in", "scan_out") else ""
        lines.append(f"  wire {vector}port_{name};")
    lines.append("  reg tester_clk = 1'b0;")
    lines.append(f"  reg [{top.widths['scan_in'] - 1}:0] scan_data = 0;")
    lines.append("  always #5 tester_clk = ~tester_clk;")
    lines.append("")
    for name in widths:
        if name not in [n.split("[")[0] for n in top.inputs]:
            continue
        if name in CLOCK_PORTS:
            value = "tester_clk"
        elif name == "scan_in":
            value = "scan_data"
        elif name in ("scan_en", "test_mode", "rst_n", "media_rst_n"):
            value = "1'b1"
        else:
            value = "0"
        lines.append(f"  assign port_{name} = {value};")
    connections = ", ".join(f".{name}(port_{name})" for name in widths)
    lines.append(f"  {top.name} dut ({connections});")
    lines.append("")
    lines.append(f"  localparam integer CYCLES = {cycles};")
    lines.append(f"  reg driven [0:{len(chains) - 1}][0:CYCLES - 1];")
    lines.append(f"  reg seen [0:{len(chains) - 1}][0:CYCLES - 1];")
    lines.append(f"  integer lengths [0:{len(chains) - 1}];")
    lines.append(f"  integer ports [0:{len(chains) - 1}];")
    lines.append(f"  reg inverted [0:{len(chains) - 1}];")
    lines.append(f"  reg [31:0] lfsr [0:{len(chains) - 1}];")
    lines.append("  integer k, c, d, j, wrong, unknown, first, found, flip;")
    lines.append("")
    lines.append("  initial begin")
    for index, (port, length, inversions) in enumerate(chains):
        lines.append(f"    ports[{index}] = {port};")
        lines.append(f"    lengths[{index}] = {length};")
        lines.append(f"    inverted[{index}] = 1'b{inversions % 2};")
        lines.append(f"    lfsr[{index}] = 32'h{0x9e3779b9 ^ (index * 0x10001):08x};")
    lines.append("""
    // Shift a pseudo-random stream into every chain at once
    for (k = 0; k < CYCLES; k = k + 1) begin
      @(negedge tester_clk);
      for (c = 0; c < CHAIN_COUNT; c = c + 1) begin
        seen[c][k] = port_scan_out[ports[c]];
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        driven[c][k] = lfsr[c][0];
        scan_data[ports[c]] = lfsr[c][0];
      end
    end

    // Bit k leaves scan_out a chain length later, inverted once per flop
    for (c = 0; c < CHAIN_COUNT; c = c + 1) begin
      wrong = 0;
      unknown = 0;
      first = -1;
      for (k = lengths[c]; k < CYCLES; k = k + 1) begin
        if (seen[c][k] === 1'bx || seen[c][k] === 1'bz) begin
          unknown = unknown + 1;
        end
        if (seen[c][k] !== (driven[c][k - lengths[c]] ^ inverted[c])) begin
          wrong = wrong + 1;
          if (first < 0) first = k;
        end
      end
      found = -1;
      if (wrong > 0) begin
        for (d = 0; d < CYCLES - 16 && found < 0; d = d + 1) begin
          for (flip = 0; flip < 2 && found < 0; flip = flip + 1) begin
            j = d;
            while (j < CYCLES && seen[c][j] === (driven[c][j - d] ^ flip[0])) j = j + 1;
            if (j == CYCLES) found = d;
          end
        end
      end
      $display("CHAIN %0d length %0d mismatches %0d unknown %0d first %0d arrives %0d",
               c, lengths[c], wrong, unknown, first, found);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule""")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", default=[], help="Verilog netlists")
    parser.add_argument("--odb", nargs="+", default=[],
                        help="databases to write the netlists from, the top's first, instead of --netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro and clock-gate models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--pdk-scan-flops", action="store_true", help="simulate the PDK's own scan flop model")
    arguments = parser.parse_args()

    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist + arguments.models + arguments.odb:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    # NETLISTS FROM THE DATABASES
    for position, database in enumerate(arguments.odb):
        netlist = folder / f"{Path(database).parent.parent.name}_{position}.v"
        script = folder / f"write_netlist_{position}.tcl"
        script.write_text(f"read_db {Path(database).resolve()}\nwrite_verilog {netlist}\n")
        written = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                 capture_output=True, text=True)
        (folder / f"write_netlist_{position}.log").write_text(written.stdout + written.stderr)
        if written.returncode != 0 or not netlist.is_file():
            fail(f"openroad could not write the netlist of {database}")
        arguments.netlist.append(str(netlist))
    if not arguments.netlist:
        fail("no netlist given")

    try:
        modules = read_netlist(arguments.netlist)
    except ValueError as error:
        fail(str(error))
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in the netlist")
    top = modules[arguments.top]

    # Every instance needs a netlist, a model or a cell of the PDK. A slice
    # without its netlist would otherwise end its chains at its pins.
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    own = set()
    for path in arguments.models:
        own.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    library = cell_library(arguments.flow_home, used, own, folder, not arguments.pdk_scan_flops)
    outputs = output_pins([library] + arguments.models)
    for cell in sorted(used - set(modules) - set(outputs)):
        users = sum(1 for module in modules.values() for instance in module.instances if instance[0] == cell)
        print(f"FAIL scan_shift: no netlist or model of {cell} ({users} instances)")
    if used - set(modules) - set(outputs):
        fail("the netlist is incomplete")

    # CHAINS
    scan_inputs = [port for port in top.inputs if port.startswith("scan_in[")]
    if not scan_inputs:
        fail(f"{top.name} has no scan_in port")
    scan_inputs.sort(key=lambda port: int(port[8:-1]))
    cache = {}
    chains = []
    problems = []
    for port in scan_inputs:
        index = int(port[8:-1])
        try:
            length, inversions, end = trace(modules, top, port, cache)
        except ValueError as error:
            problems.append(str(error))
            continue
        if end != f"scan_out[{index}]":
            problems.append(f"{port} arrives at {end}")
        elif length == 0:
            problems.append(f"{port} reaches {end} through no scan flop")
        else:
            chains.append((index, length, inversions))
        print(f"Chain {index}: {length} flops, {inversions} inversions, to {end}")

    # Every scan flop of the netlist must sit on a chain
    def scan_flops(module):
        total = 0
        for cell, name, pins in module.instances:
            if cell.startswith("SDFH"):
                total += 1
            elif cell in modules:
                total += scan_flops(modules[cell])
        return total
    total = scan_flops(top)
    on_chains = sum(length for _, length, _ in chains)
    print(f"Scan flops: {total} in the netlist, {on_chains} on the traced chains")
    if on_chains != total and not problems:
        problems.append(f"{total - on_chains} scan flops are on no chain")
    for problem in problems:
        print(f"FAIL scan_shift: {problem}")
    if not chains:
        fail("no chain could be traced")

    # SIMULATION
    keeps = shift_cone(modules, outputs)
    for module in modules.values():
        print(f"Shift cone: {len(keeps[module.name])} of {len(module.instances)} instances of {module.name}")
    shift_netlist = folder / f"{top.name}_shift.v"
    write_netlist(modules, keeps, shift_netlist)
    cycles = max(length for _, length, _ in chains) + MARGIN
    bench = testbench(top, chains, cycles)
    bench = bench.replace("CHAIN_COUNT", str(len(chains)))
    bench_path = folder / "scan_shift_tb.v"
    bench_path.write_text(bench)

    image = folder / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", str(bench_path), str(library),
               str(shift_netlist)] + arguments.models
    build = subprocess.run(command, capture_output=True, text=True)
    (folder / "iverilog.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print("\n".join(line for line in build.stderr.splitlines() if "error" in line.lower())[:3000])
        fail("iverilog could not build the netlist")

    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, cwd=folder)
    (folder / "vvp.log").write_text(run.stdout + run.stderr)
    results = {}
    for line in run.stdout.splitlines():
        match = re.match(r"CHAIN (\d+) length (\d+) mismatches (\d+) unknown (\d+) first (-?\d+) arrives (-?\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if run.returncode != 0 or "SHIFT END" not in run.stdout or len(results) != len(chains):
        fail(f"the simulation did not finish (see {folder / 'vvp.log'})")

    # VERDICT
    failures = len(problems)
    for position, (index, length, _) in enumerate(chains):
        _, wrong, unknown, first, arrives = results[position]
        if wrong:
            failures += 1
            where = f"arrives after {arrives} cycles" if arrives >= 0 else "never arrives intact"
            print(f"FAIL scan_shift: chain {index} of {length} flops: {wrong} wrong bits ({unknown} unknown) "
                  f"from cycle {first}; the pattern {where}")
        else:
            print(f"CHECK chain {index}: {cycles - length} bits out after {length} cycles")
    if failures:
        fail(f"{failures} faults in {len(scan_inputs)} chains")
    print(f"PASS scan_shift: {len(chains)} chains, {on_chains} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
