#!/usr/bin/env python3
"""Parasitics for an ECO round's estimate after repair: extracted wires for the nets that repair left
alone, the round's own estimate for the nets it changed.

Usage: spef_merge.py [--kept F] [--kept-pairs PAIRS [--both-sides]] EXTRACTED CHANGED REWIRED OUTPUT ESTIMATED [ESTIMATED ...]

EXTRACTED is the corner's SPEF of the round's input database (flow/extract.tcl). CHANGED and REWIRED
are files with one net name a line: CHANGED the nets whose wires the round takes up (their pins
changed, or their cells are new, resized or moved), REWIRED those of them whose pins changed. Each
ESTIMATED is a SPEF that estimate_parasitics wrote for the same corner after repair; a net takes the
first estimate that holds it (global routes leave out nets that have none). OUTPUT holds every net
of the estimates: a rewired or new net as estimated, any other net as extracted, less its coupling
to changed nets, of which it keeps the fraction F (default 0). A net that keeps its pins keeps its extracted wire as the estimate, since the
router joins the same pins again: a reset-tree net whose driver repair had resized was estimated
at 194 fF from its global route and at 223 fF extracted, 71 ps on its path. Those couplings belong to wires that the round takes up: a net rerouted from 177 fF
to 10 fF had run beside an unchanged net for 51 fF of coupling, which the estimate would otherwise
keep. Names are written out in full (no name map), in the units of EXTRACTED.

PAIRS (scripts/guide_coverage.py; the flow gives none) holds a fraction for each pair of an
unchanged and a changed net, which then replaces F for that pair's couplings. With --both-sides, a
changed net that keeps its extraction keeps its couplings to unchanged nets in the same fractions
(none for a pair that PAIRS leaves out), instead of in full.
"""
import re
import sys

UNIT = {'PF': 1e-12, 'FF': 1e-15, 'NF': 1e-9, 'OHM': 1.0, 'KOHM': 1e3, 'MOHM': 1e6}
MAP_REF = re.compile(r'\*(\d+)')


def fail(message):
    sys.exit(f'spef_merge: {message}')


def canonical(name):
    return name.replace('\\', '')


def read_spef(path):
    """Header lines, units, ports and D_NET blocks (name -> lines), names expanded."""
    header, ports, blocks, order = [], [], {}, []
    names = {}
    c_unit = r_unit = None
    state = 'header'
    block = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip('\n')
            if state == 'header':
                if line.startswith('*C_UNIT'):
                    fields = line.split()
                    c_unit = float(fields[1]) * UNIT[fields[2].upper()]
                elif line.startswith('*R_UNIT'):
                    fields = line.split()
                    r_unit = float(fields[1]) * UNIT[fields[2].upper()]
                if line.startswith('*NAME_MAP'):
                    state = 'map'
                    continue
                if line.startswith('*PORTS'):
                    state = 'ports'
                    ports.append(line)
                    continue
                if line.startswith('*D_NET'):
                    state = 'nets'
                else:
                    header.append(line)
                    continue
            if state == 'map':
                if line.startswith('*PORTS'):
                    state = 'ports'
                    ports.append(line)
                    continue
                if line.startswith('*D_NET'):
                    state = 'nets'
                elif not line.strip():
                    continue
                else:
                    fields = line.split(None, 1)
                    if len(fields) != 2 or not MAP_REF.fullmatch(fields[0]):
                        fail(f'{path}:{number}: unparsed name map line: {line}')
                    names[fields[0]] = fields[1].strip()
                    continue
            if state == 'ports':
                if line.startswith('*D_NET'):
                    state = 'nets'
                else:
                    ports.append(line)
                    continue
            if names:
                line = MAP_REF.sub(lambda m: names.get(m.group(0), m.group(0)), line)
            if line.startswith('*D_NET'):
                fields = line.split()
                if len(fields) != 3:
                    fail(f'{path}:{number}: unparsed D_NET line: {line}')
                block = [line]
                blocks[canonical(fields[1])] = block
                order.append(canonical(fields[1]))
            elif block is not None:
                block.append(line)
            elif line.strip():
                fail(f'{path}:{number}: line outside any net: {line}')
    if c_unit is None or r_unit is None:
        fail(f'{path}: no C_UNIT or R_UNIT')
    if not blocks:
        fail(f'{path}: no nets')
    return header, ports, blocks, order, c_unit, r_unit


def node_net(node, owner, nets):
    """Net that a node belongs to: a pin listed under some net's *CONN, or a net's own node."""
    name = canonical(node)
    if name in owner:
        return owner[name]
    base = name.rsplit(':', 1)[0]
    return base if base in nets else None


