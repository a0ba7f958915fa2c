import fnmatch
import os
import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
build = os.environ["BUILD"]
design.evalTclString(f"source {os.environ['FLOW_DIR']}/settings.tcl")
design.readDb(f"{build}/5_place.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return design.evalTclString(f"set {name}")


def names(name):
    return setting(name).split()


def fail(message):
    sys.exit(f"scan: {message}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# registers, all of them scan flops of the kit's positive-edge kind
sequential = names("scan_sequential_masters")
scan_masters = names("scan_flop_masters")
flops = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not matches(master, sequential):
        continue
    if not matches(master, scan_masters):
        fail(f"{inst.getName()} ({master}) is no positive-edge scan flop")
    flops.append(inst)
if not flops:
    fail("the netlist holds no scan flop")

# clock of each flop, traced up to its port through buffers and clock gates
buffers = names("scan_clock_buffers")
gates = names("scan_clock_gates")
domain_of_net = {}


def clock_domain(net):
    path = []
    while net.getId() not in domain_of_net:
        path.append(net)
        ports = net.getBTerms()
        if ports:
            domain_of_net[net.getId()] = ports[0].getName()
            break
        source = driver(net)
        if source is None:
            fail(f"clock net {net.getName()} has no driver")
        inst = source.getInst()
        master = inst.getMaster().getName()
        if matches(master, gates):
            upstream = inst.findITerm("CLK")
        elif matches(master, buffers):
            upstream = inst.findITerm("A")
        else:
            fail(f"clock net {net.getName()} is driven by {inst.getName()} ({master}), which is no buffer or clock gate")
        net = upstream.getNet()
        if net is None:
            fail(f"{inst.getName()} on a clock path has no clock input")
    port = domain_of_net[net.getId()]
    for step in path:
        domain_of_net[step.getId()] = port
    return port


plan = []
for pair in setting("scan_chains").split(";"):
    clock, count = pair.split()
    plan.append((clock, int(count)))
by_domain = {clock: [] for clock, _ in plan}
for inst in flops:
    clock = inst.findITerm("CLK").getNet()
    if clock is None:
        fail(f"{inst.getName()} has no clock")
    port = clock_domain(clock)
    if port not in by_domain:
        fail(f"{inst.getName()} is clocked by {port}, which has no chain")
    by_domain[port].append(inst)

# A synchronizer's first stage is kept just ahead of its second stage, so that no chain ends on it
# and its output feeds nothing but the next flop. First stages are known by name, or by a D pin that a flop
# of another clock drives through buffers and inverters alone, since a flop that resets to 1 loses its name.
first_stage = re.compile(setting("scan_sync_first_stage"))
passing = buffers + names("scan_data_inverters")
domain = {inst.getName(): clock for clock, members in by_domain.items() for inst in members}


def distance(first, second):
    first_box, second_box = first.getBBox(), second.getBBox()
    return (abs(first_box.xMin() - second_box.xMin()) + abs(first_box.yMin() - second_box.yMin())) / dbu


def source_flop(net):
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getName() in domain:
            return inst
        if not matches(inst.getMaster().getName(), passing):
            return None
        net = inst.findITerm("A").getNet()
    return None


def next_flops(net):
    found = []
    for iterm in [] if net is None else net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getName() in domain:
            if iterm.getMTerm().getName() == "D":
                found.append(inst)
        elif matches(inst.getMaster().getName(), passing):
            found += next_flops([output for output in inst.getITerms() if output.isOutputSignal()][0].getNet())
    return found


follower = {}
for inst in flops:
    source = source_flop(inst.findITerm("D").getNet())
    foreign = source is not None and domain[source.getName()] != domain[inst.getName()]
    named = first_stage.search(inst.getName()) is not None
    if not named and not foreign:
        continue
    loads = next_flops(inst.findITerm("Q").getNet())
    if len(loads) == 1 and domain[loads[0].getName()] == domain[inst.getName()] and \
            (named or distance(inst, loads[0]) <= float(setting("scan_pair_reach"))):
        follower[inst.getName()] = loads[0]
    elif named:
        fail(f"synchronizer stage {inst.getName()} drives {len(loads)} flops, expected its second stage alone")
followed = {inst.getName() for inst in follower.values()}


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


# units of one flop, or a synchronizer's two stages
units = {clock: [] for clock, _ in plan}
for clock, members in by_domain.items():
    for inst in members:
        if inst.getName() in followed:
            continue
        group = [inst]
        while group[-1].getName() in follower:
            group.append(follower[group[-1].getName()])
        x, y = center(inst)
        units[clock].append((x, y, group))


def split(items, parts, key):
    """Split items sorted by key into parts of nearly equal flop count."""
    items = sorted(items, key=key)
    total = sum(len(group) for _, _, group in items)
    pieces = [[] for _ in range(parts)]
    done = 0
    for item in items:
        index = min(parts - 1, done * parts // total)
        pieces[index].append(item)
        done += len(item[2])
    return pieces


def serpentine(items, eastward):
    column = float(setting("scan_column_width"))
    order = []
    for index, x in enumerate(sorted({int(x // column) for x, _, _ in items}, reverse=not eastward)):
        in_column = [item for item in items if int(item[0] // column) == x]
        order += sorted(in_column, key=lambda item: item[1], reverse=bool(index % 2))
    return order


# each domain cut into bands by y, each band out to the east in its lower half and back in its upper half
chains = []
for clock, count in plan:
    if not units[clock]:
        fail(f"no scan flop is clocked by {clock}")
    for band in split(units[clock], count, key=lambda item: item[1]):
        lower, upper = split(band, 2, key=lambda item: item[1])
        order = serpentine(lower, True) + serpentine(upper, False)
        chains.append((clock, [inst for _, _, group in order for inst in group]))

# ports: scan_in[k] into the first flop, the last flop out to scan_out[k] in place of its tie
ties = names("tie_masters")
scan_en = block.findBTerm(setting("scan_enable_port"))
if scan_en is None or scan_en.getNet() is None:
    fail("no scan enable port")
enable = scan_en.getNet()
while True:
    loads = [iterm for iterm in enable.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and matches(loads[0].getInst().getMaster().getName(), buffers):
        enable = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()][0].getNet()
    else:
        break

report = []
wire_total = 0.0
for index, (clock, members) in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"no port scan_in[{index}] or scan_out[{index}]")
    if members[-1].getName() in follower:
        fail(f"chain {index} ends on the synchronizer stage {members[-1].getName()}")

    source = scan_in.getNet()
    if source is None or any(iterm.isInputSignal() for iterm in source.getITerms()):
        fail(f"scan_in[{index}] already drives logic")
    length = 0.0
    previous = center(members[0])
    for inst in members:
        if inst.findITerm("SCD").getNet() is not None or inst.findITerm("SCE").getNet() is not None:
            fail(f"{inst.getName()} is already stitched")
        inst.findITerm("SCD").connect(source)
        inst.findITerm("SCE").connect(enable)
        here = center(inst)
        length += abs(here[0] - previous[0]) + abs(here[1] - previous[1])
        previous = here
        source = inst.findITerm("Q").getNet()
        if source is None:
            fail(f"{inst.getName()} has no net on Q")

    tied = scan_out.getNet()
    if tied is not None:
        for iterm in list(tied.getITerms()):
            inst = iterm.getInst()
            if not matches(inst.getMaster().getName(), ties):
                fail(f"scan_out[{index}] is driven by {inst.getName()}, not by a tie")
            iterm.disconnect()
            if not any(other.getNet() is not None for other in inst.getITerms() if other.isOutputSignal()):
                inst.destroy(inst)
        scan_out.disconnect()
        tied.destroy(tied)
    scan_out.connect(source)
    wire_total += length
    report.append(f"{index:5d} {clock:10s} {len(members):6d} {length / 1000:9.1f}  {members[0].getName()}  {members[-1].getName()}")

# every scan flop on exactly one chain
stitched = sum(len(members) for _, members in chains)
if stitched != len(flops) or len({inst.getName() for _, members in chains for inst in members}) != len(flops):
    fail(f"{stitched} flops on chains, {len(flops)} in the netlist")

os.makedirs(f"{build}/reports", exist_ok=True)
with open(f"{build}/reports/scan_chains.txt", "w") as out:
    out.write(f"{'chain':>5s} {'clock':10s} {'flops':>6s} {'hops mm':>9s}  first  last\n")
    out.write("\n".join(report) + "\n")
    out.write(f"{stitched} flops, {len(follower)} of them fed from another clock or named as a synchronizer's first stage, each kept ahead of the flop it feeds\n")
with open(f"{build}/scan_chains.txt", "w") as out:
    out.write("# scan in, scan out, flops, clock\n")
    for index, (clock, members) in enumerate(chains):
        out.write(f"scan_in[{index}] scan_out[{index}] {len(members)} {clock}\n")
print(open(f"{build}/reports/scan_chains.txt").read(), end="")

design.writeDb(f"{build}/5_scan.odb")
