"""Stand-in top for the view check: pool_hmr with each of its ports tied to a top port of the same name."""
import re
import sys

netlist, output = sys.argv[1], sys.argv[2]
ports = []
inside = False
with open(netlist) as file:
    for line in file:
        if re.match(r"\s*module\s+pool_hmr\b", line):
            inside = True
        elif inside and re.match(r"\s*endmodule\b", line):
            break
        elif inside:
            match = re.match(r"\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([A-Za-z_]\w*)\s*;", line)
            if match:
                ports.append((match.group(1), match.group(2) or "", match.group(3)))
if not ports:
    sys.exit(f"FAIL  view check: no ports of pool_hmr in {netlist}")

with open(output, "w") as file:
    file.write(f"module pool_hmr_top ({', '.join(name for _, _, name in ports)});\n")
    for direction, width, name in ports:
        file.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
    file.write("\n  pool_hmr u_block (\n")
    file.write(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    file.write("\n  );\nendmodule\n")
