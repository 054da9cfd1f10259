# Scan chains of a gate-level netlist: trace them, write the shift pattern, judge the simulated scan_out
#   scan_shift.py trace NETLIST FOLDER
#   scan_shift.py judge FOLDER

import json
import random
import re
import sys
from pathlib import Path

import gate_netlist

CHAINS = 8
CLOCKS = ["clk_core"] * 7 + ["pclk"]
FIRST_STAGE = re.compile(r"(sync|reset)[^.]*\.stage1\b")
EXTRA_CYCLES = 256


def trace(netlist):
    """Each chain as {flops, clock, inverted}; raises NetlistError where a chain breaks."""
    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        if net not in netlist.ports:
            raise gate_netlist.NetlistError(f"no port {net}")
        flops = []
        inverted = False
        while True:
            sinks = netlist.sinks(net)
            shifts = [(instance, flip) for instance, pin, flip in sinks if instance and pin == "SCD"]
            if not shifts:
                break
            if len(shifts) > 1:
                names = ", ".join(instance for instance, _ in shifts[:3])
                raise gate_netlist.NetlistError(f"chain {chain} forks after {len(flops)} flops, into {names}")
            flop, flip = shifts[0]
            if flop in flops:
                raise gate_netlist.NetlistError(f"chain {chain} loops back to {flop}")
            inverted ^= flip
            flops.append(flop)
            net = netlist.net(flop, "Q")
            if net is None:
                raise gate_netlist.NetlistError(f"chain {chain} stops at {flop}, whose Q is open")

        # scan_out[i]: back through buffers and the AND with scan_en to the last flop
        driver, pin, flip = netlist.source(f"scan_out[{chain}]")
        ending = None
        if driver and netlist.cell(driver).kind == "logic" and len(netlist.cell(driver).inputs) == 2:
            others = []
            for input_pin in netlist.cell(driver).inputs:
                behind = netlist.source(netlist.net(driver, input_pin))
                if behind[0] is None and behind[1] == "scan_en":
                    continue
                others.append(behind)
            if len(others) == 1:
                ending = others[0]
        elif driver:
            ending = (driver, pin, flip)
        if not flops:
            raise gate_netlist.NetlistError(f"chain {chain} is empty")
        if ending is None or ending[0] != flops[-1] or ending[1] != "Q":
            raise gate_netlist.NetlistError(f"scan_out[{chain}] is not driven from the chain's last flop {flops[-1]}")
        inverted ^= ending[2] ^ flip
        chains.append({"flops": flops, "clocks": [netlist.clock_of(flop) for flop in flops], "inverted": inverted})
    return chains


def trace_command(netlist_path, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        netlist = gate_netlist.load(netlist_path)
        chains = trace(netlist)
    except gate_netlist.NetlistError as error:
        gate_netlist.fail("scan chains", str(error))

    problems = []
    every = netlist.scan_flops()
    seen = [flop for chain in chains for flop in chain["flops"]]
    if len(set(seen)) != len(seen):
        problems.append("a flop is on two chains")
    if set(seen) != set(every):
        problems.append(f"{len(set(seen))} of {len(every)} scan flops on the chains")
    for index, chain in enumerate(chains):
        clocks = sorted(set(str(clock) for clock in chain["clocks"]))
        if clocks != [CLOCKS[index]]:
            problems.append(f"chain {index} runs on {', '.join(clocks)}, not {CLOCKS[index]} alone")
        if FIRST_STAGE.search(chain["flops"][-1]):
            problems.append(f"chain {index} ends on the synchronizer first stage {chain['flops'][-1]}")
        print(f"      chain {index} ({CLOCKS[index]}): {len(chain['flops'])} flops, "
              f"{'inverting, ' if chain['inverted'] else ''}{chain['flops'][0]} to {chain['flops'][-1]}")
    if problems:
        gate_netlist.fail("scan chains", "; ".join(problems))

    # pattern: random bits, long enough to flush the longest chain and then compare 256 bits
    cycles = max(len(chain["flops"]) for chain in chains) + EXTRA_CYCLES
    generator = random.Random(1)
    with open(folder / "pattern.mem", "w") as file:
        for _ in range(cycles):
            file.write(format(generator.getrandbits(CHAINS), "08b") + "\n")
    summary = {"cycles": cycles, "lengths": [len(chain["flops"]) for chain in chains],
               "inverted": [chain["inverted"] for chain in chains]}
    (folder / "chains.json").write_text(json.dumps(summary))


def judge_command(folder):
    folder = Path(folder)
    try:
        summary = json.loads((folder / "chains.json").read_text())
        pattern = [line.strip() for line in (folder / "pattern.mem").read_text().split()]
        observed = [line.strip() for line in (folder / "shift.log").read_text().split()]
    except (OSError, ValueError) as error:
        gate_netlist.fail("scan shift", f"cannot read the simulation's files: {error}")
    cycles = summary["cycles"]
    if len(observed) != cycles or any(not re.fullmatch(r"[01xz]{8}", sample) for sample in observed):
        gate_netlist.fail("scan shift", f"the simulation logged {len(observed)} readable samples of {cycles}")

    # Bit i of a sample is scan_out[i]; the files hold scan_out[7] first.
    problems = []
    lengths = []
    for chain, (length, inverted) in enumerate(zip(summary["lengths"], summary["inverted"])):
        sent = [int(sample[7 - chain]) for sample in pattern]
        seen = [sample[7 - chain] for sample in observed]
        measured = None
        for lag in range(1, cycles - 64):
            if all(seen[cycle] == str(sent[cycle - lag] ^ inverted) for cycle in range(lag, cycles)):
                measured = lag
                break
        lengths.append(str(measured))
        if measured is None:
            unknown = sum(bit not in "01" for bit in seen[length:])
            problems.append(f"chain {chain} does not return its pattern ({unknown} unknown bits after {length} cycles)")
        elif measured != length:
            problems.append(f"chain {chain} shifts through {measured} flops, and the netlist traces {length}")
    if problems:
        gate_netlist.fail("scan shift", "; ".join(problems))
    print(f"pass  scan shift: 8 chains of {'/'.join(lengths)} flops shift the pattern to scan_out, "
          f"lengths as traced, no chain across clocks or ending on a first stage")


if __name__ == "__main__":
    if sys.argv[1:2] == ["trace"] and len(sys.argv) == 4:
        trace_command(sys.argv[2], sys.argv[3])
    elif sys.argv[1:2] == ["judge"] and len(sys.argv) == 3:
        judge_command(sys.argv[2])
    else:
        gate_netlist.fail("scan shift", "usage: scan_shift.py trace NETLIST FOLDER | judge FOLDER")
