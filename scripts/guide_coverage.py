#!/usr/bin/env python3
"""Guide coverage of the couplings that an ECO round's changed nets had with unchanged nets: an
estimate of which of those couplings survive the round, tried for the round's estimate and not
adopted (run record eco-correlation).

Usage:
  guide_coverage.py nets BEFORE AFTER CHANGED > NETS
  guide_coverage.py fractions BEFORE AFTER CHANGED OLD_SHAPES NEW_SHAPES PAIRS [--distance UM]

BEFORE is the extraction of the round's input, AFTER that of its result (or sign-off's SPEF of it),
CHANGED the round's list of changed nets (flow/eco.tcl writes ECO_OUTPUT_changed_nets.txt, new nets
included). 'nets' lists the nets that the shapes are needed for: every changed net and every
unchanged net coupled to one, before or after. OLD_SHAPES and NEW_SHAPES are scripts/wire_shapes.tcl
dumps of those nets from the round's input and result databases; the result keeps the round's
global-routing guides.

For each unchanged net A coupled to a changed net B before the round, the lengths over which B's old
wire runs beside A's (same layer and direction, centre lines at most UM apart, default 1.5) are
found, and the fraction of that length that lies inside the new guides of the changed nets on the
same layer. PAIRS gets one line a pair (A, B, fraction), which flow/spef_merge.py --kept-pairs reads.
The summary sets each unchanged net's coupling to changed nets after the round against three
guesses: all of it kept, none kept, and the guide fraction kept.
"""
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
import spef_merge  # noqa: E402


def fail(message):
    sys.exit(f'guide_coverage: {message}')


def read_names(path):
    with open(path) as handle:
        return {spef_merge.canonical(line.strip()) for line in handle if line.strip()}


def couplings(path, changed):
    """(unchanged net, changed net) -> coupling in fF"""
    _, _, blocks, _, c_unit, _ = spef_merge.read_spef(path)
    owner = {}
    for name, block in blocks.items():
        for line in block:
            if line.startswith(('*I ', '*P ')):
                owner[spef_merge.canonical(line.split()[1])] = name
    pairs = defaultdict(float)
    for name, block in blocks.items():
        if name in changed:
            continue
        section = None
        for line in block:
            fields = line.split()
            if line.startswith('*'):
                section = fields[0]
            elif section == '*CAP' and len(fields) == 4:
                for node in fields[1:3]:
                    other = spef_merge.node_net(node, owner, blocks)
                    if other is not None and other != name and other in changed:
                        pairs[(name, other)] += float(fields[3]) * c_unit * 1e15
                        break
    return pairs


def read_shapes(path):
    wires, guides = defaultdict(list), defaultdict(list)
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            fields = raw.rstrip('\n').split('\t')
            if fields[0] == 'M' and len(fields) == 2:
                continue
            if fields[0] not in ('W', 'G') or len(fields) != 7:
                fail(f'{path}:{number}: line not understood')
            box = tuple(int(value) for value in fields[3:7])
            (wires if fields[0] == 'W' else guides)[fields[1]].append((fields[2], box))
    if not wires:
        fail(f'{path}: no wire shapes')
    return wires, guides


def centre_line(box):
    x0, y0, x1, y1 = box
    if x1 - x0 >= y1 - y0:
        return 'h', (y0 + y1) / 2, x0, x1
    return 'v', (x0 + x1) / 2, y0, y1


def beside(shapes_a, shapes_b, distance):
    """stretches of b's shapes that run beside a's: (layer, direction, low, high, b's centre)"""
    by_layer = defaultdict(list)
    for layer, box in shapes_b:
        by_layer[layer].append(centre_line(box))
    stretches = []
    for layer, box in shapes_a:
        direction, centre, low, high = centre_line(box)
        for other_direction, other_centre, other_low, other_high in by_layer[layer]:
            gap = abs(centre - other_centre)
            if other_direction != direction or gap > distance or gap < 1:
                continue
            start, end = max(low, other_low), min(high, other_high)
            if end > start:
                stretches.append((layer, direction, start, end, other_centre))
    return stretches


