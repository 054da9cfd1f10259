#!/usr/bin/env python3
"""Copy a SPEF file without the nets listed in a file, one name a line.

Usage: spef_without.py SPEF NETS OUTPUT

Names are compared with every backslash taken out, since the SPEF writer and the database escape
names differently. Prints the number of nets kept and left out, and fails on a D_NET line without
a name.
"""
import sys


def plain(name):
    return name.replace('\\', '')


def main():
    spef, nets, output = sys.argv[1:4]
    with open(nets) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    kept = skipped = 0
    in_map = False
    skipping = False
    with open(spef) as source, open(output, 'w') as target:
        for line in source:
            if line.startswith('*NAME_MAP'):
                in_map = True
                target.write(line)
                continue
            if in_map:
                if line.startswith('*') and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = plain(name.strip())
                    target.write(line)
                    continue
                if line.strip() == '':
                    target.write(line)
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f'{spef}: D_NET line without a name: {line.strip()}')
                name = names.get(fields[1], plain(fields[1]))
                skipping = name in dropped
                if skipping:
                    skipped += 1
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            if skipping and line.startswith('*END'):
                skipping = False
    print(f'{output}: {kept} nets kept, {skipped} left out')


if __name__ == '__main__':
    main()
