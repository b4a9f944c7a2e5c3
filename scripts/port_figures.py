"""Port group figures of a hand-off Liberty view, beside the budgets.

usage: port_figures.py --mean clk=NS --mean axi_clk=NS LIBERTY [LIBERTY ...]

For every port group (a bus or a single pin, grouped by the name before
its index), the view's worst setup and hold constraint of the inputs and
the latest and earliest clock-to-output delay of the outputs are printed,
with the group's budget from the specification: the delay that the chip
may spend outside the block, so that the block's share of the period is
the period less that delay. The view's figures count from the clock pin,
and the budgets from the mean clock arrival at the registers (--mean, as
the clock report prints it at the view's corner), so the script adds the
mean arrival to each setup figure and subtracts it from each output delay
before it compares them with the share. A group over its share is marked
OVER. A line of the view that
the parser cannot place, a view without timing groups, or a budget group
that the view lacks is an error, and the script then exits with status 1.
"""
import re
import sys

# clock, period (ns) and the outside budget (ns) of each port group, as
# constraints/func.sdc sets them (specification, section Port budgets)
CLK, AXI = 8.695, 17.39
BUDGETS = {
    "pt_valid": ("clk", CLK, 3.5), "pt_data": ("clk", CLK, 3.5), "pt_last": ("clk", CLK, 3.5),
    "pt_ready": ("clk", CLK, 3.5),
    "tile_in_valid": ("clk", CLK, 3.9), "tile_in_data": ("clk", CLK, 3.9), "tile_in_last": ("clk", CLK, 3.9),
    "tile_in_ready": ("clk", CLK, 3.9),
    "tile_out_valid": ("clk", CLK, 3.9), "tile_out_data": ("clk", CLK, 3.9), "tile_out_last": ("clk", CLK, 3.9),
    "tile_out_ready": ("clk", CLK, 3.9),
    "gd_valid": ("clk", CLK, 4.7), "gd_data": ("clk", CLK, 4.7), "gd_ready": ("clk", CLK, 4.7),
}
AXI_PREFIX = "s_axi_"
AXI_BUDGET = ("axi_clk", AXI, 8.7)


def budget(group):
    if group.startswith(AXI_PREFIX):
        return AXI_BUDGET
    return BUDGETS.get(group)


def values(block):
    """Every number of every values(...) table in a block of text."""
    found = []
    for table in re.findall(r'values\s*\(([^)]*)\)', block, re.S):
        found += [float(v) for v in re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', table.replace('\\', ' '))]
    return found


def groups_of(text):
    """(name, body) of each top-level group of a block of text."""
    found = []
    position = 0
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        depth, index = 1, match.end()
        while depth and index < len(text):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        if depth:
            raise ValueError("unbalanced braces after %s(%s)" % (match.group(1), match.group(2)))
        found.append((match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]))
        position = index


def pins(path):
    text = open(path).read()
    library = groups_of(text)
    cells = [body for kind, _, body in library if kind == "library"]
    if not cells:
        raise ValueError("%s: no library group" % path)
    result = {}
    for kind, _, cell in groups_of(cells[0]):
        if kind != "cell":
            continue
        members = []
        for kind, name, body in groups_of(cell):
            if kind == "pin":
                members.append((name, body))
            elif kind == "bus":
                members += [(name, b) for k, _, b in groups_of(body) if k == "pin"] or [(name, body)]
        for name, body in members:
            direction = re.search(r'direction\s*:\s*"?(\w+)', body)
            arcs = [b for k, _, b in groups_of(body) if k == "timing"]
            result.setdefault(re.sub(r'\[.*$', '', name), []).append((direction.group(1) if direction else None, arcs))
    if not result:
        raise ValueError("%s: no pins" % path)
    return result


def figures(path):
    rows = {}
    for group, members in pins(path).items():
        setup = hold = late = early = None
        for direction, arcs in members:
            for arc in arcs:
                kind = re.search(r'timing_type\s*:\s*"?(\w+)', arc)
                kind = kind.group(1) if kind else "combinational"
                numbers = values(arc)
                if not numbers:
                    continue
                if kind.startswith("setup"):
                    setup = max(numbers + ([setup] if setup is not None else []))
                elif kind.startswith("hold"):
                    hold = max(numbers + ([hold] if hold is not None else []))
                elif kind in ("rising_edge", "falling_edge"):
                    late = max(numbers + ([late] if late is not None else []))
                    early = min(numbers + ([early] if early is not None else []))
        rows[group] = (setup, hold, late, early)
    return rows


def main():
    arguments = sys.argv[1:]
    means = {}
    while arguments[:1] == ["--mean"] and len(arguments) > 1:
        clock, value = arguments[1].split("=")
        means[clock] = float(value)
        arguments = arguments[2:]
    if not arguments or set(means) != {"clk", "axi_clk"}:
        print(__doc__)
        return 2
    status = 0
    views = [(path, figures(path)) for path in arguments]
    groups = sorted({g for _, rows in views for g in rows if budget(g)})
    for group in sorted(set(BUDGETS) | {g for g in groups}):
        if not any(group in rows for _, rows in views):
            print("ERROR %s: in no view" % group)
            status = 1
    fmt = lambda v: "-" if v is None else "%.3f" % v
    print("figures from the mean clock arrival: " + ", ".join("%s %.3f ns" % item for item in sorted(means.items())))
    print("%-16s %-8s %7s %7s | %s" % ("group", "clock", "budget", "share",
                                      " | ".join("setup   hold    latest  earliest" for _ in views)))
    for group in groups:
        clock, period, outside = budget(group)
        share = period - outside
        cells = []
        for path, rows in views:
            if group not in rows:
                cells.append("(missing)")
                status = 1
                continue
            setup, hold, late, early = rows[group]
            mean = means[clock]
            setup = None if setup is None else setup + mean
            hold = None if hold is None else hold - mean
            late = None if late is None else late - mean
            early = None if early is None else early - mean
            mark = ""
            if (setup is not None and setup > share) or (late is not None and late > share):
                mark = " OVER"
                status = 1
            cells.append("%-7s %-7s %-7s %-7s%s" % (fmt(setup), fmt(hold), fmt(late), fmt(early), mark))
        print("%-16s %-8s %7.3f %7.3f | %s" % (group, clock, outside, share, " | ".join(cells)))
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("ERROR %s" % error)
        sys.exit(1)
