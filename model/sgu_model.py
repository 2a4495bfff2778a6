#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

# SIZES AND CODES
WORDS = 8192
LANES = 16
PARTITIONS = 4
BANKS = 32
MASK32 = 0xFFFF_FFFF

GATHER = 0
SCATTER = 1
SCATTER_ADD = 2
HISTOGRAM = 3

# APB REGISTER MAP
ID = 0x000
CTRL = 0x004
STATUS = 0x008
SLOT_CONFLICT_CYCLES = 0x010
BANK_STALL_CYCLES = 0x014
GATHER_VECTORS = 0x018
SCATTER_VECTORS = 0x01C
SCATTER_ADD_VECTORS = 0x020
HISTOGRAM_VECTORS = 0x024
WRAPPED_LANES = 0x028

ID_VALUE = 0x5347_5501
CTRL_RESET = 0x0000_0001
COUNTERS = (SLOT_CONFLICT_CYCLES, BANK_STALL_CYCLES, GATHER_VECTORS, SCATTER_VECTORS,
            SCATTER_ADD_VECTORS, HISTOGRAM_VECTORS, WRAPPED_LANES)
OPCODE_COUNTER = {GATHER: GATHER_VECTORS, SCATTER: SCATTER_VECTORS,
                  SCATTER_ADD: SCATTER_ADD_VECTORS, HISTOGRAM: HISTOGRAM_VECTORS}

DEFAULT_TRACE = Path(__file__).resolve().parent.parent / "tests" / "cases" / "sgu_trace.txt"


def word_addresses(base, index):
    """Word address and wrap flag of each lane."""
    sums = [base + i for i in index]
    return [s % WORDS for s in sums], [s > WORDS - 1 for s in sums]


def enabled(mask, lane):
    return (mask >> lane) & 1 == 1


def scatter_mask(mask, addresses):
    """Drop every enabled lane that a higher enabled lane overwrites."""
    kept = 0
    for lane in range(LANES):
        if not enabled(mask, lane):
            continue
        if any(enabled(mask, higher) and addresses[higher] == addresses[lane] for higher in range(lane + 1, LANES)):
            continue
        kept |= 1 << lane
    return kept


def slot_conflict_cycles(addresses, mask):
    """Cycles with two lanes of one slot group left for one partition, for a vector that issues without stalls."""
    groups = {}
    for lane in range(LANES):
        if enabled(mask, lane):
            key = (lane >> 2, addresses[lane] % PARTITIONS)
            groups[key] = groups.get(key, 0) + 1
    return max([count - 1 for count in groups.values()] + [0])


def lanes_per_bank(addresses, mask):
    banks = {}
    for lane in range(LANES):
        if enabled(mask, lane):
            banks[addresses[lane] % BANKS] = banks.get(addresses[lane] % BANKS, 0) + 1
    return banks


def add(value, increment, saturate):
    total = value + increment
    return min(total, MASK32) if saturate else total & MASK32


