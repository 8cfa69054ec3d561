import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = {}


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
        return (msb, lsb), close + 1
    return None, position


def simple(tokens):
    return all(re.match(r"[\\A-Za-z_0-9'{}\[\]:,]", token) for token in tokens)


def bits_of(module, tokens):
    # a connection as a list of bit names, most significant first
    if not tokens:
        return []
    if tokens[0] == "{":
        result = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                result += bits_of(module, part)
                part = []
            else:
                part.append(token)
        return result + bits_of(module, part)
    if "'" in tokens[0]:
        size, value = tokens[0].split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(int(size)))]
    name = plain(tokens[0])
    if len(tokens) == 1:
        if name in module.width:
            msb, lsb = module.width[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]
    if len(tokens) == 4:
        return ["%s[%s]" % (name, tokens[2])]
    msb, lsb = int(tokens[2]), int(tokens[4])
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]


def read_netlist(paths):
    modules = {}
    module = None
    for path in paths:
        for statement in statements(tokens_of(path)):
            head = statement[0] if statement else ""
            if head == "module":
                module = Module(plain(statement[1]))
                modules[module.name] = module
                inside = statement[statement.index("(") + 1:] if "(" in statement else []
                if any(t in DIRECTIONS for t in inside):
                    read_ansi_ports(module, inside)
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in DIRECTIONS or head in ("wire", "reg", "logic"):
                read_declaration(module, statement)
            elif head == "assign":
                # only plain connections; cell models' expressions are not followed
                equal = statement.index("=")
                right = statement[equal + 1:]
                if not simple(right):
                    continue
                targets = bits_of(module, statement[1:equal])
                sources = bits_of(module, right)
                for target, source in zip(targets, sources):
                    module.assigns[target] = source
            elif len(statement) > 3 and not re.match(r"(always|initial|parameter|localparam|end|begin)", head):
                read_instance(module, statement)
    return modules


def read_ansi_ports(module, tokens):
    direction = None
    width = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in DIRECTIONS:
            direction = token
        elif token == "[":
            width, position = parse_range(tokens, position)
            continue
        elif token not in (",", "(", ")", "logic", "wire", "reg"):
            name = plain(token)
            module.direction[name] = direction
            if width:
                module.width[name] = width
            width = None
        if token in DIRECTIONS:
            width = None
        position += 1


def read_declaration(module, statement):
    position = 1
    while position < len(statement) and statement[position] in ("wire", "reg", "logic", "signed"):
        position += 1
    width, position = parse_range(statement, position)
    for token in statement[position:]:
        if token == ",":
            continue
        name = plain(token)
        if width:
            module.width[name] = width
        if statement[0] in DIRECTIONS:
            module.direction[name] = statement[0]


