#!/usr/bin/env python3
"""Scan wiring share of the routed Bangor-FB, and its 16 chains against the flow's chain file.

Run as: openroad -python -exit scripts/check_scan_wiring.py DESIGN.odb [--chains FILE] [--limit PERCENT]

Signal wirelength is the routed length of every net that is not a supply (sig type other than POWER and GROUND),
summed over the wire segments of its dbWire along their centre lines. Vias and patches are not counted. Clock nets
are signal nets here, so they count in the total, and their length is also printed alone.

Scan wiring is the sum of two parts. Part (a) is the whole length of the nets that exist only for test: the scan port
nets, every net whose loads are all scan inputs (SCD of a scan flop, D or RESET_B of a lockup latch, a scan_out port,
or a buffer or inverter that drives only such loads), and the scan_en and test_mode trees up to the first cell that
is not a buffer or inverter. Part (b) covers the nets that a flop's Q shares between functional loads and a scan
input. It is the length of the routed edges that lie on the path from the driver to the scan input and on no path
to a functional load. Where the wire can't be split like this, the Manhattan distance from the driver pin to the scan
input stands in, and that figure is printed as an estimate.

The share must stay under 5%. A database without routed signal wires, an unrouted signal net, a wire that can't be
read, or a chain that differs from the chain file fails.
"""

import argparse
import heapq
import os
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from routed_wire import read_wire
from scan_chains import CHAINS, is_lockup, trace_chains

LIMIT_PERCENT = 5.0
REPEATER = re.compile(r"^sg13g2_(buf_|inv_|dlygate)")

failures = []


def fail(message):
    failures.append(message)


def um(length, dbu):
    return length / dbu


# Splitting a shared net's tree

def pin_shapes(term):
    """(layer name, x0, y0, x1, y1) of an instance pin or port."""
    if isinstance(term, odb.dbITerm):
        return [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                for layer, rect in term.getGeometries() if layer is not None]
    return [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for bpin in term.getBPins() for box in bpin.getBoxes() if box.getTechLayer() is not None]


def term_center(term):
    box = term.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def term_name(term):
    if isinstance(term, odb.dbITerm):
        return f"{term.getInst().getName()}/{term.getMTerm().getName()}"
    return term.getName()


