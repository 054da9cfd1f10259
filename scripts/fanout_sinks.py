# Sinks of each functional flop, through buffers and inverters to the final loads
#   fanout_sinks.py [DATABASE]

import re
import sys

import gate_netlist

CHECK = "fanout"
LIMIT = 24
RESET_SYNCHRONIZERS = re.compile(r"^u_(core|apb)_reset\.")


def main(odb):
    try:
        netlist = gate_netlist.load(gate_netlist.from_database(odb))
        flops = netlist.of_kind("flop")
        if not flops:
            raise gate_netlist.NetlistError("the netlist holds no flop")
        counts = []
        for flop in flops:
            if RESET_SYNCHRONIZERS.match(flop):
                continue
            net = netlist.net(flop, "Q")
            counts.append((len(netlist.sinks(net)) if net else 0, flop))
    except gate_netlist.NetlistError as error:
        gate_netlist.fail(CHECK, str(error))

    # Every input pin and output port counts, the next flop's scan input too; antenna diodes do not.
    counts.sort(reverse=True)
    over = [(count, flop) for count, flop in counts if count > LIMIT]
    worst_count, worst_flop = counts[0]
    for count, flop in over:
        print(f"      {count:4d}  {flop}")
    if over:
        listed = ", ".join(f"{flop} {count}" for count, flop in over[:5])
        gate_netlist.fail(CHECK, f"{len(over)} flops drive more than {LIMIT} sinks, the worst {listed}")
    print(f"pass  {CHECK}: {len(counts)} functional flops drive at most {worst_count} sinks (limit {LIMIT}), "
          f"the worst {worst_flop}; reset synchronizers left out")


if __name__ == "__main__":
    if len(sys.argv) > 2:
        gate_netlist.fail(CHECK, "usage: fanout_sinks.py [DATABASE]")
    main(sys.argv[1] if len(sys.argv) == 2 else "build/orfs/results/ihp-sg13g2/pool_hmr/base/6_final.odb")
