#!/usr/bin/env python3
"""Compares one kept module of two synthesized slice netlists.

The ECO is confined to a module that synthesis keeps apart, so its gates can
be found by name in both netlists. The report gives the module's cells by type
in each, the difference as the estimate of cells added, its registers, and the
source of every net that enters it: a register, a port, a macro or a gate,
through buffers and inverters. The rest of the slice is mapped anew by every
synthesis run, so whether it changed in function is left to the equivalence
check.
"""

import collections
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
MACRO = re.compile(r"^fakeram")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUTS = {"rd_out"}


def fail(message):
    print(f"eco cones: FAIL: {message}")
    sys.exit(1)


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"unparsed concatenation {text[:60]}")
        parts = []
        depth = 0
        current = ""
        for ch in text[1:-1]:
            if ch == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                depth += ch == "{"
                depth -= ch == "}"
                current += ch
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(split_bits(part))
        return bits
    return [normalize(text)]


def normalize(name):
    name = name.strip()
    if name.startswith("\\"):
        match = re.match(r"^\\(\S+)\s*(\[\d+\])?$", name)
        if not match:
            fail(f"unparsed name {name}")
        return match.group(1) + (match.group(2) or "")
    if re.match(r"^\d+'[bh][01]$", name):
        return "const:" + name[-1]
    if not re.match(r"^[A-Za-z_][\w$]*(\s*\[\d+\])?$", name):
        fail(f"unparsed name {name}")
    return name.replace(" ", "")


