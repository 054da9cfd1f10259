#!/usr/bin/env python3
"""How much of the unchanged nets' coupling to an ECO round's changed nets survives the round.

Usage: coupling_kept.py BEFORE AFTER CHANGED

BEFORE is the extraction of the round's input (flow/extract.tcl), AFTER that of its result (or
sign-off's SPEF of it), CHANGED the round's list of changed nets (flow/eco.tcl writes
ECO_OUTPUT_changed_nets.txt). Prints the total over the unchanged nets before and after, and the
ten nets with the most such coupling before. The run record eco-correlation quotes it.
"""
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
import spef_merge  # noqa: E402


def coupling(path, changed):
    _, _, blocks, _, c_unit, _ = spef_merge.read_spef(path)
    owner = {}
    for name, block in blocks.items():
        for line in block:
            if line.startswith(('*I ', '*P ')):
                owner[spef_merge.canonical(line.split()[1])] = name
    totals = defaultdict(float)
    for name, block in blocks.items():
        if name in changed:
            continue
        section = None
        for line in block:
            fields = line.split()
            if line.startswith('*'):
                section = fields[0]
            elif section == '*CAP' and len(fields) == 4:
                nets = [spef_merge.node_net(node, owner, blocks) for node in fields[1:3]]
                if any(net is not None and net != name and net in changed for net in nets):
                    totals[name] += float(fields[3]) * c_unit * 1e15
    return totals


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: coupling_kept.py BEFORE AFTER CHANGED')
    with open(sys.argv[3]) as handle:
        changed = {spef_merge.canonical(line.strip()) for line in handle if line.strip()}
    before = coupling(sys.argv[1], changed)
    after = coupling(sys.argv[2], changed)
    total_before = sum(before.values())
    total_after = sum(after.get(name, 0.0) for name in before)
    if total_before == 0:
        sys.exit('coupling_kept: no coupling to changed nets before the round')
    print(f'{len(before)} unchanged nets coupled to changed nets: {total_before:.1f} fF before, '
          f'{total_after:.1f} fF after, {100 * total_after / total_before:.0f}% kept')
    for name in sorted(before, key=lambda n: -before[n])[:10]:
        print(f'  {name:50s} {before[name]:7.1f} -> {after.get(name, 0.0):7.1f} fF')


if __name__ == '__main__':
    main()
