"""Judges the view check's facts: pin lists, footprint, TopMetal2 and port-group slacks."""
import sys
from pathlib import Path

LIMIT_NS = 0.050
GROUPS = ("head", "line_", "apb_")

folder = Path(sys.argv[1])
failures = []


def lines(name):
    path = folder / name
    if not path.is_file() or not path.read_text().strip():
        sys.exit(f"FAIL  view check: {path} is missing or empty")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


# layout facts
lef_pins, supplies, lib_pins = set(), set(), {"slow": set(), "fast": set()}
size = placed = None
for words in lines("layout.tsv"):
    kind = words[0]
    if kind == "size":
        size = tuple(float(value) for value in words[1:3])
    elif kind == "lef_pin":
        lef_pins.add(words[1])
        if words[2] in ("POWER", "GROUND"):
            supplies.add(words[1])
    elif kind == "lef_shape" and words[2] == "TopMetal2":
        failures.append(f"LEF pin {words[1]} has a shape on TopMetal2")
    elif kind == "obstruction" and words[1] == "TopMetal2":
        failures.append("LEF obstruction on TopMetal2")
    elif kind == "lib_pin":
        lib_pins[words[1]].add(words[2])
    elif kind == "placed":
        placed = words[1:]
    elif kind not in ("lef_shape", "obstruction"):
        sys.exit(f"FAIL  view check: layout.tsv: cannot read '{' '.join(words)}'")
if size is None or placed is None or not lef_pins:
    sys.exit("FAIL  view check: layout.tsv lacks the size, the placement or the pins")

die, labels = None, set()
for words in lines("gds.txt"):
    if words[0] == "die":
        die = [float(value) for value in words[1:5]]
    elif words[0] == "label":
        labels.add(words[1])
    else:
        sys.exit(f"FAIL  view check: gds.txt: cannot read '{' '.join(words)}'")
netlist = {words[0] for words in lines("netlist_ports_slow.txt")}

# pin lists; the netlist has no supply ports
views = {"Liberty slow": lib_pins["slow"], "Liberty fast": lib_pins["fast"], "GDS labels": labels}
for name, pins in views.items():
    if pins != lef_pins:
        failures.append(f"pins of LEF and {name} differ: only in LEF {sorted(lef_pins - pins)[:5]}, "
                        f"only in {name} {sorted(pins - lef_pins)[:5]}")
if netlist != lef_pins - supplies:
    failures.append(f"signal pins of LEF and netlist differ: only in LEF {sorted(lef_pins - supplies - netlist)[:5]}, "
                    f"only in netlist {sorted(netlist - lef_pins)[:5]}")

# footprint
if die is None:
    failures.append("GDS has no boundary")
elif abs(die[2] - die[0] - size[0]) > 0.0005 or abs(die[3] - die[1] - size[1]) > 0.0005:
    failures.append(f"LEF SIZE {size[0]:.3f} x {size[1]:.3f} differs from the GDS boundary "
                    f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")

# port-group slacks, model in the stand-in top against the flat block
print(f"{'corner':<7}{'group':<7}{'paths':<9}{'check':<7}{'model':>9}{'flat':>9}{'apart':>8}")
for corner in ("slow", "fast"):
    model = {tuple(words[:3]): words[3] for words in lines(f"model_{corner}.slacks")}
    flat = {tuple(words[:3]): words[3] for words in lines(f"flat_{corner}.slacks")}
    for group in GROUPS:
        for direction in ("input", "output"):
            for check in ("setup", "hold"):
                key = (group, direction, check)
                if key not in model or key not in flat:
                    sys.exit(f"FAIL  view check: no {check} slack of {group}* {direction}s at {corner}")
                if "none" in (model[key], flat[key]):
                    failures.append(f"{group}* {direction} {check} at {corner}: no path (model {model[key]}, flat {flat[key]})")
                    continue
                apart = float(model[key]) - float(flat[key])
                mark = "" if abs(apart) <= LIMIT_NS else "  over"
                print(f"{corner:<7}{group.rstrip('_') + '*':<7}{direction + 's':<9}{check:<7}"
                      f"{float(model[key]):9.3f}{float(flat[key]):9.3f}{apart:8.3f}{mark}")
                if mark:
                    failures.append(f"{group}* {direction} {check} at {corner}: model {model[key]} ns, "
                                    f"flat {flat[key]} ns, {apart * 1000:+.0f} ps apart")

for failure in failures:
    print(f"FAIL  view check: {failure}")
if failures:
    sys.exit(1)
print("pass  view check")