def covered(stretches, guides):
    total = inside = 0
    for layer, direction, low, high, centre in stretches:
        total += high - low
        spans = []
        for guide_layer, (x0, y0, x1, y1) in guides:
            if guide_layer != layer:
                continue
            if direction == 'h' and y0 <= centre <= y1:
                spans.append((max(low, x0), min(high, x1)))
            elif direction == 'v' and x0 <= centre <= x1:
                spans.append((max(low, y0), min(high, y1)))
        reach = low
        for start, end in sorted(span for span in spans if span[1] > span[0]):
            if end > reach:
                inside += end - max(start, reach)
                reach = end
    return total, inside


def main():
    args = sys.argv[1:]
    if args[:1] == ['nets'] and len(args) == 4:
        changed = read_names(args[3])
        names = set(changed)
        for path in args[1:3]:
            for unchanged, other in couplings(path, changed):
                names.update((unchanged, other))
        print('\n'.join(sorted(names)))
        return
    distance = 1.5
    if '--distance' in args:
        position = args.index('--distance')
        try:
            distance = float(args[position + 1])
        except (IndexError, ValueError):
            fail('--distance needs a number of um')
        del args[position:position + 2]
    if args[:1] != ['fractions'] or len(args) != 7:
        fail('usage: guide_coverage.py nets BEFORE AFTER CHANGED | fractions BEFORE AFTER CHANGED '
             'OLD_SHAPES NEW_SHAPES PAIRS [--distance UM]')
    before_path, after_path, changed_path, old_path, new_path, pairs_path = args[1:]
    changed = read_names(changed_path)
    before = couplings(before_path, changed)
    after = couplings(after_path, changed)
    old_wires, _ = read_shapes(old_path)
    _, new_guides = read_shapes(new_path)
    guides = [guide for name in changed for guide in new_guides.get(name, [])]
    if not guides:
        fail(f'{new_path}: no guides of the changed nets')
    limit = int(distance * 1000)
    kept = defaultdict(float)
    with open(pairs_path, 'w') as out:
        for (unchanged, other), capacitance in sorted(before.items()):
            if unchanged not in old_wires or other not in old_wires:
                fail(f'{old_path}: no wire for {unchanged if unchanged not in old_wires else other}')
            total, inside = covered(beside(old_wires[unchanged], old_wires[other], limit), guides)
            fraction = inside / total if total else 0.0
            kept[unchanged] += capacitance * fraction
            out.write(f'{unchanged}\t{other}\t{fraction:.4f}\n')
    nets = defaultdict(lambda: [0.0, 0.0])
    for (unchanged, _), capacitance in before.items():
        nets[unchanged][0] += capacitance
    for (unchanged, _), capacitance in after.items():
        nets[unchanged][1] += capacitance
    print(f'{len(before)} couplings of {len(nets)} unchanged nets to {len(changed)} changed nets, '
          f'{sum(before.values()):.0f} fF before the round and {sum(after.values()):.0f} fF after')
    for label, guess in (('all kept', lambda n: nets[n][0]), ('none kept', lambda n: 0.0),
                         ('guide fraction kept', lambda n: kept[n])):
        errors = [abs(nets[n][1] - guess(n)) for n in nets]
        print(f'  {label:20s} error summed {sum(errors):6.0f} fF, nets more than 10 fF off '
              f'{sum(1 for e in errors if e > 10):3d}, more than 5 fF off {sum(1 for e in errors if e > 5):3d}')
    print('  largest couplings before (fF): net, before, after, guide fraction kept')
    for name in sorted(nets, key=lambda n: -max(nets[n]))[:12]:
        print(f'    {name:48s} {nets[name][0]:6.1f} {nets[name][1]:6.1f} {kept[name]:6.1f}')


if __name__ == '__main__':
    main()