class SguModel:
    """The unit as seen at its ports: memory, configuration and counters, in request order."""

    def __init__(self):
        self.memory = [None] * WORDS
        self.core_reset()

    def core_reset(self):
        self.counter_enable = True
        self.saturate = False
        self.counters = {address: 0 for address in COUNTERS}
        # Counters whose value depends on timing are known only for vectors sent alone.
        self.known = {address: True for address in COUNTERS}
        self.bank_stall_at_least = 0

    def ctrl(self):
        return int(self.counter_enable) | int(self.saturate) << 1

    def count(self, address, amount=1):
        if self.counter_enable:
            self.counters[address] = (self.counters[address] + amount) & MASK32

    def vector(self, opcode, mask, base, index, data, alone=False):
        """Apply one vector; a gather returns its 16 lanes, None where the word is unknown."""
        addresses, wraps = word_addresses(base, index)
        self.count(WRAPPED_LANES, sum(1 for lane in range(LANES) if enabled(mask, lane) and wraps[lane]))
        if opcode == SCATTER and any(wraps[lane] and enabled(mask, lane) and not enabled(scatter_mask(mask, addresses), lane)
                                     for lane in range(LANES)):
            # A dropped scatter lane that wraps may or may not be counted.
            self.known[WRAPPED_LANES] = False
        self.count(OPCODE_COUNTER[opcode])

        effective = scatter_mask(mask, addresses) if opcode == SCATTER else mask
        banks = lanes_per_bank(addresses, effective)
        if alone and max(banks.values(), default=0) <= 4:
            self.count(SLOT_CONFLICT_CYCLES, slot_conflict_cycles(addresses, effective))
        elif self.counter_enable:
            self.known[SLOT_CONFLICT_CYCLES] = False
        if self.counter_enable and not (alone and max(banks.values(), default=0) <= 1):
            self.known[BANK_STALL_CYCLES] = False
            if alone and opcode in (SCATTER_ADD, HISTOGRAM) and self.rows_in_one_bank(addresses, effective) >= 4:
                # The fourth read meets the first write-back on the single port.
                self.bank_stall_at_least += 1

        if opcode == GATHER:
            return [self.memory[addresses[lane]] if enabled(mask, lane) else 0 for lane in range(LANES)]
        for lane in range(LANES):
            if not enabled(effective, lane):
                continue
            address = addresses[lane]
            if opcode == SCATTER:
                self.memory[address] = data[lane] & MASK32
            elif self.memory[address] is not None:
                increment = data[lane] if opcode == SCATTER_ADD else 1
                self.memory[address] = add(self.memory[address], increment, self.saturate)
        return None

    @staticmethod
    def rows_in_one_bank(addresses, mask):
        rows = {}
        for lane in range(LANES):
            if enabled(mask, lane):
                rows.setdefault(addresses[lane] % BANKS, set()).add(addresses[lane])
        return max((len(words) for words in rows.values()), default=0)

    def apb_write(self, address, value):
        """Return slverr."""
        if address == CTRL:
            self.counter_enable = bool(value & 1)
            self.saturate = bool(value & 2)
            if value & 4:
                self.counters = {register: 0 for register in COUNTERS}
                self.known = {register: True for register in COUNTERS}
                self.bank_stall_at_least = 0
            return 0
        if address in (ID, STATUS) or address in COUNTERS:
            return 0
        return 1

    def apb_read(self, address):
        """Return (compare, value, slverr) for an idle unit; compare is eq, ge or any."""
        if address == ID:
            return "eq", ID_VALUE, 0
        if address == CTRL:
            return "eq", self.ctrl(), 0
        if address == STATUS:
            return "eq", 0, 0
        if address == BANK_STALL_CYCLES and not self.known[address]:
            return ("ge", self.bank_stall_at_least, 0) if self.bank_stall_at_least else ("any", 0, 0)
        if address in COUNTERS:
            return ("eq", self.counters[address], 0) if self.known[address] else ("any", 0, 0)
        return "eq", 0, 1


class TraceWriter:
    """Writes the trace and keeps the model in step with it."""

    def __init__(self, seed):
        self.model = SguModel()
        self.rng = random.Random(seed)
        self.lines = []

    def vector(self, opcode, mask, base, index, data=None, gap=0, alone=False):
        data = data if data is not None else [self.rng.getrandbits(32) for _ in range(LANES)]
        index = [i & 0xFFFF for i in index]
        fields = [gap, int(alone), opcode, mask, base & MASK32] + index + [d & MASK32 for d in data]
        self.lines.append("V " + " ".join(f"{field:x}" for field in fields))
        result = self.model.vector(opcode, mask, base & MASK32, index, [d & MASK32 for d in data], alone)
        if opcode == GATHER:
            # The trace starts by writing every word, so no expected value is unknown.
            assert None not in result
            self.lines.append("E " + " ".join(f"{value:x}" for value in result))
        return result

    def unit_stride(self, opcode, base, data=None, mask=0xFFFF, gap=0, alone=False):
        return self.vector(opcode, mask, base, list(range(LANES)), data, gap, alone)

    def idle(self, cycles):
        self.lines.append(f"I {cycles:x}")

    def quiet(self):
        """A gather behind everything, then wait until the unit is idle."""
        self.unit_stride(GATHER, 0, mask=0, alone=True)
        self.lines.append("Q")

    def back_pressure(self, percent):
        self.lines.append(f"B {percent:x}")

    def apb_write(self, address, value):
        slverr = self.model.apb_write(address, value)
        self.lines.append(f"W {address:x} {value:x} {slverr:x}")

    def apb_read(self, address):
        compare, value, slverr = self.model.apb_read(address)
        self.lines.append(f"R {address:x} {compare} {value:x} {slverr:x}")

    def comment(self, text):
        self.lines.append(f"# {text}")

    def text(self):
        return "\n".join(self.lines + ["END"]) + "\n"


