import argparse
import os
import re

from scan_chains import fail, plain, read_chains

SCAN_DATA = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    arguments = parser.parse_args()

    chains = {chain: [name for _, name, _ in sorted(entries)]
              for chain, entries in read_chains(arguments.chains).items()}
    if any(len(chains.get(chain, [])) < 4 for chain in range(1, 7)):
        fail("chains 1 to 6 need at least 4 flops each to be broken")

    with open(arguments.netlist) as netlist:
        statements = netlist.read().split(";")
    where = {}
    for index, statement in enumerate(statements):
        match = re.match(r"^\s*\w+\s+(\\\S+|[A-Za-z_]\w*)\s*\(\s*\.", statement)
        if match:
            where[plain(match.group(1))] = index

    # nets as written, an escaped name keeping the space that ends it
    def scan_data(name):
        match = SCAN_DATA.search(statements[where[name]])
        if match is None:
            fail(f"{name} has no SCD connection")
        net = match.group(1).strip()
        return net + " " if net.startswith("\\") else net

    def connect(name, net):
        statements[where[name]] = SCAN_DATA.sub(lambda _: f".SCD({net})", statements[where[name]], count=1)

    def middle(chain):
        return len(chains[chain]) // 2

    # Each chain 1 to 6 is broken in its own way at its middle flop.
    # Chains 0 and 7 are left whole and must still pass.
    notes = []

    # one flop short: the middle flop reads what its predecessor reads
    flop, before = chains[1][middle(1)], chains[1][middle(1) - 1]
    connect(flop, scan_data(before))
    notes.append(f"chain 1: {flop} bypasses {before}, one flop short")

    # cut
    flop = chains[2][middle(2)]
    connect(flop, "")
    notes.append(f"chain 2: {flop} has its SCD open")

    # two links crossed between chains
    first, second = chains[3][middle(3)], chains[4][middle(4)]
    first_net, second_net = scan_data(first), scan_data(second)
    connect(first, second_net)
    connect(second, first_net)
    notes.append(f"chains 3 and 4: {first} and {second} swap their SCD nets")

    # inverted: an inverter in front of the middle flop
    flop = chains[5][middle(5)]
    source = scan_data(flop)
    connect(flop, "scan_fault_inverted")
    statements[-1] = f"\n sg13g2_inv_1 scan_fault_inverter (.A({source}), .Y(scan_fault_inverted));{statements[-1]}"
    notes.append(f"chain 5: an inverter drives the SCD of {flop}")

    os.makedirs(arguments.output, exist_ok=True)
    with open(f"{arguments.output}/mosaicker.v", "w") as netlist:
        netlist.write(";".join(statements))

    # one flop long: the chain file leaves out the last flop of chain 6
    with open(arguments.chains) as listing, open(f"{arguments.output}/scan_chains.txt", "w") as output:
        last = chains[6][-1]
        for line in listing:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "6" and plain(fields[2]) == last:
                continue
            output.write(line)
    notes.append(f"chain 6: the chain file leaves out its last flop {last}, so the chain is one flop long")

    print("\n".join(notes))


if __name__ == "__main__":
    main()
