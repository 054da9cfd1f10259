#!/usr/bin/env python3
"""March C- on one 512x64 SRAM with planted faults: first failing reads and the testbench include."""
import argparse
import sys

WORDS = 512
MASK = (1 << 64) - 1
CHECKERBOARD_EVEN = 0xAAAA_AAAA_AAAA_AAAA

# element: (ascending, operations); 0 is the background word, 1 its inverse
MARCH = [
    (True, [("w", 0)]),
    (True, [("r", 0), ("w", 1)]),
    (True, [("r", 1), ("w", 0)]),
    (False, [("r", 0), ("w", 1)]),
    (False, [("r", 1), ("w", 0)]),
    (True, [("r", 0)]),
]
PASS_CYCLES = WORDS * sum(len(ops) for _, ops in MARCH)


def macro_path(sram):
    if sram < 4:
        return f"dut.u_buffer{sram}.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist"
    return f"dut.u_lines.g_line[{sram - 4}].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist"


def read_net(sram, faults):
    """Concatenation for the read output of an SRAM with a bridge, from its read register."""
    sources = list(range(64))
    for kind, bit, value in faults:
        if kind == "bridge":
            sources[bit] = value
    for kind, bit, value in faults:
        if kind == "data":
            sources[bit] = f"1'b{value}"
    register = f"{macro_path(sram)}.dr_r"
    parts = []
    bit = 63
    while bit >= 0:
        if isinstance(sources[bit], str):
            parts.append(sources[bit])
            bit -= 1
            continue
        low = bit
        while low > 0 and sources[low - 1] == sources[low] - 1:
            low -= 1
        high_source, low_source = sources[bit], sources[low]
        parts.append(f"{register}[{high_source}]" if bit == low else f"{register}[{high_source}:{low_source}]")
        bit = low - 1
    return "{" + ", ".join(parts) + "}"


def background_word(background, address, inverse):
    word = 0 if background == 0 else (CHECKERBOARD_EVEN if address % 2 == 0 else CHECKERBOARD_EVEN >> 1)
    return word ^ MASK if inverse else word


class Memory:
    def __init__(self, faults):
        self.cells = [None] * WORDS
        self.read_and, self.read_or = MASK, 0
        self.address_and, self.address_or = WORDS - 1, 0
        self.bridges = []
        for kind, bit, value in faults:
            if kind == "bridge":
                self.bridges.append((bit, value))
            elif kind == "data":
                self.read_and &= ~(1 << bit) & MASK
                self.read_or |= value << bit
            else:
                self.address_and &= ~(1 << bit) & (WORDS - 1)
                self.address_or |= value << bit

    def row(self, address):
        return (address & self.address_and) | self.address_or

    def write(self, address, word):
        self.cells[self.row(address)] = word

    def read(self, address):
        word = self.cells[self.row(address)]
        if word is None:
            sys.exit(f"march_predict: read of address {address} finds a row never written")

        # A bridge copies from the read register, ahead of any stuck output bit.
        bridged = word
        for bit, source in self.bridges:
            bridged = (bridged & ~(1 << bit)) | (((word >> source) & 1) << bit)
        return (bridged & self.read_and) | self.read_or


def march(faults):
    """Failing reads of one SRAM as (background, element, address, cycle within the pass)."""
    memory = Memory(faults)
    failures = []
    for background in (0, 1):
        cycle = 0
        for element, (ascending, operations) in enumerate(MARCH):
            for address in (range(WORDS) if ascending else range(WORDS - 1, -1, -1)):
                for kind, inverse in operations:
                    word = background_word(background, address, inverse)
                    if kind == "w":
                        memory.write(address, word)
                    elif memory.read(address) != word:
                        failures.append((background, element, address, cycle))
                    cycle += 1
    return failures


def test_cycle(sram, background, cycle, backgrounds_inside):
    # SRAMs 0 to 4 run together, then SRAM 5 alone
    group = 0 if sram < 5 else 1
    if backgrounds_inside:
        slot = 2 * group + background
    else:
        slot = 2 * background + group
    return slot * PASS_CYCLES + cycle


