#!/usr/bin/env python3
"""Scan chains of a netlist, traced for the scan shift testbench."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def statements(text):
    text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
    statement = []
    for token in tokens_of(text):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "endprimitive"):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def range_of(statement, start):
    """Width given as [msb:lsb] at statement[start], and the index after it."""
    if start < len(statement) and statement[start] == "[":
        msb = int(statement[start + 1])
        lsb = int(statement[start + 3])
        return (msb, lsb), start + 5
    return None, start


def bits_of(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    modules = {}
    module = None
    for statement in statements(Path(path).read_text()):
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            bounds, position = range_of(statement, 1)
            for name in statement[position:]:
                if name == ",":
                    continue
                module.width[name] = bounds
                if head != "wire":
                    module.direction[name] = head
                    module.ports.append(name)
        elif head == "assign":
            # A plain assignment joins nets bit by bit, like a buffer
            equals = statement.index("=")
            targets = expand(module, statement[1:equals])
            sources = expand(module, statement[equals + 1:])
            if len(targets) != len(sources) or any(token in statement for token in ("~", "&", "|", "^", "?")):
                raise SystemExit(f"{path}: {' '.join(statement)} is not a plain assignment")
            for target, source in zip(targets, sources):
                if source is not None:
                    instance = Instance("assign", f"assign {target}")
                    instance.pins = {"A": [source], "Y": [target]}
                    module.instances.append(instance)
        elif len(statement) > 2 and statement[2] == "(":
            instance = Instance(head, statement[1])
            position = 3
            while position < len(statement):
                if statement[position] == ".":
                    pin = statement[position + 1]
                    depth = 0
                    expression = []
                    position += 2
                    while True:
                        token = statement[position]
                        position += 1
                        if token == "(":
                            depth += 1
                            if depth == 1:
                                continue
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        expression.append(token)
                    instance.pins[pin] = expression
                else:
                    position += 1
            module.instances.append(instance)
    return modules


def expand(module, expression):
    """The bits of a connection, most significant first; constants are None."""
    bits = []
    position = 0
    while position < len(expression):
        token = expression[position]
        if token in ("{", "}", ","):
            position += 1
        elif "'" in token:
            bits.extend([None] * int(token.split("'")[0]))
            position += 1
        elif position + 1 < len(expression) and expression[position + 1] == "[":
            if expression[position + 3] == ":":
                bits.extend(bits_of(token, (int(expression[position + 2]), int(expression[position + 4]))))
                position += 6
            else:
                bits.append(f"{token}[{expression[position + 2]}]")
                position += 4
        else:
            bits.extend(bits_of(token, module.width.get(token)))
            position += 1
    return bits


def read_cell_directions(paths):
    """Output pins of every cell model."""
    outputs = {}
    for path in paths:
        name = None
        for statement in statements(Path(path).read_text(errors="replace")):
            if statement[0] == "module":
                name = statement[1]
                outputs[name] = set()
                direction = None
                for token in statement[2:]:
                    if token in ("input", "output", "inout"):
                        direction = token
                    elif direction == "output" and re.match(r"[A-Za-z_]", token) and token not in ("logic", "wire", "reg"):
                        outputs[name].add(token)
            elif statement[0] == "endmodule":
                name = None
            elif name and statement[0] == "output":
                _, position = range_of(statement, 1)
                if position < len(statement) and statement[position] == "reg":
                    position += 1
                outputs[name].update(token for token in statement[position:] if token != ",")
    return outputs


def read_stitch_report(path):
    """Chains of one level as {scan input: (scan output, flops)}."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = re.findall(r"\{([^}]*)\}|(\S+)", line)
        words = [braced or bare for braced, bare in words]
        if len(words) == 3:
            chains[words[0]] = (words[1], int(words[2]))
    return chains


