"""Port-group slacks of two runs must agree within 1 ps; prints both and exits 1 if not."""
import sys

TOLERANCE_NS = 0.001


def read(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 4:
                sys.exit(f"FAIL  views: {path}: cannot read '{line.strip()}'")
            slacks[tuple(words[:3])] = words[3]
    if not slacks:
        sys.exit(f"FAIL  views: {path} is empty")
    return slacks


original, resolved, name = read(sys.argv[1]), read(sys.argv[2]), sys.argv[3]
apart = []
for key in sorted(set(original) | set(resolved)):
    before, after = original.get(key, "missing"), resolved.get(key, "missing")
    same = before == after if "none" in (before, after) or "missing" in (before, after) \
        else abs(float(before) - float(after)) <= TOLERANCE_NS
    if not same:
        apart.append(f"{' '.join(key)} {before} -> {after}")
if apart:
    print(f"FAIL  views: {name} times the port groups apart from the original SDC: {'; '.join(apart)}", file=sys.stderr)
    sys.exit(1)
