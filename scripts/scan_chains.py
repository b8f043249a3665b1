"""Traces the scan chains of a flat netlist from scan_out back to scan_in.

Usage: python3 scripts/scan_chains.py NETLIST --models CELLS.v [CELLS.v ...]
           [--chains 8] [--balance-pct 10] [--record chains.txt]
           [--plusargs FILE] [--order FILE]
"""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"wire", "reg", "logic", "signed", "supply0", "supply1", "tri"}
NON_INVERTING = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*|probe_p)_\d+$")
INVERTING = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")


class TraceError(Exception):
    pass


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith(("//", "/*")):
            yield token


def display(name):
    return name[1:] if name.startswith("\\") else name


# pin directions of the cell models
def model_pins(paths):
    models = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            pins = models.setdefault(name, {})
            direction = None
            depth = 0
            for token in tokens(body):
                if token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif depth:
                    continue
                elif token in ("input", "inout"):
                    direction = "in"
                elif token == "output":
                    direction = "out"
                elif token == ";":
                    direction = None
                elif direction and re.match(r"[A-Za-z_]", token) and token not in KEYWORDS:
                    pins[token] = direction
    return models


class Netlist:
    def __init__(self, path, models):
        with open(path, errors="replace") as handle:
            stream = list(tokens(handle.read()))
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.models = models
        try:
            self.parse(stream)
        except (IndexError, ValueError):
            raise TraceError("the netlist ends inside a statement") from None

    def parse(self, stream):
        position = 0
        modules = 0
        while position < len(stream):
            token = stream[position]
            if token == "module":
                modules += 1
                if modules > 1:
                    raise TraceError("more than one module in the netlist")
                position = stream.index(";", position) + 1
            elif token in ("input", "output", "inout"):
                position = self.declaration(stream, position)
            elif token in ("wire", "reg", "assign", "supply0", "supply1"):
                if token == "assign":
                    raise TraceError("assign statements are not traced")
                position = stream.index(";", position) + 1
            elif token == "endmodule":
                position += 1
            else:
                position = self.instance(stream, position)
        if not modules:
            raise TraceError("no module in the netlist")

    def declaration(self, stream, position):
        direction = stream[position]
        position += 1
        width = None
        if stream[position] == "[":
            msb, lsb = int(stream[position + 1]), int(stream[position + 3])
            width = (msb, lsb)
            position += 5
        while stream[position] != ";":
            name = stream[position]
            if name != ",":
                self.ports[name] = (direction, width)
                if direction == "input":
                    for bit in self.port_bits(name):
                        self.driver[bit] = ("port", bit)
            position += 1
        return position + 1

    def port_bits(self, name):
        width = self.ports[name][1]
        if width is None:
            return [name]
        low, high = min(width), max(width)
        return [f"{name}[{index}]" for index in range(low, high + 1)]

    def instance(self, stream, position):
        cell, name = stream[position], stream[position + 1]
        if stream[position + 2] != "(":
            raise TraceError(f"unparsed statement at {cell} {name}")
        if cell not in self.models:
            raise TraceError(f"no model for cell {cell} ({display(name)})")
        position += 3
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            if stream[position] != "." or stream[position + 2] != "(":
                raise TraceError(f"unparsed connection in {display(name)}")
            pin = stream[position + 1]
            position += 3
            expression = []
            depth = 1
            while True:
                token = stream[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if not depth:
                        break
                expression.append(token)
                position += 1
            position += 1
            net = self.net(expression)
            if net is not None:
                pins[pin] = net
                if self.models[cell].get(pin) == "out":
                    if net in self.driver:
                        raise TraceError(f"net {display(net)} has two drivers")
                    self.driver[net] = (name, pin)
        if stream[position + 1] != ";":
            raise TraceError(f"unparsed statement after {display(name)}")
        self.instances[name] = (cell, pins)
        return position + 2

    @staticmethod
    def net(expression):
        # Buses and constants are never on a scan or clock path, so only single nets are kept.
        if len(expression) == 1 and re.match(r"[A-Za-z_\\]", expression[0]):
            return expression[0]
        if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
            return f"{expression[0]}[{expression[2]}]"
        return None


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.domains = {}

    def through(self, net, follow_clock_gates=False):
        """Follows a net back through buffers and inverters to its source."""
        inverted = 0
        latches = []
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"loop at net {display(net)}")
            seen.add(net)
            source = self.netlist.driver.get(net)
            if source is None:
                return ("undriven", net, inverted, latches)
            name, pin = source
            if name == "port":
                return ("port", pin, inverted, latches)
            cell, pins = self.netlist.instances[name]
            if NON_INVERTING.search(cell) and "A" in pins:
                net = pins["A"]
            elif INVERTING.search(cell) and "A" in pins:
                net = pins["A"]
                inverted ^= 1
            elif follow_clock_gates and CLOCK_GATE.search(cell) and pin == "GCLK":
                net = pins["CLK"]
            elif not follow_clock_gates and is_latch(self.netlist.models[cell]) and pin == "Q":
                latches.append(name)
                net = pins["D"]
            elif is_scan_flop(self.netlist.models[cell]) and pin in ("Q", "Q_N"):
                return ("flop", name, inverted ^ (pin == "Q_N"), latches)
            else:
                return ("cell", name, inverted, latches)

    def domain(self, net):
        if net not in self.domains:
            kind, name, _, _ = self.through(net, follow_clock_gates=True)
            self.domains[net] = name if kind == "port" else f"?{display(name)}"
        return self.domains[net]

    def flop_domain(self, name):
        pins = self.netlist.instances[name][1]
        clock = pins.get("CLK", pins.get("CLK_N"))
        return self.domain(clock) if clock else "?unclocked"


