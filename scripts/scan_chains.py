"""Scan chains of a placed or routed Bangor-FB database, traced from each scan_in port to its scan_out port."""

import re

CHAINS = 16
LOCKUP_MASTER = "sg13g2_dllrq_1"


def is_lockup(inst):
    return inst.getMaster().getName() == LOCKUP_MASTER and inst.getName().startswith("scan_lockup")


def clock_source(term, cache):
    """Clock port reaching a pin through clock gates, buffers and inverters, or an empty string."""
    net = term.getNet()
    seen = []
    result = ""
    while net is not None:
        name = net.getName()
        if name in cache:
            result = cache[name]
            break
        seen.append(name)
        bterms = list(net.getBTerms())
        if bterms:
            result = bterms[0].getName()
            break
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if "lgcp" in master:
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"^sg13g2_(buf_|inv_|dlygate)", master):
            net = inst.findITerm("A").getNet()
        else:
            break
    for name in seen:
        cache[name] = result
    return result


def chain_successors(net, depth=0):
    """Scan inputs and scan_out ports on a net, looking through the buffers and delay cells that repair puts there."""
    found = []
    outputs = [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster().getName()
        pin = term.getMTerm().getName()
        if pin == "A" and re.match(r"^sg13g2_(buf_|dlygate)", master) and depth < 16:
            output = inst.findITerm("X").getNet()
            if output is not None:
                more, ports = chain_successors(output, depth + 1)
                found += more
                outputs += ports
        elif (pin == "SCD" and master.startswith("sg13g2_sdf")) or (pin == "D" and is_lockup(inst)):
            found.append(term)
    return found, outputs


def trace_chain(block, index, cache, fail):
    """Chain index from scan_in to scan_out, as (instance, clock, None) or (latch, 'lockup', launching clock).

    Faults go to fail(message), and the members up to the fault are returned. None means that scan_in drives nothing.
    """
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None or bterm.getNet() is None:
        fail(f"scan_in[{index}] drives nothing")
        return None
    net = bterm.getNet()
    members = []
    visited = set()
    while True:
        successors, outputs = chain_successors(net)
        if outputs:
            if outputs != [f"scan_out[{index}]"]:
                fail(f"chain {index} ends on {outputs}")
            if successors:
                fail(f"chain {index} goes on past scan_out[{index}]")
            break
        if len(successors) != 1:
            fail(f"chain {index} has {len(successors)} successors after {len(members)} cells on net {net.getName()}")
            break
        inst = successors[0].getInst()
        if inst.getName() in visited:
            fail(f"chain {index} loops at {inst.getName()}")
            break
        visited.add(inst.getName())
        if is_lockup(inst):
            members.append((inst.getName(), "lockup", clock_source(inst.findITerm("GATE_N"), cache)))
        else:
            members.append((inst.getName(), clock_source(inst.findITerm("CLK"), cache), None))
        net = inst.findITerm("Q").getNet()
        if net is None:
            fail(f"chain {index} stops at {inst.getName()}, whose Q drives nothing")
            break
    return members


def trace_chains(block, fail):
    """Every chain that starts at a connected scan_in port, by index."""
    cache = {}
    chains = {}
    for index in range(CHAINS):
        members = trace_chain(block, index, cache, fail)
        if members is not None:
            chains[index] = members
    return chains
