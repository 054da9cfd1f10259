# Interpolation latency by register levels, from u_interp.stage0_* to the line SRAMs' write pins
#   latency.py [DATABASE]

import collections
import re
import sys

import gate_netlist

CHECK = "latency"
SOURCES = re.compile(r"^u_interp\.stage0_")
LINE_SRAMS = re.compile(r"^u_lines\.")
WRITE_PINS = ("A_DIN", "A_BM", "A_ADDR", "A_WEN", "A_MEN")
CLONE = re.compile(r"_clone\d+$")
EXPECTED = 11
BOUND = 15


def endpoints(netlist, net, memo, path=()):
    """Flops (by D) and line SRAM write pins that a net reaches through logic."""
    if net in memo:
        return memo[net]
    if net in path:
        raise gate_netlist.NetlistError(f"a loop of logic through {net}")
    found = set()
    for instance, pin in netlist.loads.get(net, []):
        if instance is None:
            continue
        cell = netlist.cell(instance)
        if cell.kind == "logic":
            for output in cell.outputs:
                following = netlist.net(instance, output)
                if following is not None:
                    found |= endpoints(netlist, following, memo, path + (net,))
        elif cell.kind == "flop" and pin == "D":
            found.add(instance)
        elif cell.kind == "macro" and LINE_SRAMS.match(instance) and pin.split("[")[0] in WRITE_PINS:
            found.add((instance, pin))
    memo[net] = found
    return found


def strongly_connected(nodes, edges):
    """Tarjan's components, iteratively; returns the set of nodes that lie on a cycle."""
    index = {}
    low = {}
    stack = []
    on_stack = set()
    cyclic = set()
    counter = 0
    for root in nodes:
        if root in index:
            continue
        work = [(root, iter(edges.get(root, ())))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            advanced = False
            for child in children:
                if child not in nodes:
                    continue
                if child not in index:
                    index[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(edges.get(child, ()))))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index[child])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                if len(component) > 1 or node in edges.get(node, ()):
                    cyclic.update(component)
    return cyclic


def node(name):
    """A register and its clones are one stage: fanout repair copies a flop, D and all."""
    return CLONE.sub("", name) if isinstance(name, str) else name