def directed(trace):
    rng = trace.rng
    model = trace.model

    trace.comment("lanes on one word in one vector, each opcode")
    word = 0x155
    trace.unit_stride(SCATTER, 0x140)
    trace.vector(GATHER, 0xFFFF, word, [0] * LANES)
    trace.vector(SCATTER, 0x0F0F, word, [0] * LANES)
    trace.vector(GATHER, 0x8001, word, [0] * LANES)
    trace.vector(SCATTER, 0xFFFF, word - 3, [3] * 8 + [4] * 8)
    trace.vector(SCATTER_ADD, 0xFFFF, word, [0] * LANES)
    trace.vector(HISTOGRAM, 0xF00F, word, [0] * LANES)
    trace.vector(HISTOGRAM, 0xFFFF, word + 1, [0] * LANES)
    trace.unit_stride(GATHER, 0x150)

    trace.comment("vectors on one word in a row, mixed opcodes")
    word = 0x2A3
    for opcode in (SCATTER, SCATTER_ADD, HISTOGRAM, GATHER, SCATTER, GATHER, HISTOGRAM, SCATTER_ADD, GATHER,
                   SCATTER_ADD, SCATTER, HISTOGRAM, GATHER):
        trace.vector(opcode, 1 << rng.randrange(LANES), word, [0] * LANES)

    trace.comment("update, scatter, gather and update to one word in consecutive vectors")
    word = 0x7C0
    trace.vector(SCATTER, 0x0001, word, [0] * LANES, [5] * LANES)
    trace.vector(SCATTER_ADD, 0x0001, word, [0] * LANES, [1] * LANES)
    trace.vector(SCATTER, 0x0001, word, [0] * LANES, [7] * LANES)
    trace.vector(GATHER, 0x0001, word, [0] * LANES)
    trace.vector(SCATTER_ADD, 0x0001, word, [0] * LANES, [1] * LANES)
    trace.vector(GATHER, 0x0001, word, [0] * LANES)

    trace.comment("scatter word 0, scatter word 32, then a gather or a scatter-add of word 0")
    for opcode in (GATHER, SCATTER_ADD):
        trace.vector(SCATTER, 0x0001, 0, [0] * LANES)
        trace.vector(SCATTER, 0x0001, 32, [0] * LANES)
        trace.vector(opcode, 0x0001, 0, [0] * LANES)
        trace.vector(GATHER, 0x0003, 0, [0, 32] + [0] * 14)

    trace.comment("slot conflicts and bank conflicts")
    trace.vector(GATHER, 0xFFFF, 0x400, [4 * lane for lane in range(LANES)])
    trace.vector(SCATTER_ADD, 0xFFFF, 0x400, [32 * lane for lane in range(LANES)])
    trace.vector(GATHER, 0xFFFF, 0x400, [32 * lane for lane in range(LANES)])
    trace.vector(HISTOGRAM, 0x00FF, 0x3, [lane // 2 * 8 for lane in range(LANES)])
    trace.vector(GATHER, 0xFFFF, 0x3, [lane // 2 * 8 for lane in range(LANES)])

    trace.comment("saturating mode changed with updates queued in every bank")
    near_full = [0xFFFF_FFF0] * LANES
    for base in (0x1000, 0x1010, 0x1020, 0x1030):
        trace.unit_stride(SCATTER, base, near_full)
    trace.unit_stride(SCATTER, 0x1040, [0xFFFF_FFFF] * LANES)
    for _ in range(8):
        trace.vector(HISTOGRAM, 0xFFFF, 0x1100, [0] * LANES)
    trace.unit_stride(SCATTER_ADD, 0x1000, [0x20] * LANES)
    trace.unit_stride(SCATTER_ADD, 0x1010, [0x20] * LANES)
    trace.apb_write(CTRL, 0x3)
    trace.unit_stride(SCATTER_ADD, 0x1020, [0x20] * LANES)
    trace.unit_stride(SCATTER_ADD, 0x1030, [0x08] * LANES)
    trace.vector(HISTOGRAM, 0xFFFF, 0x1040, [0] * 8 + [1] * 8)
    trace.unit_stride(SCATTER_ADD, 0x1030, [0x08] * LANES)
    trace.apb_write(CTRL, 0x1)
    trace.unit_stride(SCATTER_ADD, 0x1040, [0x2] * LANES)
    for base in (0x1000, 0x1010, 0x1020, 0x1030, 0x1040):
        trace.unit_stride(GATHER, base)
    assert model.memory[0x1000] == 0x10 and model.memory[0x1020] == MASK32 and model.memory[0x1041] == 1


def random_traffic(trace, count):
    rng = trace.rng
    bases = [lambda: rng.randrange(WORDS), lambda: WORDS - rng.randrange(1, 64), lambda: rng.getrandbits(32),
             lambda: rng.randrange(0, WORDS, 16)]
    for number in range(count):
        opcode = rng.choice([GATHER, GATHER, SCATTER, SCATTER_ADD, HISTOGRAM])
        style = rng.randrange(6)
        if style == 0:
            index = list(range(LANES))
        elif style == 1:
            stride = rng.choice([2, 3, 4, 8, 32, 33])
            index = [lane * stride for lane in range(LANES)]
        elif style == 2:
            index = [rng.randrange(8) for _ in range(LANES)]
        elif style == 3:
            index = [rng.randrange(0x10000) for _ in range(LANES)]
        else:
            index = [rng.randrange(256) for _ in range(LANES)]
        mask = rng.choice([0xFFFF, 0xFFFF, rng.getrandbits(16), 1 << rng.randrange(LANES), 0])
        data = [rng.choice([rng.getrandbits(32), rng.getrandbits(4), MASK32 - rng.getrandbits(8)]) for _ in range(LANES)]
        gap = rng.choice([0, 0, 0, 0, 1, 2, 7])
        trace.vector(opcode, mask, rng.choice(bases)(), index, data, gap)
        if number % 250 == 125:
            trace.apb_write(CTRL, rng.choice([0x1, 0x3]))


def generate(seed=1, random_count=800):
    trace = TraceWriter(seed)
    rng = trace.rng
    trace.lines.append("# Generated by model/sgu_model.py --generate; do not edit.")

    trace.comment("memory initialised by unit-stride scatters")
    trace.back_pressure(0)
    for base in range(0, WORDS, LANES):
        trace.unit_stride(SCATTER, base)
    trace.quiet()
    trace.apb_write(CTRL, 0x5)

    directed(trace)

    trace.comment("random vectors with return back-pressure")
    trace.back_pressure(30)
    random_traffic(trace, random_count)
    trace.back_pressure(0)
    trace.quiet()
    for address in (ID, CTRL, STATUS) + COUNTERS:
        trace.apb_read(address)
    trace.apb_write(ID, 0)
    trace.apb_write(CTRL, 0x5)
    for address in (CTRL, GATHER_VECTORS, WRAPPED_LANES, 0x02C, 0x00C, 0x800):
        trace.apb_read(address)

    trace.comment("vectors sent alone, so that conflict counts are known")
    for number in range(24):
        opcode = rng.choice([GATHER, SCATTER, SCATTER_ADD, HISTOGRAM])
        if number % 3 == 0:
            index = [lane * 4 for lane in range(LANES)]
        elif number % 3 == 1:
            index = [rng.randrange(64) for _ in range(LANES)]
        else:
            index = list(range(LANES))
        addresses, _ = word_addresses(0x1800, index)
        mask = rng.getrandbits(16)
        while max(lanes_per_bank(addresses, mask).values(), default=0) > 4:
            mask &= mask - 1
        trace.vector(opcode, mask, 0x1800, index, alone=True)
        trace.quiet()
    trace.vector(SCATTER_ADD, 0x1111, 0x1900, [32 * (lane // 4) for lane in range(LANES)], alone=True)
    trace.quiet()
    for address in COUNTERS:
        trace.apb_read(address)
    trace.apb_write(CTRL, 0x0)
    trace.unit_stride(HISTOGRAM, 0x1A00)
    trace.quiet()
    trace.apb_read(HISTOGRAM_VECTORS)
    trace.apb_write(CTRL, 0x1)

    trace.comment("memory read back by unit-stride gathers")
    trace.back_pressure(10)
    for base in range(0, WORDS, LANES):
        trace.unit_stride(GATHER, base)
    trace.back_pressure(0)
    trace.quiet()
    return trace


# TRACE REPLAY

def parse(text):
    return [line.split() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def replay(text):
    """Run a trace through a fresh model; return the list of disagreements with its expected values."""
    model = SguModel()
    problems = []
    pending = None
    for number, words in enumerate(parse(text), start=1):
        kind = words[0]
        if kind == "V":
            fields = [int(word, 16) for word in words[1:]]
            gap, alone, opcode, mask, base = fields[:5]
            pending = model.vector(opcode, mask, base, fields[5:21], fields[21:37], bool(alone))
        elif kind == "E":
            expected = [int(word, 16) for word in words[1:]]
            if expected != pending:
                problems.append(f"record {number}: gather returns {pending}, trace expects {expected}")
        elif kind == "W":
            if model.apb_write(int(words[1], 16), int(words[2], 16)) != int(words[3], 16):
                problems.append(f"record {number}: write slverr differs")
        elif kind == "R":
            got = model.apb_read(int(words[1], 16))
            if got != (words[2], int(words[3], 16), int(words[4], 16)):
                problems.append(f"record {number}: read gives {got}, trace expects {words[2:]}")
    return problems


# SELF-TEST

def self_test():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append(f"{name}: got {got}, expected {wanted}")

    model = SguModel()
    model.vector(SCATTER, 0xFFFF, 0, list(range(16)), [0] * 16)

    # Review case R6: update, scatter, gather and update to one word.
    model.vector(SCATTER, 1, 5, [0] * 16, [5] * 16)
    model.vector(SCATTER_ADD, 1, 5, [0] * 16, [1] * 16)
    model.vector(SCATTER, 1, 5, [0] * 16, [7] * 16)
    expect("R6 gather", model.vector(GATHER, 1, 5, [0] * 16, [0] * 16)[0], 7)
    model.vector(SCATTER_ADD, 1, 5, [0] * 16, [1] * 16)
    expect("R6 final", model.memory[5], 8)

    # Review case R4: the mode travels with each vector.
    model.vector(SCATTER, 1, 6, [0] * 16, [0xFFFF_FFF0] * 16)
    model.vector(SCATTER_ADD, 1, 6, [0] * 16, [0x20] * 16)
    expect("R4 wrapping add", model.memory[6], 0x10)
    model.apb_write(CTRL, 0x3)
    model.vector(SCATTER, 1, 6, [0] * 16, [0xFFFF_FFF0] * 16)
    model.vector(SCATTER_ADD, 1, 6, [0] * 16, [0x20] * 16)
    expect("R4 saturating add", model.memory[6], MASK32)
    model.vector(HISTOGRAM, 0xFFFF, 6, [0] * 16, [0] * 16)
    expect("saturated histogram", model.memory[6], MASK32)
    model.apb_write(CTRL, 0x1)

    # One word in one vector.
    model.vector(SCATTER, 0x0F0F, 7, [0] * 16, list(range(100, 116)))
    expect("highest scatter lane wins", model.memory[7], 111)
    model.vector(SCATTER_ADD, 0x0007, 7, [0] * 16, [1, 2, 3] + [0] * 13)
    expect("every add lane applies", model.memory[7], 117)
    model.vector(HISTOGRAM, 0xFFFF, 7, [0] * 16, [0] * 16)
    expect("histogram counts lanes", model.memory[7], 133)
    expect("disabled gather lane", model.vector(GATHER, 0x0001, 7, [0] * 16, [0] * 16)[1], 0)

    # Wrap and counters.
    model.apb_write(CTRL, 0x5)
    model.vector(GATHER, 0xFFFF, 8190, list(range(16)), [0] * 16)
    expect("wrapped lanes", model.counters[WRAPPED_LANES], 14)
    expect("wrapped address", word_addresses(0xFFFF_FFFF, [2])[0][0], 1)
    model.vector(GATHER, 0x000F, 0, [0, 4, 8, 12] + [0] * 12, [0] * 16, alone=True)
    expect("slot conflict cycles", model.counters[SLOT_CONFLICT_CYCLES], 3)
    expect("unmapped address", model.apb_read(0x02C), ("eq", 0, 1))
    expect("scatter mask", scatter_mask(0xFFFF, [1] * 8 + list(range(8))), 0xFF00)

    # Replay: a generated trace agrees with the model, and one bad value is caught.
    text = generate(seed=3, random_count=60).text()
    expect("replay of a generated trace", replay(text), [])
    lines = text.splitlines()
    target = next(n for n, line in enumerate(lines) if line.startswith("E "))
    words = lines[target].split()
    words[1] = f"{int(words[1], 16) ^ 1:x}"
    lines[target] = " ".join(words)
    if not replay("\n".join(lines)):
        failures.append("replay accepted a trace with a wrong expected value")

    for failure in failures:
        print(f"FAIL {failure}")
    print("SELF-TEST FAIL" if failures else "SELF-TEST PASS")
    return 1 if failures else 0


def corrupt(text, rng):
    """The trace with one expected gather lane changed."""
    lines = text.splitlines()
    choices = [n for n, line in enumerate(lines) if line.startswith("E ")]
    target = rng.choice(choices[len(choices) // 2:])
    words = lines[target].split()
    lane = rng.randrange(1, len(words))
    words[lane] = f"{int(words[lane], 16) ^ 0x100:x}"
    lines[target] = " ".join(words)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Reference model of the scatter-gather unit and its trace generator.")
    parser.add_argument("--generate", nargs="?", const=str(DEFAULT_TRACE), metavar="FILE", help="write the trace")
    parser.add_argument("--check", nargs="?", const=str(DEFAULT_TRACE), metavar="FILE", help="compare FILE with a fresh trace")
    parser.add_argument("--corrupt", metavar="FILE", help="write a copy of the trace with one wrong expected value")
    parser.add_argument("--replay", metavar="FILE", help="check a trace's expected values against the model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    text = generate(args.seed).text()
    if args.generate:
        Path(args.generate).parent.mkdir(parents=True, exist_ok=True)
        Path(args.generate).write_text(text)
        return 0
    if args.check:
        if Path(args.check).read_text() != text:
            print(f"{args.check} differs from the generator's output")
            return 1
        return 0
    if args.corrupt:
        Path(args.corrupt).write_text(corrupt(text, random.Random(args.seed)))
        return 0
    if args.replay:
        problems = replay(Path(args.replay).read_text())
        for problem in problems:
            print(problem)
        return 1 if problems else 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
