# Layers of the final GDS: no TopMetal2 or TopVia2 shape anywhere, and the routing layers all drawn
#   gds_layers.py GDS TOP LAYER_MAP

import sys

import klayout.db as kdb

CHECK = "gds layers"
FORBIDDEN = ["TopVia2", "TopMetal2"]
EXPECTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def fail(message):
    print(f"FAIL  {CHECK}: {message}")
    sys.exit(1)


def layer_numbers(path):
    """GDS layer number of each layer name in the kit's map (name, purposes, layer, datatype)."""
    numbers = {}
    try:
        with open(path) as file:
            for line in file:
                fields = line.split()
                if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit():
                    numbers.setdefault(fields[0], int(fields[2]))
    except OSError as error:
        fail(f"cannot read the layer map: {error}")
    unknown = [name for name in FORBIDDEN + EXPECTED if name not in numbers]
    if unknown:
        fail(f"the layer map {path} names no {', '.join(unknown)}")
    return numbers


def main(path, top_name, layer_map):
    numbers = layer_numbers(layer_map)
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")

    # every datatype of a layer counts: drawing, pin, fill and text
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox_per_layer(index).empty():
            found.setdefault(info.layer, []).append(info.datatype)
    forbidden = [f"{name} ({numbers[name]}/{','.join(map(str, sorted(found[numbers[name]])))})"
                 for name in FORBIDDEN if numbers[name] in found]
    if forbidden:
        fail(f"shapes on {', '.join(forbidden)} under {top_name}")
    missing = [name for name in EXPECTED if 0 not in found.get(numbers[name], [])]
    if missing:
        fail(f"no drawn shape on {', '.join(missing)}: the GDS is incomplete")
    print(f"pass  {CHECK}: no TopMetal2 or TopVia2 shape under {top_name}; "
          f"Metal1 to Metal5 and TopMetal1 drawn ({len(found)} layers used)")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        fail("usage: gds_layers.py GDS TOP LAYER_MAP")
    main(*sys.argv[1:])