# A chain is followed from its scan input through buffers, inverters, lockup
# latches and the SI pins of the scan flops, into partitions and out again.
# Every segment's flop count must match the stitch report of its level.
class Tracer:
    def __init__(self, modules, cell_outputs, reports):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.reports = reports
        self.loads = {}
        self.drives = {}
        self.segments = {}
        self.seen = set()
        for module in modules.values():
            loads = {}
            drives = {}
            for instance in module.instances:
                for pin, expression in instance.pins.items():
                    for offset, bit in enumerate(expand(module, expression)):
                        if bit is None:
                            continue
                        if self.is_output(instance, pin):
                            drives[(instance.name, pin, offset)] = bit
                        else:
                            loads.setdefault(bit, []).append((instance, pin, offset))
            self.loads[module.name] = loads
            self.drives[module.name] = drives

    def is_output(self, instance, pin):
        if instance.master == "assign":
            return pin == "Y"
        if instance.master in self.modules:
            return self.modules[instance.master].direction.get(pin) == "output"
        if instance.master not in self.cell_outputs:
            raise SystemExit(f"no model of cell {instance.master}")
        return pin in self.cell_outputs[instance.master]

    def output_bit(self, module, instance, pin, offset=0):
        bit = self.drives[module.name].get((instance.name, pin, offset))
        if bit is None:
            raise SystemExit(f"{module.name}: {instance.name}.{pin} drives nothing")
        return bit

    def port_bit_of(self, submodule, pin, offset):
        return bits_of(pin, submodule.width.get(pin))[offset]

    def pin_offset(self, submodule, port_bit):
        base = port_bit.split("[")[0]
        return base, bits_of(base, submodule.width.get(base)).index(port_bit)

    def successors(self, module, net):
        """Chain ends reachable from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net.split("[")[0] == "scan_out" and module.direction.get("scan_out") == "output":
                found.append(("port", net, None, inverted))
            for instance, pin, offset in self.loads[module.name].get(net, []):
                master = instance.master
                if master in self.modules:
                    if pin == "scan_in":
                        found.append(("block", instance, offset, inverted))
                elif re.match(r"SDF", master) and pin == "SI":
                    found.append(("flop", instance, None, inverted))
                elif re.match(r"DLL|DHL", master) and pin == "D":
                    found.append(("latch", instance, None, inverted))
                elif re.match(r"(BUF|HB|assign)", master) and pin == "A":
                    pending.append((self.output_bit(module, instance, "Y"), inverted))
                elif re.match(r"(INV|CKINV)", master) and pin == "A":
                    pending.append((self.output_bit(module, instance, "Y"), inverted ^ 1))
        return found

    def segment(self, module, start):
        """Follow one chain through a module from an input port bit."""
        key = (module.name, start)
        if key in self.segments:
            return self.segments[key]
        net = start
        own_flops = 0
        flops = 0
        inverted = 0
        order = []
        while True:
            found = self.successors(module, net)
            if len(found) != 1:
                where = ", ".join(describe(item) for item in found) or "nothing"
                raise SystemExit(f"{module.name}: the chain from {start} reaches {where} after {own_flops} flops")
            kind, item, offset, path_inverted = found[0]
            inverted ^= path_inverted
            if kind == "port":
                end = item
                break
            if kind == "flop":
                if (module.name, item.name) in self.seen:
                    raise SystemExit(f"{module.name}: flop {item.name} is on two chains or on a loop")
                self.seen.add((module.name, item.name))
                own_flops += 1
                flops += 1
                inverted ^= 1
                order.append(item.name)
                net = self.output_bit(module, item, "QN")
            elif kind == "latch":
                net = self.output_bit(module, item, "Q")
            else:
                submodule = self.modules[item.master]
                inner_start = self.port_bit_of(submodule, "scan_in", offset)
                inner_flops, inner_inverted, inner_end, inner_order = self.segment(submodule, inner_start)
                flops += inner_flops
                inverted ^= inner_inverted
                order.extend(f"{item.name}/{name}" for name in inner_order)
                base, inner_offset = self.pin_offset(submodule, inner_end)
                net = self.output_bit(module, item, base, inner_offset)
        self.hold_to_report(module, start, end, own_flops)
        result = (flops, inverted, end, order)
        self.segments[key] = result
        return result

    def hold_to_report(self, module, start, end, own_flops):
        report = self.reports.get(module.name, {})
        if start in report:
            reported_end, reported_flops = report[start]
            if (reported_end, reported_flops) != (end, own_flops):
                raise SystemExit(f"{module.name}: {start} reaches {end} through {own_flops} flops, "
                                 f"the stitch report gives {reported_end} and {reported_flops}")
        elif own_flops:
            raise SystemExit(f"{module.name}: {start} passes {own_flops} flops but is not in the stitch report")

    def unchained_flops(self):
        missing = []
        for module in self.modules.values():
            for instance in module.instances:
                if re.match(r"SDF", instance.master) and (module.name, instance.name) not in self.seen:
                    missing.append(f"{module.name}/{instance.name}")
        return missing


def describe(item):
    kind, target, offset, _ = item
    if kind == "port":
        return target
    if kind == "block":
        return f"{target.name}.scan_in[{offset}]"
    return f"{target.name} ({target.master})"


def harness_text(top, chains, clock_period_ns):
    """The chain table and the design's instance with its test ports driven."""
    lines = ["// Scan chain table and design instance, written from the netlist", ""]
    lines.append("package scan_chain_table;")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int PORT_BITS = {len(bits_of('scan_in', top.width.get('scan_in')))};")
    for kind, field, values in (("int", "IN_BIT", [c["in_bit"] for c in chains]),
                          ("int", "OUT_BIT", [c["out_bit"] for c in chains]),
                          ("int", "LENGTH", [c["flops"] for c in chains]),
                          ("bit", "INVERTED", [c["inverted"] for c in chains])):
        lines.append(f"  localparam {kind} {field} [CHAINS] = '{{{', '.join(str(v) for v in values)}}};")
    lines.append(f"  localparam realtime FUNCTIONAL_HALF_PERIOD = {clock_period_ns / 2}ns;")
    lines.append("endpackage")
    lines.append("")
    lines.append("module scan_harness (")
    lines.append("  input  logic scan_clk,")
    lines.append("  input  logic functional_clk,")
    lines.append("  input  logic [scan_chain_table::PORT_BITS-1:0] scan_in,")
    lines.append("  output logic [scan_chain_table::PORT_BITS-1:0] scan_out")
    lines.append(");")
    lines.append("")
    connections = []
    for port in top.ports:
        direction = top.direction[port]
        if port in ("scan_clk", "scan_in", "scan_out"):
            value = port
        elif port in ("test_mode", "scan_en"):
            value = "1'b1"
        elif direction == "output":
            value = ""
        elif re.search(r"(^|_)r?clk(_\d+)?$", port):
            value = "functional_clk"
        elif re.search(r"rst_n(_\d+)?$", port):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    lines.append(f"  {top.name} u_design (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--report", action="append", required=True, metavar="MODULE=FILE")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--functional-period-ns", type=float, default=7.0)
    options = parser.parse_args()

    modules = {}
    for path in options.netlist:
        modules.update(read_netlist(path))
    top = modules[options.top]
    reports = {}
    for entry in options.report:
        module_name, path = entry.split("=", 1)
        reports[module_name] = read_stitch_report(path)
    tracer = Tracer(modules, read_cell_directions(options.models), reports)

    chains = []
    with open(options.order, "w") as order_file:
        for in_bit in reversed(bits_of("scan_in", top.width.get("scan_in"))):
            flops, inverted, out_bit, order = tracer.segment(top, in_bit)
            chain = {"in_bit": int(in_bit.split("[")[1][:-1]),
                     "out_bit": int(out_bit.split("[")[1][:-1]),
                     "flops": flops, "inverted": inverted}
            chains.append(chain)
            print(f"{in_bit} -> {out_bit}: {flops} flops, {'inverted' if inverted else 'true'}")
            for position, name in enumerate(order):
                order_file.write(f"{in_bit} {position} {name}\n")

    for module_name, report in reports.items():
        traced = {start for name, start in tracer.segments if name == module_name}
        for start in report:
            if start not in traced:
                raise SystemExit(f"{module_name}: the reported chain from {start} was not reached")
    missing = tracer.unchained_flops()
    if missing:
        raise SystemExit(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    ends = [chain["out_bit"] for chain in chains]
    if len(set(ends)) != len(ends):
        raise SystemExit("two chains end on one scan output")
    Path(options.harness).write_text(harness_text(top, chains, options.functional_period_ns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