def main(odb):
    try:
        netlist = gate_netlist.load(gate_netlist.from_database(odb))
        sys.setrecursionlimit(100000)
        flops = netlist.of_kind("flop")
        copies = collections.defaultdict(list)
        for flop in flops:
            copies[node(flop)].append(flop)
        sources = sorted({node(flop) for flop in flops if SOURCES.match(flop)})
        if not sources:
            raise gate_netlist.NetlistError("no register u_interp.stage0_*")
        srams = [name for name in netlist.of_kind("macro") if LINE_SRAMS.match(name)]
        if len(srams) != 2:
            raise gate_netlist.NetlistError(f"{len(srams)} line SRAMs under u_lines, not 2")

        # register graph forward from stage 0
        memo = {}
        edges = {}
        waiting = collections.deque(sources)
        while waiting:
            register = waiting.popleft()
            if register in edges:
                continue
            edges[register] = set()
            for flop in copies[register]:
                net = netlist.net(flop, "Q")
                if net:
                    edges[register] |= {node(target) for target in endpoints(netlist, net, memo)}
            waiting += [target for target in edges[register] if isinstance(target, str) and target not in edges]
    except gate_netlist.NetlistError as error:
        gate_netlist.fail(CHECK, str(error))

    # keep what lies between stage 0 and a write pin
    backward = collections.defaultdict(set)
    for register, targets in edges.items():
        for target in targets:
            backward[target].add(register)
    pins = {target for targets in edges.values() for target in targets if isinstance(target, tuple)}
    if not pins:
        gate_netlist.fail(CHECK, "no line SRAM write pin is reached from stage 0")
    between = set()
    waiting = collections.deque(pins)
    while waiting:
        for register in backward[waiting.popleft()]:
            if register not in between:
                between.add(register)
                waiting.append(register)
    inner = {register: {target for target in edges[register] if target in between or isinstance(target, tuple)}
             for register in between}

    # Registers on a loop hold state (the write position, the line states, the configuration) and carry
    # no column, so levels run through the other registers only.
    state = strongly_connected(between - set(sources), inner)
    carried = set()
    waiting = collections.deque(source for source in sources if source in between)
    while waiting:
        register = waiting.popleft()
        if register not in carried:
            carried.add(register)
            waiting += [target for target in inner[register]
                        if isinstance(target, str) and target not in state and target not in sources]
    levels = collections.defaultdict(set)
    for source in sources:
        levels[source].add(0)
    pending = collections.Counter(target for register in carried for target in inner[register])
    waiting = collections.deque(source for source in sources if source in carried)
    while waiting:
        register = waiting.popleft()
        for target in inner[register]:
            if target in sources or target in state:
                continue
            levels[target] |= {level + 1 for level in levels[register]}
            pending[target] -= 1
            if target in carried and pending[target] == 0:
                waiting.append(target)
    unresolved = [register for register in carried if register not in sources and pending[register] > 0]
    if unresolved:
        gate_netlist.fail(CHECK, f"{len(unresolved)} registers between stage 0 and the SRAMs are not levelled, e.g. {unresolved[0]}")

    problems = []
    reached = {pin: levels[pin] for pin in pins if levels[pin]}
    split = sorted(f"{instance}/{pin} at {sorted(found)}" for (instance, pin), found in reached.items() if len(found) > 1)
    if split:
        problems.append(f"{len(split)} write pins are reached at two levels or more, e.g. {split[0]}")
    latencies = sorted({level for found in reached.values() for level in found})
    if not latencies:
        gate_netlist.fail(CHECK, "no write pin is reached through pipeline registers alone")
    latency = max(latencies)
    if len(latencies) > 1:
        first = {level: next(f"{instance}/{pin}" for (instance, pin), found in reached.items() if level in found)
                 for level in latencies}
        problems.append("the write pins are reached at levels " + ", ".join(f"{level} ({pin})" for level, pin in first.items()))
    if latency > BOUND:
        problems.append(f"L = {latency} is over {BOUND}")
    if len({instance for (instance, pin) in reached if pin.startswith("A_DIN")}) != 2:
        problems.append("A_DIN of both line SRAMs is not reached through the stages")
    if problems:
        gate_netlist.fail(CHECK, "; ".join(problems))

    # the registers of each level and the loop registers at the pins, for the record
    strays = sorted({f"{bank(register)} (level {level})" for register in carried for level in levels[register]
                     if not register.startswith(f"u_interp.stage{level}_")})
    feeding = sorted({bank(register) for register in state if any(isinstance(target, tuple) for target in inner[register])})
    counted = collections.Counter(pin.split("[")[0] for (_, pin) in reached)
    print(f"pass  {CHECK}: L = {latency} (at most {BOUND}) at "
          + ", ".join(f"{counted[group]} {group}" for group in WRITE_PINS if counted[group])
          + f" pins; levels 1 to {latency - 1} are stage1_* to stage{latency - 1}_*"
          + (f" and {', '.join(strays[:4])}" if strays else " only")
          + (f"; loop registers at the pins, not levelled: {', '.join(feeding)}" if feeding else ""))
    if latency != EXPECTED:
        print(f"note  {CHECK}: L = {latency}, where the plan has {EXPECTED}")


def bank(register):
    return re.sub(r"(\[\d+\])?\$.*", "", register)


if __name__ == "__main__":
    if len(sys.argv) > 2:
        gate_netlist.fail(CHECK, "usage: latency.py [DATABASE]")
    main(sys.argv[1] if len(sys.argv) == 2 else "build/orfs/results/ihp-sg13g2/pool_hmr/base/6_final.odb")