class Graph:
    """Routed wire as nodes (x, y, layer) and edges (length), with segments split where another node lies on them."""

    def __init__(self, wire):
        self.nodes = set()
        for layer, a, b in wire.segments:
            self.nodes.add((*a, layer))
            self.nodes.add((*b, layer))
        for a, b in wire.vias:
            self.nodes.update((a, b))
        self.segments = list(wire.segments)
        self.vias = list(wire.vias)

    def attach(self, term):
        """Nodes where the wire reaches a pin: nodes inside its shapes, else a point of a segment crossing them."""
        found = []
        for layer, x0, y0, x1, y1 in pin_shapes(term):
            found += [node for node in self.nodes if node[2] == layer and x0 <= node[0] <= x1 and y0 <= node[1] <= y1]
        if found:
            return found
        for layer, x0, y0, x1, y1 in pin_shapes(term):
            for segment_layer, a, b in self.segments:
                if segment_layer != layer:
                    continue
                left, right = max(min(a[0], b[0]), x0), min(max(a[0], b[0]), x1)
                bottom, top = max(min(a[1], b[1]), y0), min(max(a[1], b[1]), y1)
                if left <= right and bottom <= top:
                    node = ((left + right) // 2, (bottom + top) // 2, layer)
                    self.nodes.add(node)
                    found.append(node)
        return found

    def edges(self):
        by_layer = defaultdict(list)
        for node in self.nodes:
            by_layer[node[2]].append(node)
        result = []
        for layer, a, b in self.segments:
            if a[1] == b[1]:
                lo, hi = sorted((a[0], b[0]))
                inner = sorted(node[0] for node in by_layer[layer] if node[1] == a[1] and lo < node[0] < hi)
                stops = [(x, a[1]) for x in [lo, *inner, hi]]
            else:
                lo, hi = sorted((a[1], b[1]))
                inner = sorted(node[1] for node in by_layer[layer] if node[0] == a[0] and lo < node[1] < hi)
                stops = [(a[0], y) for y in [lo, *inner, hi]]
            for start, end in zip(stops, stops[1:]):
                result.append(((*start, layer), (*end, layer), abs(end[0] - start[0]) + abs(end[1] - start[1])))
        for a, b in self.vias:
            result.append((a, b, 0))
        return result


def scan_branch(wire, driver, functional, scan):
    """Length of the edges that only the scan loads use, or None if the wire can't be split."""
    graph = Graph(wire)
    sources = graph.attach(driver)
    targets = {id(term): graph.attach(term) for term in functional + scan}
    if not sources or not all(targets.values()):
        return None
    # The router may join two pieces of a net through a pin's own metal, so a pin's nodes are joined at no length
    edges = graph.edges()
    for nodes in [sources, *targets.values()]:
        edges += [(nodes[0], node, 0) for node in nodes[1:]]
    neighbours = defaultdict(list)
    for index, (a, b, length) in enumerate(edges):
        neighbours[a].append((b, length, index))
        neighbours[b].append((a, length, index))
    distance = {node: 0 for node in sources}
    arrival = {}
    queue = [(0, node) for node in sources]
    heapq.heapify(queue)
    while queue:
        reached, node = heapq.heappop(queue)
        if reached > distance.get(node, reached):
            continue
        for other, length, index in neighbours[node]:
            if reached + length < distance.get(other, float("inf")):
                distance[other] = reached + length
                arrival[other] = (node, index, length)
                heapq.heappush(queue, (reached + length, other))

    def path_edges(term):
        candidates = [node for node in targets[id(term)] if node in distance]
        if not candidates:
            return None
        node = min(candidates, key=lambda candidate: distance[candidate])
        edges = {}
        while node in arrival:
            node, index, length = arrival[node]
            edges[index] = length
        return edges

    shared = {}
    for term in functional:
        edges = path_edges(term)
        if edges is None:
            return None
        shared.update(edges)
    branch = {}
    for term in scan:
        edges = path_edges(term)
        if edges is None:
            return None
        branch.update({index: length for index, length in edges.items() if index not in shared})
    return sum(branch.values())


# Net classification

def is_supply(net):
    return net.getSigType() in ("POWER", "GROUND")


def is_scan_input(term):
    if isinstance(term, odb.dbBTerm):
        return term.getName().startswith("scan_out")
    inst = term.getInst()
    pin = term.getMTerm().getName()
    if inst.getMaster().getName().startswith("sg13g2_sdf"):
        return pin == "SCD"
    return is_lockup(inst) and pin in ("D", "RESET_B")


def repeater_output(term):
    """Output net of a buffer, delay cell or inverter whose input is this pin, else None."""
    if not isinstance(term, odb.dbITerm) or term.getMTerm().getName() != "A":
        return None
    inst = term.getInst()
    if not REPEATER.match(inst.getMaster().getName()):
        return None
    outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
    return outputs[0].getNet() if len(outputs) == 1 else None


def loads_of(net):
    """Input pins and output ports on a net; antenna diodes are no load."""
    return [term for term in net.getITerms()
            if term.isInputSignal() and term.getInst().getMaster().getType() != "CORE_ANTENNACELL"] + \
        [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


def drivers_of(net):
    return [term for term in net.getITerms() if term.isOutputSignal()] + \
        [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]


class Classifier:
    def __init__(self):
        self.scan_only_memo = {}

    def scan_only(self, net):
        """Every load of the net is a scan input, through buffers and inverters."""
        name = net.getName()
        if name in self.scan_only_memo:
            return self.scan_only_memo[name]
        self.scan_only_memo[name] = False
        loads = loads_of(net)
        result = bool(loads) and all(self.scan_load(term) for term in loads)
        self.scan_only_memo[name] = result
        return result

    def scan_load(self, term):
        if is_scan_input(term):
            return True
        output = repeater_output(term)
        return output is not None and self.scan_only(output)


def tree(net):
    """A net and the nets below it through buffers and inverters."""
    nets = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        nets.append(current)
        for term in loads_of(current):
            output = repeater_output(term)
            if output is not None:
                pending.append(output)
    return nets


def test_mode_net(block):
    net = block.findNet("test_mode")
    if net is not None:
        return net
    for inst in block.getInsts():
        if re.search(r"(^|[./])test_mode_reg$", inst.getName()):
            q = inst.findITerm("Q")
            return q.getNet() if q is not None else None
    return None


# Chains

def read_chain_file(path):
    """Summary rows and shift order of the chain file that the scan stage writes."""
    summary = {}
    order = defaultdict(list)
    chain = None
    in_order = False
    row = re.compile(r"^(\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) \{(.*)\} \{(.*)\}$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            if line.startswith("# order"):
                in_order = True
            continue
        match = row.match(line)
        if match and not in_order:
            index = int(match[1])
            if int(match[2]) != index or int(match[3]) != index:
                fail(f"{path}:{number}: chain {index} is listed with other ports")
            domains = [part.strip() for part in match[5].split(",") if part.strip()]
            lockups = [part.strip() for part in match[6].split(",") if part.strip()]
            if not all(re.match(r"^\S+ \d+$", item) for item in domains) or \
                    not all(re.match(r"^\S+ \S+>\S+$", item) for item in lockups):
                fail(f"{path}:{number}: line not understood: {line[:80]}")
                continue
            domains = {item.split()[0]: int(item.split()[1]) for item in domains}
            summary[index] = (int(match[4]), domains, [item.split()[0] for item in lockups])
            continue
        match = re.match(r"^chain (\d+)$", line)
        if match and in_order:
            chain = int(match[1])
            continue
        match = re.match(r"^  (\S+) (lockup )?(\S+)$", line)
        if match and in_order and chain is not None:
            order[chain].append((match[1], "lockup" if match[2] else match[3], match[3] if match[2] else None))
            continue
        fail(f"{path}:{number}: line not understood: {line[:80]}")
    return summary, order


def check_chains(block, chain_file):
    chains = trace_chains(block, fail)
    lengths = {index: sum(1 for _, kind, _ in members if kind != "lockup") for index, members in chains.items()}
    for index, members in sorted(chains.items()):
        latches = [name for name, kind, _ in members if kind == "lockup"]
        print(f"chain {index:2}: {lengths[index]} flops, {len(latches)} lockup latches")
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}
    on_chains = {name for members in chains.values() for name, kind, _ in members if kind != "lockup"}
    if scan_flops - on_chains:
        fail(f"{len(scan_flops - on_chains)} scan flops are on no chain, for example {sorted(scan_flops - on_chains)[0]}")
    if len(lengths) != CHAINS:
        fail(f"{len(lengths)} chains traced, planned {CHAINS}")
    elif max(lengths.values()) - min(lengths.values()) > 1:
        fail(f"chain lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one flop")
    if lengths:
        print(f"chains: {len(lengths)}, lengths {min(lengths.values())} to {max(lengths.values())}, "
              f"{len(on_chains)} of {len(scan_flops)} scan flops")

    # Against the chain file
    if not chain_file.is_file():
        fail(f"no chain file {chain_file}")
        return
    summary, order = read_chain_file(chain_file)
    if sorted(summary) != list(range(CHAINS)) or sorted(order) != list(range(CHAINS)):
        fail(f"{chain_file} lists chains {sorted(summary)} and orders {sorted(order)}, planned 0 to {CHAINS - 1}")
    agreed = 0
    for index, members in sorted(chains.items()):
        if index not in summary or index not in order:
            continue
        length, domains, lockups = summary[index]
        listed = order[index]
        listed_flops = [name for name, kind, _ in listed if kind != "lockup"]
        counted = defaultdict(int)
        for _, kind, _ in members:
            if kind != "lockup":
                counted[kind] += 1
        problems = []
        if length != lengths[index] or length != len(listed_flops):
            problems.append(f"length {length} in the file, {len(listed_flops)} in its order, {lengths[index]} in the database")
        if domains != dict(counted):
            problems.append(f"clocks {domains} in the file, {dict(counted)} in the database")
        if lockups != [name for name, kind, _ in members if kind == "lockup"]:
            problems.append(f"lockup latches {lockups} in the file")
        if listed != members:
            first = next((position for position, (a, b) in enumerate(zip(listed, members)) if a != b),
                         min(len(listed), len(members)))
            problems.append(f"order or clocks differ from position {first}")
        for problem in problems:
            fail(f"chain {index} against {chain_file.name}: {problem}")
        if not problems:
            agreed += 1
    print(f"chain file {chain_file}: {agreed} of {CHAINS} chains agree with the database in length, clocks, "
          f"lockup latches and order")


# Wirelength

def check_wiring(block, limit):
    dbu = block.getDbUnitsPerMicron()
    classifier = Classifier()
    nets = [net for net in block.getNets() if not is_supply(net)]

    # Routed length of every signal net
    lengths = {}
    wires = {}
    unrouted = []
    unreadable = []
    patches = 0
    by_type = defaultdict(int)
    by_layer = defaultdict(int)
    for net in nets:
        if net.getSWires():
            unreadable.append(f"{net.getName()} (special wiring)")
        wire = read_wire(net)
        if wire.problem:
            unreadable.append(f"{net.getName()} ({wire.problem})")
        wires[net.getName()] = wire
        lengths[net.getName()] = wire.length()
        patches += wire.patches
        for layer, length in wire.length_by_layer().items():
            by_layer[layer] += length
        by_type[net.getSigType()] += lengths[net.getName()]
        if not wire.routed() and len(loads_of(net)) + len(drivers_of(net)) >= 2:
            unrouted.append(net.getName())
    routed = sum(1 for net in nets if wires[net.getName()].routed())
    print(f"signal nets: {len(nets)}, {routed} with routed wire, {patches} patches not counted")
    if routed == 0:
        print("no routed wire: half perimeters stand in for lengths below, a placement estimate and not a result")
        lengths = {net.getName(): half_perimeter(net) for net in nets}
        by_type = defaultdict(int)
        for net in nets:
            by_type[net.getSigType()] += lengths[net.getName()]
    total = sum(lengths.values())
    for kind, length in sorted(by_type.items()):
        print(f"  {kind:8} {um(length, dbu):12.1f} um")
    if routed:
        print("  by layer: " + ", ".join(f"{layer} {um(length, dbu):.1f}" for layer, length in sorted(by_layer.items())))
    print(f"signal wirelength: {um(total, dbu):.1f} um, clock nets included")
    if unreadable:
        fail(f"{len(unreadable)} signal nets can't be read, for example {unreadable[0]}")

    # Nets that exist only for test
    scan_en = block.findBTerm("scan_en")
    if scan_en is None or scan_en.getNet() is None:
        fail("no scan_en port net")
        enable_tree = []
    else:
        enable_tree = tree(scan_en.getNet())
    mode_net = test_mode_net(block)
    if mode_net is None:
        fail("no test_mode net (net test_mode or the Q of test_mode_reg)")
        mode_tree = []
    else:
        mode_tree = tree(mode_net)
    groups = {
        "scan_en tree": {net.getName() for net in enable_tree},
        "test_mode tree": {net.getName() for net in mode_tree},
        "scan ports": set(),
        "lockup ties": set(),
        "chain links": set(),
    }
    taken = groups["scan_en tree"] | groups["test_mode tree"]
    port_trees = {net.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")
                  and bterm.getNet() is not None for net in tree(bterm.getNet())}
    shared = []
    for net in nets:
        name = net.getName()
        if name in taken:
            continue
        loads = loads_of(net)
        scan_loads = [term for term in loads if classifier.scan_load(term)]
        if not scan_loads:
            continue
        if len(scan_loads) < len(loads):
            shared.append((net, [term for term in loads if term not in scan_loads], scan_loads))
        elif name in port_trees or any(b.getName().startswith(("scan_in", "scan_out")) for b in net.getBTerms()):
            groups["scan ports"].add(name)
        elif all(isinstance(term, odb.dbITerm) and term.getMTerm().getName() == "RESET_B" for term in loads):
            groups["lockup ties"].add(name)
        else:
            groups["chain links"].add(name)
    if not groups["scan ports"]:
        fail("no net serves a scan port alone")
    print("scan wiring (a), nets that exist only for test:")
    only = 0
    for group, names in groups.items():
        length = sum(lengths[name] for name in names)
        only += length
        print(f"  {group:15} {len(names):6} nets {um(length, dbu):12.1f} um")

    # Branches of shared stitching nets
    separated = 0
    estimated = 0
    separated_nets = 0
    estimated_nets = []
    for net, functional, scan in shared:
        drivers = drivers_of(net)
        wire = wires[net.getName()]
        branch = None
        if len(drivers) == 1 and wire.routed():
            branch = scan_branch(wire, drivers[0], functional, scan)
        if branch is not None:
            separated += branch
            separated_nets += 1
            continue
        if len(drivers) != 1:
            fail(f"shared stitching net {net.getName()} has {len(drivers)} drivers")
            continue
        start = term_center(drivers[0])
        estimated += sum(abs(term_center(term)[0] - start[0]) + abs(term_center(term)[1] - start[1]) for term in scan)
        estimated_nets.append(net.getName())
    print(f"scan wiring (b), scan branches of {len(shared)} nets shared with functional loads:")
    print(f"  routed, split off the tree    {separated_nets:6} nets {um(separated, dbu):12.1f} um")
    print(f"  estimate, driver to pin       {len(estimated_nets):6} nets {um(estimated, dbu):12.1f} um")
    if estimated_nets and routed:
        print(f"  (not split, for example {estimated_nets[0]})")

    scan = only + separated + estimated
    share = 100.0 * scan / total if total else 0.0
    if routed == 0:
        print(f"placement estimate of the scan share: {share:.2f}%")
        fail("not routed: no signal net has a routed wire")
        return
    if unrouted:
        fail(f"{len(unrouted)} signal nets with two or more pins have no routed wire, for example {unrouted[0]}")
    estimate = f", of which {um(estimated, dbu):.1f} um is an estimate" if estimated_nets else ""
    print(f"scan wiring: (a) {um(only, dbu):.1f} um + (b) {um(separated + estimated, dbu):.1f} um = "
          f"{um(scan, dbu):.1f} um{estimate}")
    unclocked = total - by_type["CLOCK"]
    print(f"scan share: {share:.2f}% of the signal wirelength, limit {limit}% "
          f"({100.0 * scan / unclocked if unclocked else 0.0:.2f}% with clock nets left out)")
    if share >= limit:
        fail(f"scan wiring is {share:.2f}% of the signal wirelength, limit {limit}%")


def half_perimeter(net):
    points = [term_center(term) for term in list(net.getITerms()) + list(net.getBTerms())]
    if len(points) < 2:
        return 0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def main():
    parser = argparse.ArgumentParser(prog="check_scan_wiring.py")
    parser.add_argument("odb", type=Path)
    parser.add_argument("--chains", type=Path, help="chain file of the scan stage (default: scan_chains.txt beside the database)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help=f"share in percent, at most {LIMIT_PERCENT}")
    arguments = parser.parse_args()
    if not 0 < arguments.limit <= LIMIT_PERCENT:
        sys.exit(f"check_scan_wiring: --limit {arguments.limit} is outside (0, {LIMIT_PERCENT}]")
    if not arguments.odb.is_file():
        sys.exit(f"check_scan_wiring: FAIL, no file {arguments.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(arguments.odb))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_scan_wiring: FAIL, {arguments.odb} holds no design")
    block = chip.getBlock()
    print(f"check_scan_wiring: {arguments.odb}")
    check_wiring(block, arguments.limit)
    check_chains(block, arguments.chains or arguments.odb.parent / "scan_chains.txt")
    if failures:
        for message in failures:
            print(f"FAIL {message}")
        print(f"check_scan_wiring: FAIL, {len(failures)} findings in {arguments.odb}")
        sys.exit(1)
    print(f"check_scan_wiring: PASS, {arguments.odb} meets the scan wiring and chain targets")


try:
    main()
except SystemExit:
    raise
except BaseException:
    traceback.print_exc()
    print("check_scan_wiring: FAIL, the check stopped on an error")
    sys.exit(1)