def field_word(flag, sram, element, background, address):
    return (flag << 31) | (sram << 24) | (element << 16) | (background << 12) | address


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", action="append", default=[],
                        help="KIND:SRAM:BIT:VALUE, KIND data (read output bit stuck at VALUE), "
                             "address (muxed address bit stuck at VALUE) or bridge (read output bit "
                             "takes adjacent bit VALUE of the read register)")
    parser.add_argument("--skew-address", action="store_true",
                        help="move the first failing SRAM's predicted address by one, to see the test fail")
    parser.add_argument("--svh", required=True, help="include file for the testbench")
    args = parser.parse_args()

    faults = {k: [] for k in range(6)}
    for text in args.fault:
        kind, sram, bit, value = text.split(":")
        sram, bit, value = int(sram), int(bit), int(value)
        if kind not in ("data", "address", "bridge") or not 0 <= sram < 6:
            sys.exit(f"march_predict: bad fault {text}")
        if not 0 <= bit < (9 if kind == "address" else 64):
            sys.exit(f"march_predict: bit out of range in {text}")
        if kind == "bridge" and (not 0 <= value < 64 or abs(bit - value) != 1):
            sys.exit(f"march_predict: bridge source must be an adjacent bit in {text}")
        if kind != "bridge" and value not in (0, 1):
            sys.exit(f"march_predict: bad fault {text}")
        faults[sram].append((kind, bit, value))

    # Icarus evaluates the right-hand side of a forced bit only once, so an SRAM with a bridge has
    # its whole read output forced to a wire that also carries its stuck data bits.
    wires = []
    forces = []
    for sram in range(6):
        bridged = any(kind == "bridge" for kind, _, _ in faults[sram])
        if bridged:
            wires.append(f"wire [63:0] bridged_read{sram} = {read_net(sram, faults[sram])};")
            forces.append(f"    force {macro_path(sram)}.A_DOUT = bridged_read{sram};")
        for kind, bit, value in faults[sram]:
            if kind == "address" or (kind == "data" and not bridged):
                net = "A_DOUT" if kind == "data" else "ADDR_MUX"
                forces.append(f"    force {macro_path(sram)}.{net}[{bit}] = 1'b{value};")

    first_fail = {}
    for sram in range(6):
        failures = march(faults[sram])
        if failures:
            first_fail[sram] = failures[0]
        print(f"SRAM {sram}: {len(failures)} failing reads" +
              (", first element {1} background {0} address {2}".format(*failures[0]) if failures else ""))

    # The spec leaves open whether SRAM 5 follows each background or both, so the first failing
    # SRAM of the test must be the same either way.
    first_sram = {}
    for backgrounds_inside in (True, False):
        times = sorted((test_cycle(k, f[0], f[3], backgrounds_inside), k) for k, f in first_fail.items())
        first_sram[backgrounds_inside] = times[0][1] if times else None
    if first_sram[True] != first_sram[False]:
        sys.exit("march_predict: the first failing SRAM depends on the order of passes; choose other faults")
    first = first_sram[True]

    if args.skew_address and first is not None:
        background, element, address, cycle = first_fail[first]
        first_fail[first] = (background, element, (address + 1) % WORDS, cycle)

    fail_bits = sum(1 << k for k in first_fail)
    status = (1 << 1) | (fail_bits << 8) | (0 if fail_bits else 1 << 3)
    sram_words = [field_word(1, 0, first_fail[k][1], first_fail[k][0], first_fail[k][2]) if k in first_fail else 0
                  for k in range(6)]
    first_word = 0
    if first is not None:
        background, element, address, _ = first_fail[first]
        first_word = field_word(1, first, element, background, address)
    print(f"BIST_STATUS {status:08x} BIST_FIRST {first_word:08x} " +
          " ".join(f"BIST_SRAM{k} {w:08x}" for k, w in enumerate(sram_words)))

    lines = ["// Generated by tests/bist_faults/march_predict.py", ""]
    lines.append(f"localparam logic [31:0] EXPECT_STATUS = 32'h{status:08x};")
    lines.append(f"localparam logic [31:0] EXPECT_FIRST = 32'h{first_word:08x};")
    lines.append("")
    lines.append("function automatic logic [31:0] expect_sram(int k);")
    lines.append("  case (k)")
    for k, w in enumerate(sram_words):
        lines.append(f"    {k}: return 32'h{w:08x};")
    lines.append("    default: return 32'h0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    if wires:
        lines.extend(wires)
        lines.append("")
    lines.append("task automatic plant_faults();")
    lines.append("  begin")
    lines.extend(forces)
    lines.append("  end")
    lines.append("endtask")
    with open(args.svh, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