def is_scan_flop(model):
    return "SCD" in model


def is_latch(model):
    return "D" in model and ("GATE_N" in model or "GATE" in model) and "SCD" not in model


def trace(netlist, expected_chains):
    tracer = Tracer(netlist)
    flops = sorted(name for name, (cell, pins) in netlist.instances.items() if is_scan_flop(netlist.models[cell]))
    problems = []

    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise TraceError("no scan_in or scan_out port")
    inputs = netlist.port_bits("scan_in")
    outputs = netlist.port_bits("scan_out")
    if len(outputs) != expected_chains or len(inputs) != expected_chains:
        problems.append(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs, expected {expected_chains} each")

    chains = []
    placed = {}
    for index, port in enumerate(outputs):
        members = []
        links = []
        kind, name, inverted, latches = tracer.through(port)
        while kind == "flop":
            if name in placed:
                problems.append(f"chain {index}: {display(name)} is already in chain {placed[name]}")
                break
            placed[name] = index
            members.append(name)
            links.append((inverted, latches))
            scan_data = netlist.instances[name][1].get("SCD")
            if scan_data is None:
                kind, inverted, latches = "constant", 0, []
                break
            kind, name, inverted, latches = tracer.through(scan_data)
        links.append((inverted, latches))
        members.reverse()
        links.reverse()
        start = name if kind == "port" else None
        if start != f"scan_in[{index}]":
            what = {"port": "port", "cell": "cell", "undriven": "undriven net", "flop": "loop at",
                    "constant": "a constant on SCD of"}[kind]
            problems.append(f"chain {index}: starts at {what} {display(name)}, not at scan_in[{index}]")
        chains.append({"index": index, "members": members, "links": links, "start": start})

    # every scan flop in exactly one chain
    loose = [name for name in flops if name not in placed]
    if loose:
        problems.append(f"{len(loose)} scan flops in no chain, among them {display(loose[0])}")

    # domains and lockup latches
    for chain in chains:
        domains = [tracer.flop_domain(name) for name in chain["members"]]
        chain["domains"] = domains
        for name, domain in zip(chain["members"], domains):
            if domain.startswith("?"):
                problems.append(f"chain {chain['index']}: {display(name)} is clocked from {domain[1:]}, not a clock port")
        for position in range(1, len(domains)):
            launch, capture = domains[position - 1], domains[position]
            latches = chain["links"][position][1]
            where = f"chain {chain['index']}: {display(chain['members'][position - 1])} -> {display(chain['members'][position])}"
            if launch != capture and not latches:
                problems.append(f"{where} goes from {launch} to {capture} without a lockup latch")
            for latch in latches:
                cell, pins = netlist.instances[latch]
                if "GATE_N" not in pins or tracer.domain(pins["GATE_N"]) != launch:
                    problems.append(f"{where}: lockup latch {display(latch)} is not open on low {launch}")
        chain["inverted"] = sum(inverted for inverted, _ in chain["links"]) % 2
        chain["latches"] = sum(len(latches) for _, latches in chain["links"])
    return flops, chains, problems


def read_record(path):
    record = {}
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            if not line.strip():
                continue
            fields = dict(zip(header, line.split("\t")))
            record[int(fields["chain"])] = {
                "flops": int(fields["flops"]), "latches": int(fields["latches"]),
                "first": fields["first"].strip().replace("\\", ""), "last": fields["last"].strip().replace("\\", "")}
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance-pct", type=float, default=10.0)
    parser.add_argument("--record", help="chains as the stitching step wrote them")
    parser.add_argument("--plusargs", help="chain lengths for the shift testbench")
    parser.add_argument("--order", help="every chain's flops in shift order")
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist, model_pins(options.models))
        flops, chains, problems = trace(netlist, options.chains)
    except (OSError, TraceError, ValueError, IndexError, KeyError) as error:
        print(f"scan chains: cannot trace {options.netlist}: {error}")
        return 1

    # balance
    lengths = [len(chain["members"]) for chain in chains]
    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        if spread > options.balance_pct:
            problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.1f}%, more than {options.balance_pct:g}%")
    elif chains:
        problems.append("a chain holds no flop")

    # the stitching step's own record
    if options.record:
        try:
            record = read_record(options.record)
        except (OSError, KeyError, ValueError) as error:
            problems.append(f"cannot read {options.record}: {error}")
            record = None
        if record is not None:
            if sorted(record) != list(range(len(chains))):
                problems.append(f"{options.record} lists chains {sorted(record)}")
            for chain in chains:
                entry = record.get(chain["index"])
                if entry is None or not chain["members"]:
                    continue
                traced = {"flops": len(chain["members"]), "latches": chain["latches"],
                          "first": display(chain["members"][0]), "last": display(chain["members"][-1])}
                for key, value in traced.items():
                    if entry[key] != value:
                        problems.append(f"chain {chain['index']}: {key} is {value} in the netlist, {entry[key]} in {options.record}")

    print(f"scan chains: {len(flops)} scan flops, {len(chains)} chains in {options.netlist}")
    for chain in chains:
        runs = []
        for domain in chain["domains"]:
            if runs and runs[-1][0] == domain:
                runs[-1][1] += 1
            else:
                runs.append([domain, 1])
        domains = ", ".join(f"{domain} {count}" for domain, count in runs) or "none"
        print(f"chain {chain['index']}: {len(chain['members'])} flops, {chain['latches']} lockup latches, "
              f"inverted {chain['inverted']}, domains {domains}")
    for problem in problems:
        print(f"FAIL {problem}")

    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            handle.write(f"+chains={len(chains)}\n")
            for chain in chains:
                handle.write(f"+chain_length_{chain['index']}={len(chain['members'])}\n")
                handle.write(f"+chain_inverted_{chain['index']}={chain['inverted']}\n")
    if options.order:
        with open(options.order, "w") as handle:
            handle.write("chain\tposition\tdomain\tlatches_before\tflop\n")
            for chain in chains:
                for position, (name, domain) in enumerate(zip(chain["members"], chain["domains"])):
                    latches = " ".join(display(latch) for latch in chain["links"][position][1])
                    handle.write(f"{chain['index']}\t{position}\t{domain}\t{latches or '-'}\t{display(name)}\n")

    print(f"scan chains: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