def main():
    args = sys.argv[1:]
    retained = 0.0
    pair_kept = {}
    both_sides = False
    while args[:1] in (['--kept'], ['--kept-pairs'], ['--both-sides']):
        if args[0] == '--both-sides':
            both_sides = True
            args = args[1:]
            continue
        if len(args) < 2:
            fail(f'{args[0]} needs an argument')
        if args[0] == '--kept':
            try:
                retained = float(args[1])
            except ValueError:
                fail(f'--kept {args[1]}: not a number')
            if not 0.0 <= retained <= 1.0:
                fail(f'--kept {retained}: not a fraction')
        else:
            with open(args[1]) as handle:
                for number, raw in enumerate(handle, 1):
                    fields = raw.rstrip('\n').split('\t')
                    try:
                        fraction = float(fields[2]) if len(fields) == 3 else -1.0
                    except ValueError:
                        fraction = -1.0
                    if not 0.0 <= fraction <= 1.0:
                        fail(f'{args[1]}:{number}: not a net pair and a fraction')
                    pair_kept[(fields[0], fields[1])] = fraction
        args = args[2:]
    if len(args) < 5:
        fail('usage: spef_merge.py [--kept F] [--kept-pairs PAIRS [--both-sides]] EXTRACTED CHANGED '
             'REWIRED OUTPUT ESTIMATED [ESTIMATED ...]')
    if both_sides and not pair_kept:
        fail('--both-sides needs --kept-pairs')
    extracted_path, changed_path, rewired_path, output_path = args[:4]
    header, ports, extracted, _, c_unit, r_unit = read_spef(extracted_path)
    estimated = {}
    order = []
    for estimated_path in args[4:]:
        _, _, blocks, names, est_c_unit, est_r_unit = read_spef(estimated_path)
        for name in names:
            if name not in estimated:
                estimated[name] = (blocks[name], est_c_unit, est_r_unit, estimated_path)
                order.append(name)
    with open(changed_path) as handle:
        changed = {canonical(line.strip()) for line in handle if line.strip()}
    with open(rewired_path) as handle:
        rewired = {canonical(line.strip()) for line in handle if line.strip()}
    if not rewired <= changed:
        fail(f'{len(rewired - changed)} rewired nets not among the changed ones')
    missing = [name for name in rewired if name not in estimated]
    if missing:
        fail(f'{len(missing)} rewired nets in no estimate, e.g. {missing[0]}')

    # pin -> net, from every extracted net's connections
    owner = {}
    for name, block in extracted.items():
        for line in block:
            if line.startswith(('*I ', '*P ')):
                owner[canonical(line.split()[1])] = name

    dropped = 0
    merged = 0
    with open(output_path, 'w') as out:
        out.write('\n'.join(header) + '\n')
        out.write('\n'.join(ports) + '\n\n')
        for name in order:
            if name in rewired or name not in extracted:
                block, est_c_unit, est_r_unit, estimated_path = estimated[name]
                c_scale = est_c_unit / c_unit
                r_scale = est_r_unit / r_unit
                section = None
                for line in block:
                    fields = line.split()
                    if line.startswith('*D_NET'):
                        line = f'*D_NET {fields[1]} {float(fields[2]) * c_scale:.6g}'
                    elif line.startswith('*'):
                        section = fields[0]
                    elif section == '*CAP' and len(fields) in (3, 4):
                        fields[-1] = f'{float(fields[-1]) * c_scale:.6g}'
                        line = ' '.join(fields)
                    elif section == '*RES' and len(fields) == 4:
                        fields[-1] = f'{float(fields[-1]) * r_scale:.6g}'
                        line = ' '.join(fields)
                    elif fields:
                        fail(f'{estimated_path}: unparsed line in net {name}: {line}')
                    out.write(line + '\n')
                continue
            block = extracted[name]
            kept = []
            total = 0.0
            section = None
            for line in block[1:]:
                fields = line.split()
                if line.startswith('*'):
                    section = fields[0]
                elif section == '*CAP':
                    if len(fields) == 4:
                        other = [node_net(node, owner, extracted) for node in fields[1:3]]
                        hit = [net for net in other if net is not None and net != name and net in changed]
                        if hit:
                            dropped += 1
                            fraction = retained
                            if name not in changed:
                                fraction = pair_kept.get((name, hit[0]), retained)
                            if fraction == 0.0:
                                continue
                            fields[-1] = f'{float(fields[-1]) * fraction:.6g}'
                            line = ' '.join(fields)
                        elif both_sides and name in changed:
                            others = [net for net in other if net is not None and net != name]
                            if others:
                                fraction = pair_kept.get((others[0], name), 0.0)
                                if fraction == 0.0:
                                    continue
                                fields[-1] = f'{float(fields[-1]) * fraction:.6g}'
                                line = ' '.join(fields)
                    elif len(fields) != 3:
                        fail(f'{extracted_path}: unparsed capacitance in net {name}: {line}')
                    total += float(fields[-1])
                kept.append(line)
            out.write(f'*D_NET {block[0].split()[1]} {total:.6g}\n')
            out.write('\n'.join(kept) + '\n')
            merged += 1
    pairs = f', {len(pair_kept)} net pairs at their own fractions' if pair_kept else ''
    print(f'spef_merge: {merged} nets as extracted, {len(order) - merged} as estimated, '
          f'{dropped} couplings to changed nets kept at {retained:g}{pairs}')


if __name__ == '__main__':
    main()