def read_netlist(path):
    """Returns ports, cells (name -> (type, {pin: [bits]})) and aliases."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = [s.strip() for s in text.split(";")]
    ports = set()
    widths = {}
    cells = {}
    aliases = {}
    for statement in statements:
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("module", "endmodule", "wire"):
            if head == "endmodule" and statement != "endmodule":
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            else:
                continue
        if head in ("input", "output"):
            match = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$", statement)
            if not match:
                fail(f"unparsed port {statement[:80]}")
            name = normalize(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                widths[name] = (high, low)
                for bit in range(low, high + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
            continue
        if head == "assign":
            match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if not match:
                fail(f"unparsed assign {statement[:80]}")
            left = split_bits(expand(match.group(1), widths))
            right = split_bits(expand(match.group(2), widths))
            if len(left) != len(right):
                fail(f"assign of unequal widths {statement[:80]}")
            for target, source in zip(left, right):
                aliases[target] = source
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            fail(f"unparsed statement {statement[:80]}")
        cell_type, name, body = match.group(1), normalize(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, flags=re.S):
            pins[pin] = split_bits(expand(value, widths))
        cells[name] = (cell_type, pins)
    return ports, cells, aliases


def expand(value, widths):
    """Writes a whole vector port as its bits, highest first."""
    value = value.strip()
    name = value[1:].strip() if value.startswith("\\") else value
    if name in widths:
        high, low = widths[name]
        return "{" + ",".join(f"{name}[{bit}]" for bit in range(high, low - 1, -1)) + "}"
    return value


class Keys:
    def __init__(self, path):
        self.ports, self.cells, self.aliases = read_netlist(path)
        self.driver = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS or (MACRO.match(cell_type) and pin in MACRO_OUTPUTS):
                    for index, bit in enumerate(bits):
                        if bit in self.driver:
                            fail(f"net {bit} has two drivers")
                        self.driver[bit] = (name, pin, len(bits) - 1 - index)
        self.memo = {}

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 1000:
                fail(f"alias loop at {net}")
        return net

    def key(self, net):
        stack = [net]
        while stack:
            current = self.resolve(stack[-1])
            if current in self.memo:
                self.memo[stack.pop()] = self.memo[current]
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                self.memo[stack.pop()] = leaf
                continue
            name, pin, _ = self.driver[current]
            cell_type, pins = self.cells[name]
            inputs = [(p, bits[0]) for p, bits in sorted(pins.items()) if p not in OUTPUT_PINS]
            missing = [self.resolve(b) for _, b in inputs if self.resolve(b) not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER.match(cell_type):
                value = self.memo[self.resolve(inputs[0][1])]
            else:
                base = re.sub(r"_ASAP7_75t_\w+$", "", cell_type)
                text = base + "." + pin + "(" + ",".join(p + "=" + self.memo[self.resolve(b)] for p, b in inputs) + ")"
                value = hashlib.sha1(text.encode()).hexdigest()[:16]
            self.memo[current] = value
            self.memo[stack.pop()] = value
        return self.memo[self.resolve(net)]

    def leaf(self, net):
        if net.startswith("const:"):
            return net
        if net not in self.driver:
            if net in self.ports:
                return "port:" + net
            fail(f"net {net} has no driver")
        name, pin, index = self.driver[net]
        cell_type = self.cells[name][0]
        if SEQUENTIAL.match(cell_type):
            return "register:" + name + "." + pin
        if MACRO.match(cell_type):
            return f"macro:{name}.{pin}[{index}]"
        if re.match(r"^TIE", cell_type):
            return "const:" + cell_type[3:5]
        return None

    def cone(self, net):
        """Logic cells in the input cone of a net, up to the leaves."""
        found = set()
        stack = [net]
        while stack:
            current = self.resolve(stack.pop())
            if self.leaf(current) is not None:
                continue
            name, _, _ = self.driver[current]
            if name in found:
                continue
            found.add(name)
            for pin, bits in self.cells[name][1].items():
                if pin not in OUTPUT_PINS:
                    stack.extend(bits)
        return found

    def leaves(self, cells):
        found = set()
        for name in cells:
            for pin, bits in self.cells[name][1].items():
                if pin not in OUTPUT_PINS:
                    for bit in bits:
                        leaf = self.leaf(self.resolve(bit))
                        if leaf is not None:
                            found.add(leaf)
        return found


def strip(cell_type):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell_type)


def source(netlist, net):
    """The leaf behind a net, through buffers and inverters, and whether it is inverted."""
    inverted = False
    while True:
        net = netlist.resolve(net)
        leaf = netlist.leaf(net)
        if leaf is not None:
            return leaf, inverted
        name, pin, _ = netlist.driver[net]
        cell_type, pins = netlist.cells[name]
        if not re.match(r"^(BUF|HB|INV)", cell_type):
            return f"gate:{name} ({strip(cell_type)})", inverted
        inverted ^= cell_type.startswith("INV")
        net = pins["A"][0]


def module_report(netlist, prefix):
    cells = {name for name in netlist.cells if name.startswith(prefix)}
    types = collections.Counter(strip(netlist.cells[name][0]) for name in cells)
    registers = sorted(name for name in cells if SEQUENTIAL.match(netlist.cells[name][0]))
    entering = {}
    for name in cells:
        for pin, bits in netlist.cells[name][1].items():
            if pin in OUTPUT_PINS:
                continue
            for bit in bits:
                net = netlist.resolve(bit)
                if net.startswith("const:"):
                    continue
                driver = netlist.driver.get(net)
                if driver is None or driver[0] not in cells:
                    entering[net] = source(netlist, net)
    return cells, types, registers, entering


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_delta.py BASE_NETLIST ECO_NETLIST MODULE_PREFIX")
    prefix = sys.argv[3]
    reports = {}
    for label, path in (("base", sys.argv[1]), ("eco", sys.argv[2])):
        netlist = Keys(path)
        reports[label] = (netlist, module_report(netlist, prefix))
        if not reports[label][1][0]:
            fail(f"no cell of {prefix} in {path}")

    for label in ("base", "eco"):
        netlist, (cells, types, registers, entering) = reports[label]
        logic = sum(count for cell_type, count in types.items()
                    if not SEQUENTIAL.match(cell_type) and not BUFFER.match(cell_type))
        buffers = sum(count for cell_type, count in types.items() if BUFFER.match(cell_type))
        print(f"{label}: {len(cells)} cells in {prefix}*: {logic} logic, {buffers} buffers, {len(registers)} registers")
        print("  " + ", ".join(f"{count} {cell_type}" for cell_type, count in sorted(types.items())))

    base_cells, base_types, base_registers, base_entering = reports["base"][1]
    eco_netlist, (eco_cells, eco_types, eco_registers, eco_entering) = reports["eco"]
    print(f"cells added: {len(eco_cells) - len(base_cells)} (by type, eco less base)")
    for cell_type in sorted(set(base_types) | set(eco_types)):
        difference = eco_types[cell_type] - base_types[cell_type]
        if difference:
            print(f"  {cell_type:12s} {difference:+d}")
    print(f"registers added: {' '.join(sorted(set(eco_registers) - set(base_registers))) or 'none'}")
    print(f"registers removed: {' '.join(sorted(set(base_registers) - set(eco_registers))) or 'none'}")

    base_netlist = reports["base"][0]
    base_by_source = {}
    for net in sorted(base_netlist.driver, key=lambda n: (n.startswith("_"), len(n), n)):
        found = source(base_netlist, net)
        base_by_source.setdefault(found, net)
    print(f"signals entering {prefix}* in the eco netlist ({len(eco_entering)}), and whether the base has the net:")
    for net in sorted(eco_entering):
        leaf, inverted = eco_entering[net]
        if leaf.startswith("register:") and leaf.endswith(".QN"):
            leaf, inverted = leaf[:-3], not inverted
        if net in base_netlist.driver or net in base_netlist.ports:
            state = "base has it"
        elif eco_entering[net] in base_by_source:
            state = f"not in the base, which has it as {base_by_source[eco_entering[net]]}"
        elif (eco_entering[net][0], not eco_entering[net][1]) in base_by_source:
            state = f"not in the base, which has its inverse as {base_by_source[(eco_entering[net][0], not eco_entering[net][1])]}"
        else:
            state = "not in the base"
        print(f"  {net:28s} <- {'inverted ' if inverted else ''}{leaf}  [{state}]")

if __name__ == "__main__":
    main()
