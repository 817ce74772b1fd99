#!/usr/bin/env python3
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeregfile)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.aliases = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_net(items, index):
    """One net reference at items[index]: a name, a bit of a bus or a constant."""
    word = items[index]
    if re.fullmatch(r"\d+'[bh][01]", word):
        return "const:" + word[-1], index + 1
    name = bare(word)
    index += 1
    if index < len(items) and items[index] == "[":
        name = "%s[%s]" % (name, items[index + 1])
        if items[index + 2] != "]":
            raise ValueError("a net with a part select: %s" % name)
        index += 3
    return name, index


def read_netlist(path):
    with open(path) as stream:
        items = tokens(stream.read())
    netlist = Netlist()
    index = 0
    while items[index] != "module":
        index += 1
    while items[index] != ";":
        index += 1
    index += 1
    while items[index] != "endmodule":
        word = items[index]
        if word in ("input", "output", "wire", "inout"):
            width = None
            index += 1
            if items[index] == "[":
                width = (int(items[index + 1]), int(items[index + 3]))
                index += 5
            names = []
            while items[index] != ";":
                if items[index] != ",":
                    names.append(bare(items[index]))
                index += 1
            index += 1
            if word in ("input", "output"):
                for name in names:
                    bits = [name] if width is None else \
                        ["%s[%d]" % (name, bit) for bit in range(min(width), max(width) + 1)]
                    (netlist.inputs if word == "input" else netlist.outputs).extend(bits)
            continue
        if word == "assign":
            left, index = read_net(items, index + 1)
            if items[index] != "=":
                raise ValueError("unexpected assign near %s" % left)
            right, index = read_net(items, index + 1)
            if items[index] != ";":
                raise ValueError("an assign that is not a single net: %s" % left)
            netlist.aliases[left] = right
            index += 1
            continue
        master = word
        name = bare(items[index + 1])
        if items[index + 2] != "(":
            raise ValueError("unexpected text after cell %s: %s" % (name, items[index + 2]))
        index += 3
        pins = {}
        while items[index] != ")":
            if items[index] == ",":
                index += 1
                continue
            if items[index] != ".":
                raise ValueError("cell %s has a connection by order" % name)
            pin = items[index + 1]
            if items[index + 2] != "(":
                raise ValueError("cell %s pin %s" % (name, pin))
            index += 3
            if items[index] == ")":
                index += 1
                continue
            if items[index] == "{":
                # a bus pin, most significant bit first
                bits = []
                index += 1
                while items[index] != "}":
                    if items[index] == ",":
                        index += 1
                        continue
                    net, index = read_net(items, index)
                    bits.append(net)
                for bit, net in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, bit)] = net
                index += 1
            else:
                net, index = read_net(items, index)
                pins[pin] = net
            if items[index] != ")":
                raise ValueError("cell %s pin %s is not one net" % (name, pin))
            index += 1
        index += 2
        netlist.cells[name] = (master, pins)
    return netlist


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Cones:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in directions:
                raise ValueError("no LEF for %s (cell %s)" % (master, name))
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError("%s has no pin %s (cell %s)" % (master, pin, name))
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.ports = set(netlist.inputs)
        self.directions = directions
        self.memo = {}

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in self.driver:
            if net in seen:
                raise ValueError("an assign loop at %s" % net)
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def leaf(self, net):
        """The leaf a net stands for, or None when a combinational cell drives it."""
        net = self.resolve(net)
        if net.startswith("const:"):
            return net
        if net in self.driver:
            name, pin = self.driver[net]
            if SEQUENTIAL.match(self.netlist.cells[name][0]):
                return "reg:%s/%s" % (name, pin)
            return None
        if net in self.ports:
            return "port:" + net
        raise ValueError("net %s has no driver" % net)

    def support(self, net):
        net = self.resolve(net)
        path = set()
        stack = [(net, False)]
        while stack:
            top, expanded = stack.pop()
            if top in self.memo:
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = frozenset([leaf])
                continue
            name, _ = self.driver[top]
            master, pins = self.netlist.cells[name]
            inputs = [self.resolve(n) for p, n in pins.items() if self.directions[master][p] == "INPUT"]
            if expanded:
                path.discard(top)
                self.memo[top] = frozenset().union(*[self.memo[n] for n in inputs])
                continue
            if top in path:
                raise ValueError("a combinational loop through %s" % name)
            path.add(top)
            stack.append((top, True))
            for input_net in inputs:
                if input_net not in self.memo:
                    if input_net in path:
                        raise ValueError("a combinational loop through %s" % name)
                    stack.append((input_net, False))
        return self.memo[net]

    def sinks(self):
        result = {}
        for name, (master, pins) in self.netlist.cells.items():
            if not SEQUENTIAL.match(master):
                continue
            for pin, net in pins.items():
                if self.directions[master][pin] == "INPUT":
                    result["%s/%s" % (name, pin)] = net
        for port in self.netlist.outputs:
            result["port:" + port] = port
        return result

    def cone(self, net):
        """Combinational cells between a net and its leaves, inputs first."""
        order = []
        seen = set()

        def visit(current):
            current = self.resolve(current)
            if current in seen or self.leaf(current) is not None:
                return
            seen.add(current)
            name, _ = self.driver[current]
            master, pins = self.netlist.cells[name]
            for pin, input_net in pins.items():
                if self.directions[master][pin] == "INPUT":
                    visit(input_net)
            order.append(name)

        visit(net)
        return order


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description='Write the netlist edits of a functional ECO as router Tcl')
    parser.add_argument("--old", required=True, help="netlist that the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="changed registers, one pattern a line")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="Tcl edits for the router")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-cells", type=int, default=200)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Cones(read_netlist(args.old), directions)
    new = Cones(read_netlist(args.new), directions)
    old_sinks = old.sinks()
    new_sinks = new.sinks()

    only_old = sorted(set(old_sinks) - set(new_sinks))
    only_new = sorted(set(new_sinks) - set(old_sinks))
    if only_old or only_new:
        print("sinks of one netlist only, which an ECO of connections cannot make:", file=sys.stderr)
        for sink in only_old[:20]:
            print("  old only: " + sink, file=sys.stderr)
        for sink in only_new[:20]:
            print("  new only: " + sink, file=sys.stderr)
        sys.exit(1)

    patterns = []
    with open(args.registers) as stream:
        for line in stream:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(re.compile(line))
    if not patterns:
        print("%s names no register" % args.registers, file=sys.stderr)
        sys.exit(1)

    changed = []
    unlisted = []
    for sink in sorted(new_sinks):
        before = old.support(old_sinks[sink])
        after = new.support(new_sinks[sink])
        if before == after:
            continue
        if any(pattern.fullmatch(sink.rsplit("/", 1)[0]) for pattern in patterns):
            changed.append((sink, before, after))
        else:
            unlisted.append((sink, len(before), len(after), len(before & after)))
    for pattern in patterns:
        if not any(pattern.fullmatch(sink.rsplit("/", 1)[0]) for sink, _, _ in changed):
            print("no pin of a register that matches %s reads other leaves" % pattern.pattern, file=sys.stderr)
            sys.exit(1)

    lines = ["set block [ord::get_db_block]", ""]
    report = ["%d of %d sinks changed by the patch" % (len(changed), len(new_sinks))]
    cell_count = 0
    net_count = 0
    created = {}

    def leaf_net(leaf):
        kind, name = leaf.split(":", 1)
        if kind == "port":
            return "$block findNet %s" % tcl_word(name)
        if kind == "const":
            raise ValueError("a constant leaf needs a tie cell, which this script does not add")
        inst, pin = name.rsplit("/", 1)
        return "[[$block findInst %s] findITerm %s] getNet" % (tcl_word(inst), pin)

    for sink, before, after in changed:
        if sink.startswith("port:"):
            print("output port %s changed, which this script does not edit" % sink, file=sys.stderr)
            sys.exit(1)
        report.append("%s: %s -> %s" % (sink, " ".join(sorted(before)), " ".join(sorted(after))))
        net = new_sinks[sink]
        lines.append("# cone of " + sink)
        for name in new.cone(net):
            master, pins = new.netlist.cells[name]
            if name not in created:
                created[name] = "%scell%d" % (args.prefix, cell_count)
                cell_count += 1
                lines.append("set inst [odb::dbInst_create $block [[ord::get_db] findMaster %s] %s]"
                             % (master, created[name]))
                lines.append("lappend eco_cells $inst")
                for pin, pin_net in pins.items():
                    pin_net = new.resolve(pin_net)
                    if directions[master][pin] == "OUTPUT":
                        net_name = "%snet%d" % (args.prefix, net_count)
                        net_count += 1
                        created[pin_net] = net_name
                        lines.append("set net [odb::dbNet_create $block %s]" % net_name)
                    elif new.leaf(pin_net) is not None:
                        lines.append("set net [%s]" % leaf_net(new.leaf(pin_net)))
                        lines.append("if {$net eq \"NULL\"} {error \"no net at %s\"}" % new.leaf(pin_net))
                    else:
                        lines.append("set net [$block findNet %s]" % created[pin_net])
                    lines.append("[$inst findITerm %s] connect $net" % pin)
                report.append("  %s %s (from %s)" % (created[name], master, name))
        inst, pin = sink.rsplit("/", 1)
        lines.append("lappend eco_sinks %s" % tcl_word(sink))
        lines.append("set iterm [[$block findInst %s] findITerm %s]" % (tcl_word(inst), pin))
        lines.append("lappend eco_old_nets [$iterm getNet]")
        lines.append("$iterm disconnect")
        source = new.resolve(net)
        if new.leaf(source) is not None:
            lines.append("set net [%s]" % leaf_net(new.leaf(source)))
            lines.append("if {$net eq \"NULL\"} {error \"no net at %s\"}" % new.leaf(source))
            lines.append("$iterm connect $net")
        else:
            lines.append("$iterm connect [$block findNet %s]" % created[source])
        lines.append("")
    if cell_count > args.max_cells:
        print("the cones hold %d cells, over %d" % (cell_count, args.max_cells), file=sys.stderr)
        sys.exit(1)

    report.append("")
    report.append("%d other sinks read other leaves after resynthesis, left to equivalence "
                  "(leaves before, after, shared):" % len(unlisted))
    for sink, before, after, shared in unlisted:
        report.append("  %s %d %d %d" % (sink, before, after, shared))

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
