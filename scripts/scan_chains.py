import argparse
import re
import sys

CHAINS = 8
CLOCKS = ("clk", "axi_clk")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(\s*\.", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$")


def fail(message):
    print(f"scan-shift: FAIL, {message}")
    sys.exit(1)


# a name as Verilog escapes it (leading backslash) or as the database
# writes it (a backslash before each bracket), both to the bare name
def plain(name):
    if name.startswith("\\") and "\\" not in name[1:]:
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_netlist(path):
    """Cell and pin connections of every instance, and the assigned nets."""
    instances = {}
    aliases = {}
    with open(path) as netlist:
        for statement in netlist.read().split(";"):
            match = INSTANCE.match(statement)
            if match:
                cell, name = match.groups()
                pins = {pin: plain(net.strip()) for pin, net in PIN.findall(statement)}
                instances[plain(name)] = (cell, pins)
                continue
            match = ASSIGN.match(statement)
            if match:
                aliases[plain(match.group(1))] = plain(match.group(2))
    return instances, aliases


# the clock port behind a flop, through buffers, inverters, delay cells and
# clock gates
def clock_roots(instances, aliases):
    drivers = {}
    for name, (_, pins) in instances.items():
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    roots = {}

    def root(net):
        path = []
        while net not in CLOCKS and net not in roots and len(path) < 1000:
            path.append(net)
            if net in aliases:
                net = aliases[net]
            elif net in drivers:
                _, pins = instances[drivers[net]]
                net = pins.get("CLK", pins.get("A"))
            else:
                net = None
                break
        found = net if net in CLOCKS else roots.get(net)
        for step in path:
            roots[step] = found
        return found

    return root


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path} line {number} is not 'chain position instance clock': {line.strip()}")
            chain, position = int(fields[0]), int(fields[1])
            chains.setdefault(chain, []).append((position, plain(fields[2]), fields[3]))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("build")
    arguments = parser.parse_args()

    instances, aliases = read_netlist(arguments.netlist)
    clock_root = clock_roots(instances, aliases)
    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"chains {sorted(chains)} listed, {CHAINS} expected (0 to {CHAINS - 1})")

    plusargs = []
    checks = []
    listed = set()
    for chain in range(CHAINS):
        entries = sorted(chains[chain])
        positions = [position for position, _, _ in entries]
        if positions != list(range(len(entries))):
            fail(f"chain {chain} positions are not 0 to {len(entries) - 1} once each")
        clocks = {clock for _, _, clock in entries}
        if len(clocks) != 1 or not clocks <= set(CLOCKS):
            fail(f"chain {chain} is listed on clocks {sorted(clocks)}, one of {CLOCKS} expected")
        clock = entries[0][2]
        for position, name, _ in entries:
            if name not in instances:
                fail(f"chain {chain} position {position}: {name} is not in {arguments.netlist}")
            cell, pins = instances[name]
            if "SCD" not in pins:
                fail(f"chain {chain} position {position}: {name} ({cell}) has no SCD pin")
            found = clock_root(pins.get("CLK"))
            if found != clock:
                fail(f"chain {chain} position {position}: {name} is clocked from {found}, the chain file says {clock}")
            if name in listed:
                fail(f"{name} is listed twice")
            listed.add(name)
            checks.append(f'position({chain}, {position}, dut.{escaped(name)}.Q, "{name}");')
        plusargs += [f"+length{chain}={len(entries)}", f"+clock{chain}={clock}"]
        print(f"chain {chain}: {len(entries)} flops on {clock}")

    unlisted = sum(1 for name, (_, pins) in instances.items() if "SCD" in pins and name not in listed)
    print(f"{len(listed)} flops on chains, {unlisted} scan flops of the netlist on none")

    with open(f"{arguments.build}/scan_positions.svh", "w") as output:
        output.write("\n".join(checks) + "\n")
    with open(f"{arguments.build}/plusargs", "w") as output:
        output.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