def read_instance(module, statement):
    cell = plain(statement[0])
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            if statement[position] == "(":
                depth += 1
            elif statement[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        position += 1
    name = plain(statement[position])
    if statement[position + 1] != "(" or statement[-1] != ")":
        return
    pins = {}
    position += 2
    while position < len(statement) - 1:
        if statement[position] == ".":
            pin = plain(statement[position + 1])
            start = position + 3
            depth = 1
            end = start
            while depth:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                end += 1
            pins[pin] = statement[start:end - 1]
            position = end
        else:
            position += 1
    module.instances[name] = (cell, pins)


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.drivers = {}
        self.chains = {}
        self.pin_bits = {}

    def bits(self, module, instance):
        key = (module.name, instance)
        if key not in self.pin_bits:
            cell, pins = module.instances[instance]
            child = self.modules.get(cell)
            result = {}
            for pin, tokens in pins.items():
                bits = bits_of(module, tokens)
                if child and pin in child.width:
                    msb, lsb = child.width[pin]
                    indices = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
                    for index, bit in zip(indices, bits):
                        result["%s[%d]" % (pin, index)] = bit
                elif bits:
                    result[pin] = bits[0]
            self.pin_bits[key] = result
        return self.pin_bits[key]

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for instance, (cell, _) in module.instances.items():
                child = self.modules.get(cell)
                for pin, bit in self.bits(module, instance).items():
                    base = pin.split("[")[0]
                    if child and child.direction.get(base) == "output":
                        drivers[bit] = (instance, pin)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def clock_of(self, module, bit):
        # the clock port behind a clock pin, through buffers, inverters and clock gates
        drivers = self.driver_map(module)
        seen = set()
        while bit not in seen:
            seen.add(bit)
            if module.direction.get(bit.split("[")[0]) == "input":
                return bit
            if bit in module.assigns:
                bit = module.assigns[bit]
                continue
            if bit not in drivers:
                return "undriven " + bit
            instance, _ = drivers[bit]
            cell = module.instances[instance][0]
            pins = self.bits(module, instance)
            source = pins.get("CLK") if cell.startswith("ICG") else pins.get("A")
            if source is None:
                return "%s %s" % (cell, instance)
            bit = source
        return "loop at " + bit

    def trace(self, module, chain):
        # walk from scan_out back to scan_in over SI pins; returns flip-flop count, inversions,
        # the clocks seen, the scan flip-flops passed and a fault or None
        key = (module.name, chain)
        if key in self.chains:
            return self.chains[key]
        drivers = self.driver_map(module)
        bit = "scan_out[%d]" % chain
        flops = []
        inversions = 0
        clocks = set()
        seen = set()
        fault = None
        while True:
            if bit in seen:
                fault = "loop at " + bit
                break
            seen.add(bit)
            if bit == "scan_in[%d]" % chain:
                break
            if module.direction.get(bit.split("[")[0]) == "input":
                fault = "reaches input " + bit
                break
            if bit in module.assigns:
                bit = module.assigns[bit]
                continue
            if bit not in drivers:
                fault = "net %s is undriven" % bit
                break
            instance, pin = drivers[bit]
            cell = module.instances[instance][0]
            pins = self.bits(module, instance)
            if cell.startswith("SDFH") and pin == "QN":
                flops.append(instance)
                clocks.add(self.clock_of(module, pins["CLK"]))
                bit = pins.get("SI", "unconnected SI of " + instance)
            elif re.match(r"(BUF|HB)", cell):
                bit = pins["A"]
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                bit = pins["A"]
            elif cell in self.modules and re.match(r"scan_out\[\d+\]", pin):
                inner = int(pin[9:-1])
                count, inner_inversions, inner_clocks, inner_flops, inner_fault = self.trace(self.modules[cell], inner)
                if inner_fault:
                    fault = "%s chain %d: %s" % (instance, inner, inner_fault)
                    break
                flops += ["%s/%s" % (instance, name) for name in inner_flops]
                inversions += inner_inversions
                for clock in inner_clocks:
                    outer = pins.get(clock)
                    clocks.add(self.clock_of(module, outer) if outer else "unconnected " + clock)
                bit = pins.get("scan_in[%d]" % inner, "unconnected scan_in of " + instance)
            else:
                fault = "%s.%s (%s) drives the chain" % (instance, pin, cell)
                break
        result = (len(flops), inversions, clocks, flops, fault)
        self.chains[key] = result
        return result

    def scan_flops(self, module):
        result = []
        for instance, (cell, _) in module.instances.items():
            if cell.startswith("SDFH"):
                result.append(instance)
            elif cell in self.modules:
                result += ["%s/%s" % (instance, name) for name in self.scan_flops(self.modules[cell])]
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--args", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = read_netlist(options.netlists)
    design = Design(modules, options.top)
    top = design.top
    msb, lsb = top.width["scan_out"]
    chains = msb - lsb + 1

    failed = False
    arguments = []
    chained = set()
    for chain in range(chains):
        count, inversions, clocks, flops, fault = design.trace(top, chain)
        chained.update(flops)
        problems = []
        if fault:
            problems.append(fault)
        if len(clocks) > 1:
            problems.append("flip-flops on %s" % " and ".join(sorted(clocks)))
        if inversions % 2:
            problems.append("%d inverters" % inversions)
        if count == 0 and not fault:
            problems.append("no scan flip-flop")
        if problems:
            print("FAIL chain %d: %s" % (chain, "; ".join(problems)))
        failed |= bool(problems)
        arguments.append("+length%d=%d" % (chain, -1 if problems else count))
        arguments.append("+clock%d=%s" % (chain, ",".join(sorted(clocks)) if len(clocks) == 1 else "mixed"))

    every = design.scan_flops(top)
    left = sorted(set(every) - chained)
    print("%d chains traced from scan_out to scan_in: %d scan flip-flops, %d of them in chains" %
          (chains, len(every), len(chained & set(every))))
    if left:
        failed = True
        print("FAIL %d scan flip-flops in no chain, first %s" % (len(left), left[0]))
    with open(options.args, "w") as handle:
        handle.write(" ".join(arguments) + "\n")
    print("trace %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
