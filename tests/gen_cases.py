#!/usr/bin/env python3
"""Generates the testbench case files tests/cases/*.hex from the reference model."""

import copy
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import commands as cmds  # noqa: E402
from model.srstx_model import SrstxModel  # noqa: E402

SEED = 20240611
MAGIC = 0x5352535458000001
IMAGE_WORDS = 1 << 16

# Operation kinds, shared with tb/srstx_tb.sv
OP_CMD = 1
OP_MEAS = 2
OP_WAIT = 3
OP_READY = 4
OP_RACE = 5
OP_RESET = 6
OP_LABEL = 7

GAP_RANDOM = 0xFFFFFFFF

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2
READY_DROP = 3

TRIGGER_CYCLES = 0
TRIGGER_BEATS = 1
TRIGGER_AFTER_MEAS = 2
TRIGGER_AFTER_CMD = 3

# The interface bounds no report's way to its cell, so a command that must see a
# report waits this many clk_core cycles after the report is taken
SETTLE_BASE = 256
SETTLE_PER_REPORT = 64

G_FULL_DEFAULT = 159188
G_FULL_MAX = (1 << 18) - 1

# Length table: code -> sequence length M
LENGTHS = {
    0: 6, 1: 12, 2: 18, 3: 24, 4: 30, 5: 36, 6: 48, 7: 60, 8: 72, 9: 96,
    10: 120, 11: 144, 12: 192, 13: 216, 14: 288, 15: 384, 16: 408, 17: 576,
    18: 816, 19: 1152, 20: 1632, 21: 108, 22: 240, 23: 432, 24: 8, 25: 16, 26: 20,
}
CODE = {m: c for c, m in LENGTHS.items()}
COMB_CODE = {2: 0, 4: 1, 8: 2}

# A length entry with form30 set and an N_ZC below u + 1, which the block
# takes as written, so the root must be reduced modulo N_ZC
SMALL_ZC_CODE = 27
SMALL_ZC_M = 36
SMALL_ZC_N = 13


def state_of(value):
    if isinstance(value, (int, float, str, bytes, bool, type(None))):
        return value
    if isinstance(value, (list, tuple)):
        return tuple(state_of(item) for item in value)
    if isinstance(value, dict):
        return tuple(sorted((repr(key), state_of(item)) for key, item in value.items()))
    if isinstance(value, (set, frozenset)):
        return tuple(sorted(repr(item) for item in value))
    if hasattr(value, "__dict__"):
        return (type(value).__name__, state_of(vars(value)))
    if hasattr(value, "tolist"):
        return state_of(value.tolist())
    return repr(value)


def text_words(text):
    data = text.encode("ascii")[:64]
    data += b"\0" * (-len(data) % 8)
    return [int.from_bytes(data[i:i + 8], "big") for i in range(0, len(data), 8)]


class Case:
    """Stimulus and expected symbols of one bench run."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.branches = [SrstxModel()]
        self.ops = []
        self.symbols = []
        self.bodies = []
        self.body_index = {}
        self.divergent = None
        self.unsettled_reports = 0
        self.after_command = False
        self.discardable = 0
        self.since_drain = 0
        self.active = 0

    # Stimulus operations

    def op(self, kind, args=0, payload=()):
        self.ops.append((kind << 56) | (args & ((1 << 56) - 1)))
        self.ops.extend(payload)

    def label(self, text):
        words = text_words(text)
        self.op(OP_LABEL, len(words), words)

    def ready(self, mode, setting=0, span=0):
        """ifft_ready pattern: random (chance of high in 1/256, longest run) or a drop
        (cycles after the next accepted symbol start, length)."""
        self.op(OP_READY, (mode << 48) | ((setting & 0xFFFF) << 32) | (span & 0xFFFFFFFF))

    def wait(self, cycles=0, drain=False):
        """Waits until every queued word is taken (and every symbol streamed), then some cycles."""
        self.op(OP_WAIT, (int(drain) << 48) | (1 << 49) | cycles)
        if drain:
            self.since_drain = 0

    def pause(self, cycles):
        self.op(OP_WAIT, cycles)

    def settle(self, drain=False):
        cycles = 0
        if self.unsettled_reports:
            cycles = SETTLE_BASE + SETTLE_PER_REPORT * min(self.unsettled_reports, 9)
        elif self.after_command:
            cycles = 32
        self.wait(cycles, drain)
        self.unsettled_reports = 0
        self.after_command = False

    def command(self, words, gap=GAP_RANDOM, model=True):
        if isinstance(words, int):
            words = [words]
        opcode = words[0] >> 60
        if model and self.unsettled_reports and opcode not in (3, 4):
            self.settle()
        if model and opcode == 1:
            words = [self.tagged(words[0])] + words[1:]
        for position, word in enumerate(words):
            start = model and position == 0 and opcode == 1
            this_gap = gap if position == 0 or gap == GAP_RANDOM else 0
            flags = int(start) | (int(this_gap != GAP_RANDOM) << 1)
            self.op(OP_CMD, (flags << 48) | (this_gap & 0xFFFFFFFF), [word])
            if model:
                self.apply(lambda m, w=word: m.command(w), start)
        if model and opcode == 2:
            self.active ^= 1
        if model and opcode == 1:
            self.since_drain += 1
        if opcode != 1:
            self.after_command = True

    def tagged(self, word):
        """Symbol number in the ignored low bits of a symbol start, seen on the bus when debugging."""
        return word | len(self.symbols)

    def start(self, resource, u=0, v=0, offset=0, gap=GAP_RANDOM, measure=False):
        self.command(cmds.symbol_start(resource, u, v, offset), gap)
        if measure:
            self.symbols[-1]["measure"] = True

    def report(self, word, gap=GAP_RANDOM, uncertain=False, free=False):
        """A report; free ones touch no cell that the commands around them use."""
        if self.after_command and not free:
            self.settle()
        flags = int(gap != GAP_RANDOM) << 1
        self.op(OP_MEAS, (flags << 48) | (gap & 0xFFFFFFFF), [word])
        if uncertain:
            self.split(lambda m: m.report(word))
        else:
            self.apply(lambda m: m.report(word), False)
        if not free:
            self.unsettled_reports += 1

    def race(self, delta, report_word, command_word, free=False):
        """Report and command offered delta cycles apart; both orders are legal."""
        if self.unsettled_reports or self.after_command:
            self.settle()
        self.op(OP_RACE, delta & 0xFFFFFFFF)
        self.op(OP_MEAS, 0, [report_word])
        start = command_word >> 60 == 1
        if start:
            command_word = self.tagged(command_word)
        self.op(OP_CMD, int(start) << 48, [command_word])
        outcomes = []
        for model in self.branches:
            first = copy.deepcopy(model)
            first.report(report_word)
            first_symbols = first.command(command_word)
            second = model
            second_symbols = second.command(command_word)
            second.report(report_word)
            outcomes.append((first, first_symbols))
            outcomes.append((second, second_symbols))
        self.branches = [model for model, _ in outcomes]
        self.record([symbols for _, symbols in outcomes], start)
        self.merge()
        if not free:
            self.unsettled_reports += 1

    def reset(self, core, meas, trigger=TRIGGER_CYCLES, param=0, test_mode=None):
        """A reset pulse; test_mode, when given, is set while both pins are low."""
        mode = 0
        if test_mode is not None:
            if not (core and meas):
                raise RuntimeError(f"{self.name}: test_mode changes only inside a reset of both sides")
            mode = 2 | int(test_mode)
        self.op(OP_RESET, (int(core) | (int(meas) << 1) | (mode << 2)) << 48 | (trigger << 40) | param)
        for model in self.branches:
            if core:
                model.reset_core()
            if meas:
                model.reset_meas()
        self.merge()
        if core:
            self.active = 0
            self.discardable += self.since_drain
            self.since_drain = 0
            self.unsettled_reports = 0
        self.after_command = False

    # Model branches

    def apply(self, action, start):
        results = [action(model) for model in self.branches]
        self.record(results, start)
        self.merge()

    def split(self, action):
        extra = []
        for model in self.branches:
            other = copy.deepcopy(model)
            action(other)
            extra.append(other)
        self.branches += extra
        self.merge()

    def merge(self):
        kept = {}
        for model in self.branches:
            kept.setdefault(state_of(model), model)
        self.branches = list(kept.values())
        if len(self.branches) == 1:
            self.divergent = None
        if len(self.branches) > 16:
            raise RuntimeError(f"{self.name}: {len(self.branches)} model branches do not merge")

    def record(self, results, start):
        outcomes = []
        for symbols in results:
            symbols = symbols or []
            if len(symbols) != int(start):
                raise RuntimeError(f"{self.name}: {len(symbols)} symbols from one command")
            outcomes.extend(symbols)
        if not start:
            return
        alternatives = []
        if len({len(symbol.beats) for symbol in outcomes}) > 1:
            raise RuntimeError(f"{self.name}: outcomes of one symbol differ in length")
        for symbol in outcomes:
            beats = tuple((start_bin & 0xFFF, data) for start_bin, data in symbol.beats)
            key = (symbol.ta_offset & 0xFFFF, self.body(beats))
            if key not in alternatives:
                alternatives.append(key)
        if len(alternatives) > 1:
            if self.divergent is not None:
                raise RuntimeError(f"{self.name}: two symbols differ between model branches")
            self.divergent = len(self.symbols)
        if len(alternatives) > 4:
            raise RuntimeError(f"{self.name}: more than four outcomes for one symbol")
        self.symbols.append({"alternatives": alternatives, "measure": False})

    def body(self, beats):
        if beats not in self.body_index:
            self.body_index[beats] = len(self.bodies)
            self.bodies.append(beats)
        return self.body_index[beats]

    # Output file

    def write(self, folder):
        header_words = 16
        symbol_words = sum(1 + len(s["alternatives"]) for s in self.symbols)
        ops_offset = header_words
        symbols_offset = ops_offset + len(self.ops)
        bodies_offset = symbols_offset + symbol_words
        beats_offset = bodies_offset + len(self.bodies)
        table = []
        offset = beats_offset
        for beats in self.bodies:
            table.append(offset | (len(beats) << 32))
            offset += 9 * len(beats)
        total = offset
        minimum = len(self.symbols) - self.discardable
        header = [MAGIC, len(self.ops), ops_offset, len(self.symbols), symbols_offset,
                  len(self.bodies), bodies_offset, total, minimum]
        header += [0] * (header_words - len(header))
        lines = [
            f"// Generated by tests/gen_cases.py from the reference model (seed {SEED}).",
            "// Do not edit: rerun the generator.",
        ]
        words = header + self.ops
        for symbol in self.symbols:
            words.append(len(symbol["alternatives"]) | (int(symbol["measure"]) << 8))
            words.extend(ta | (body << 16) for ta, body in symbol["alternatives"])
        words += table
        for beats in self.bodies:
            for start_bin, data in beats:
                words.append(start_bin)
                words.extend((data >> (64 * i)) & ((1 << 64) - 1) for i in range(8))
        assert len(words) == total
        if total > IMAGE_WORDS:
            raise RuntimeError(f"{self.name}: {total} words, the bench holds {IMAGE_WORDS}")
        lines.extend(f"{word:016x}" for word in words)
        (folder / f"{self.name}.hex").write_text("\n".join(lines) + "\n")
        return total


# Configuration helpers

def random_codes(rng):
    return {m: [rng.randrange(4) for _ in range(m)] for m in (6, 12, 18, 24)}


def write_table(case, groups=range(30)):
    for u in groups:
        words = cmds.short_codes_words(random_codes(case.rng))
        for index, word in enumerate(words):
            case.command(cmds.table_write(2 * u + index, word))
    for code, m in LENGTHS.items():
        case.command(cmds.table_write(64 + code, cmds.length_entry(m)))


def entry(start_block=0, comb=2, n_cs=0, m=24, cell=0, p0=-160, alpha=128, f_cl=0, ta_base=0,
          code=None):
    return cmds.schedule_entry(start_block, COMB_CODE[comb], n_cs, CODE[m] if code is None else code,
                               cell, p0, alpha, f_cl, ta_base)


def small_zc_entry():
    reciprocal = (2**36 + SMALL_ZC_N) // (2 * SMALL_ZC_N)
    return SMALL_ZC_M | (SMALL_ZC_N << 11) | (1 << 22) | (reciprocal << 32)


def install(case, resources):
    """Writes entries into both banks through two swaps."""
    for _ in range(2):
        for resource, value in resources.items():
            case.command(cmds.schedule_write(resource, value))
        case.command(cmds.slot_swap())


def cell(case, slot, pci, ref, enable=1, gap=GAP_RANDOM):
    case.command(cmds.cell_write(slot, enable, pci, ref), gap)


def make_active(case, bank):
    if case.active != bank:
        case.command(cmds.slot_swap())


def scrub(case, slot, pci, ref, reports):
    """Clears a cell whose reports were in doubt, overwriting their history entries too."""
    case.settle()
    cell(case, slot, pci ^ 1, ref)
    cell(case, slot, pci, ref)
    for index in range(reports):
        case.report(cmds.report_word(pci, -1000 - index, index))
    case.settle()
    cell(case, slot, pci ^ 1, ref)
    cell(case, slot, pci, ref)
    case.settle()
    if len(case.branches) != 1:
        raise RuntimeError(f"{case.name}: model branches remain after clearing cell {slot}")


def track(case, pci, reports, swaps_between=1):
    """Feeds a cell a series of (rsrp_q16, timing_q64) reports over several slots."""
    for index, (rsrp, timing) in enumerate(reports):
        if index:
            case.settle()
            for _ in range(swaps_between):
                case.command(cmds.slot_swap())
            case.settle()
        case.report(cmds.report_word(pci, rsrp, timing))
    case.settle()


def standard_cells(case):
    cell(case, 0, 101, 60)
    cell(case, 1, 202, 72)
    cell(case, 2, 303, 48)
    cell(case, 3, 404, -20)
    track(case, 101, [(-1440, 700), (-1400, 760), (-1380, 790)])
    track(case, 202, [(-1200, -9000), (-1210, -9400)], swaps_between=3)
    track(case, 303, [(-1700, 150000)])


def short_length(comb):
    return {2: 24, 4: 12, 8: 6}[comb]


# Runs

def build_workload(rng):
    case = Case("workload", rng.randrange(1 << 30))
    case.label("workload setup")
    write_table(case)
    resources = {}
    for resource in range(8):
        resources[resource] = entry(
            start_block=rng.randrange(0, 40), comb=2, n_cs=rng.randrange(8), m=1632, cell=0,
            p0=rng.randrange(-200, -140), alpha=rng.choice([128, 153, 180]),
            f_cl=rng.randrange(-12, 12), ta_base=rng.randrange(-3000, 3000))
    resources[8] = entry(start_block=10, comb=4, n_cs=5, m=816, cell=0)
    resources[9] = entry(start_block=30, comb=8, n_cs=3, m=408, cell=0)
    resources[10] = entry(start_block=60, comb=2, n_cs=1, m=24, cell=0)
    resources[11] = entry(start_block=90, comb=8, n_cs=2, m=30, cell=0)
    install(case, resources)
    standard_cells(case)
    case.settle(drain=True)

    case.label("workload idle starts")
    for resource, u, v in ((0, 0, 0), (8, 7, 1), (9, 13, 0), (10, 21, 0), (11, 4, 0), (1, 29, 1)):
        case.start(resource, u, v, rng.randrange(8), measure=resource < 8)
        case.wait(16, drain=True)

    case.label("workload back-to-back")
    for _ in range(30):
        case.report(cmds.report_word(rng.choice([202, 303, 404]), rng.randrange(-1500, -1100),
                                     rng.randrange(-20000, 20000)), gap=64, free=True)
    combos = [(0, 3, 0), (1, 11, 1), (2, 17, 0), (3, 25, 1), (4, 8, 0), (5, 0, 1)]
    for index in range(24):
        resource, u, v = combos[index % len(combos)]
        case.start(resource, u, v, 0, gap=0, measure=True)
    case.wait(4, drain=True)
    return case


def build_comb(rng):
    case = Case("comb", rng.randrange(1 << 30))
    case.label("comb setup")
    write_table(case)
    resources = {}
    for comb in (2, 4, 8):
        for index, m in enumerate([short_length(comb), {2: 48, 4: 36, 8: 36}[comb]]):
            resources[comb * 2 + index] = entry(
                start_block=rng.randrange(256), comb=comb, n_cs=rng.randrange(16), m=m,
                cell=rng.randrange(3), f_cl=rng.randrange(-8, 8),
                ta_base=rng.randrange(-32768, 32768))
    resources[30] = entry(start_block=100, comb=8, n_cs=4, m=48, cell=1, ta_base=-7000)
    for index, m in enumerate((6, 12, 18, 24)):
        comb = {6: 8, 12: 4, 18: 8, 24: 2}[m]
        resources[40 + index] = entry(start_block=7 * index, comb=comb, n_cs=index, m=m, cell=0)
    resources[44] = entry(start_block=3, comb=8, n_cs=5, m=30, cell=1, ta_base=900)
    long_cases = [(2, 1632), (4, 816), (8, 408), (2, 96), (4, 144), (8, 192),
                  (2, 288), (4, 576), (2, 1152), (8, 108), (4, 240), (2, 432)]
    for index, (comb, m) in enumerate(long_cases):
        resources[50 + index] = entry(
            start_block=rng.randrange(256), comb=comb, n_cs=rng.randrange(16), m=m,
            cell=rng.randrange(4), p0=rng.randrange(-256, -100), alpha=rng.randrange(200),
            f_cl=rng.randrange(-20, 20), ta_base=rng.randrange(-32768, 32768))
    resources[70] = entry(start_block=0, comb=2, n_cs=0, m=1632, cell=0, p0=255, alpha=0)
    resources[71] = entry(start_block=255, comb=2, n_cs=7, m=96, cell=0, ta_base=64)
    resources[72] = entry(start_block=20, comb=4, n_cs=11, m=48, cell=3, p0=-200, alpha=0)
    resources[73] = entry(start_block=21, comb=8, n_cs=5, m=24, cell=2, p0=-256, alpha=0,
                          f_cl=-256)
    resources[74] = entry(start_block=22, comb=2, n_cs=2, m=48, cell=2, p0=255, alpha=511,
                          f_cl=255)
    resources[75] = entry(start_block=23, comb=4, n_cs=9, m=36, cell=1, p0=-100,
                          ta_base=-32768)
    resources[76] = entry(start_block=24, comb=8, n_cs=1, m=60, cell=2, p0=-100,
                          ta_base=32767)
    for resource, comb, m in ((45, 8, 8), (46, 4, 16), (47, 8, 20), (48, 4, 12), (49, 8, 12)):
        resources[resource] = entry(start_block=rng.randrange(256), comb=comb,
                                    n_cs=rng.randrange(16), m=m, cell=1)
    resources[77] = entry(start_block=30, comb=2, n_cs=3, m=30, cell=1, ta_base=-90)
    resources[78] = entry(start_block=31, comb=4, n_cs=4, m=18, cell=0, ta_base=90)
    resources[79] = entry(start_block=32, comb=2, n_cs=5, m=6, cell=0, ta_base=5)
    for resource, comb in ((80, 4), (81, 8), (82, 2)):
        resources[resource] = entry(start_block=40 + resource, comb=comb, n_cs=rng.randrange(16),
                                    cell=resource % 3, ta_base=rng.randrange(-4000, 4000),
                                    code=SMALL_ZC_CODE)
    case.command(cmds.table_write(64 + SMALL_ZC_CODE, small_zc_entry()))
    install(case, resources)
    standard_cells(case)
    case.settle(drain=True)

    case.label("comb every offset")
    for comb in (2, 4, 8):
        for resource in (comb * 2, comb * 2 + 1):
            for field in range(8):
                case.start(resource, rng.randrange(30), rng.randrange(2), field)
            case.wait(8, drain=True)

    case.label("comb-8 staggered offsets")
    for offset in (0, 4, 2, 6, 1, 5, 3, 7):
        case.start(30, 9, 0, offset, gap=0)
    case.wait(8, drain=True)

    case.label("short lengths and length 30")
    for resource in (40, 41, 42, 43):
        for u in rng.sample(range(30), 8):
            case.start(resource, u, 0, rng.randrange(8))
            case.wait(4, drain=True)
    for u in (0, 1, 14, 29):
        for v in (0, 1):
            case.start(44, u, v, rng.randrange(8))
    case.wait(8, drain=True)

    case.label("short lengths between the table's")
    for resource, comb, m in ((45, 8, 8), (46, 4, 16), (47, 8, 20), (48, 4, 12), (49, 8, 12)):
        for u in rng.sample(range(30), 3):
            case.start(resource, u, 0, rng.randrange(8))
    case.wait(8, drain=True)

    case.label("lengths not a multiple of the beat")
    for resource in (77, 78, 79, 77, 78):
        case.start(resource, rng.randrange(30), rng.randrange(2), rng.randrange(8), gap=0)
    case.wait(8, drain=True)
    case.start(79, 3, 0, 0)
    case.wait(60)
    case.start(77, 4, 1, 1)
    case.wait(8, drain=True)

    case.label("form30 with a small N_ZC")
    for resource in (80, 81, 82):
        for u in (3, 11, 12, 13, 20, 25, 29):
            case.start(resource, u, u & 1, rng.randrange(8))
        case.wait(8, drain=True)

    case.label("long Zadoff-Chu")
    case.start(70, 0, 0, 0)
    case.wait(4, drain=True)
    for index in range(len(long_cases)):
        case.start(50 + index, rng.randrange(30), rng.randrange(2), rng.randrange(8))
        case.wait(4, drain=True)
    case.start(71, 29, 1, 1)
    case.wait(8, drain=True)

    case.label("gain and power limits")
    case.command(cmds.global_write(1, G_FULL_MAX))
    case.start(70, 5, 1, 1)
    case.start(74, 3, 0, 0)
    case.command(cmds.global_write(0, 40))
    case.start(72, 2, 0, 3)
    case.start(74, 3, 0, 0)
    case.command(cmds.global_write(0, -100))
    case.start(72, 2, 0, 3)
    case.start(75, 6, 1, 2)
    case.command(cmds.global_write(0, 92))
    case.command(cmds.global_write(1, G_FULL_DEFAULT))
    case.start(73, 8, 0, 5)
    case.start(72, 2, 0, 3)
    case.command(cmds.global_write(2, 300))
    case.report(cmds.report_word(202, -1000, -9800))
    case.start(75, 6, 1, 2)
    case.command(cmds.global_write(2, 40))
    case.report(cmds.report_word(202, -1300, -9900))
    case.start(75, 6, 1, 2)
    case.command(cmds.global_write(2, 128))
    case.command(cmds.global_write(9, 77))
    case.command((0x7 << 60) | 0x1234)
    case.start(75, 6, 1, 2)
    case.wait(8, drain=True)

    case.label("timing advance sign")
    for resource in (75, 76, 30):
        case.start(resource, rng.randrange(30), 0, rng.randrange(8))
    cell(case, 3, 404, 10)
    case.report(cmds.report_word(404, -1000, -(1 << 19)))
    case.start(72, 4, 0, 1)
    case.report(cmds.report_word(404, -1000, (1 << 19) - 1))
    case.start(72, 4, 0, 1)
    case.report(cmds.report_word(404, -1000, 77))
    case.start(72, 4, 0, 1)
    case.wait(8, drain=True)
    return case


def stall_setup(case):
    write_table(case)
    install(case, {
        0: entry(start_block=40, comb=8, n_cs=3, m=6, cell=0, ta_base=300),
        1: entry(start_block=41, comb=2, n_cs=6, m=48, cell=1, ta_base=-900),
        2: entry(start_block=42, comb=4, n_cs=9, m=144, cell=0, ta_base=5000),
        3: entry(start_block=43, comb=2, n_cs=1, m=1632, cell=2, ta_base=-12000),
        4: entry(start_block=44, comb=8, n_cs=2, m=408, cell=1, ta_base=77),
        5: entry(start_block=45, comb=2, n_cs=0, m=192, cell=0, ta_base=-64),
        6: entry(start_block=46, comb=8, n_cs=5, m=30, cell=1, ta_base=3),
    })
    standard_cells(case)
    case.settle(drain=True)


def build_stall_sweep(rng):
    case = Case("stall_sweep", rng.randrange(1 << 30))
    case.label("stall sweep setup")
    stall_setup(case)

    for resource, span in ((0, 46), (1, 50)):
        for length in (1, 2, 3):
            case.label(f"ready drop res {resource} len {length}")
            for delay in range(1, span):
                case.ready(READY_DROP, delay, length)
                case.start(resource, 3, 0, 1)
                case.wait(4, drain=True)
    case.ready(READY_HIGH)

    case.label("starts while ready low")
    case.ready(READY_LOW)
    case.pause(4)
    case.start(0, 1, 0, 2)
    case.start(1, 2, 1, 0)
    case.start(6, 3, 0, 5)
    case.pause(80)
    case.ready(READY_HIGH)
    case.wait(4, drain=True)
    case.ready(READY_LOW)
    case.start(1, 5, 0, 0)
    case.pause(30)
    case.ready(READY_RANDOM, 128, 1)
    case.start(0, 6, 0, 1)
    case.wait(4, drain=True)

    case.label("three starts in consecutive cycles")
    case.ready(READY_HIGH)
    for resource_set in ((0, 0, 0), (1, 0, 6), (5, 1, 0)):
        for index, resource in enumerate(resource_set):
            case.start(resource, 10 + index, index & 1, index, gap=0)
        case.wait(4, drain=True)
    case.ready(READY_RANDOM, 96, 3)
    for resource_set in ((0, 0, 0), (1, 5, 1), (4, 0, 0)):
        for index, resource in enumerate(resource_set):
            case.start(resource, 20 + index, index & 1, index, gap=0)
        case.wait(4, drain=True)

    case.label("drops at symbol junctions")
    for delay in range(20, 64, 3):
        case.ready(READY_DROP, delay, 2)
        case.start(5, 1, 0, 0, gap=0)
        case.start(0, 2, 0, 3, gap=0)
        case.wait(4, drain=True)
    case.ready(READY_HIGH)
    case.wait(4, drain=True)
    return case


def build_stall_random(rng):
    case = Case("stall_random", rng.randrange(1 << 30))
    case.label("stall random setup")
    stall_setup(case)
    modes = [(128, 1), (200, 4), (64, 2), (230, 12), (160, 6)]
    for probability, run in modes:
        case.label(f"random ready {probability}/256 runs {run}")
        case.ready(READY_RANDOM, probability, run)
        for _ in range(8):
            resource = rng.choice([0, 1, 2, 3, 4, 5, 6, 2, 5])
            gap = 0 if rng.random() < 0.5 else GAP_RANDOM
            case.start(resource, rng.randrange(30), rng.randrange(2), rng.randrange(8), gap=gap)
        case.wait(4, drain=True)
    case.ready(READY_HIGH)
    case.wait(4, drain=True)
    return case


def build_writes(rng):
    case = Case("writes", rng.randrange(1 << 30))
    case.label("writes setup")
    write_table(case)
    install(case, {
        0: entry(start_block=50, comb=2, n_cs=2, m=24, cell=0, ta_base=100),
        1: entry(start_block=51, comb=2, n_cs=4, m=48, cell=0, ta_base=-100),
        2: entry(start_block=52, comb=8, n_cs=1, m=6, cell=1, ta_base=1000),
        3: entry(start_block=53, comb=4, n_cs=7, m=36, cell=2, ta_base=-2000),
        4: entry(start_block=54, comb=8, n_cs=4, m=6, cell=4, ta_base=700),
        5: entry(start_block=55, comb=8, n_cs=5, m=6, cell=6, ta_base=-700),
    })
    standard_cells(case)
    case.settle(drain=True)

    for gap in range(11):
        case.label(f"table write {gap} after start")
        u = gap
        if gap % 2 == 0:
            word = cmds.short_codes_words(random_codes(rng))[0]
            case.start(0, u, 0, 1)
            case.command(cmds.table_write(2 * u, word), gap=gap)
            case.start(0, u, 0, 1)
        else:
            value = cmds.length_entry(48) + (rng.randrange(1, 200) << 32)
            case.start(1, u, 1, 0)
            case.command(cmds.table_write(64 + CODE[48], value), gap=gap)
            case.start(1, u, 1, 0)
        case.wait(4, drain=True)
    case.command(cmds.table_write(64 + CODE[48], cmds.length_entry(48)))

    for gap in range(11):
        case.label(f"cell write {gap} after start")
        case.start(2, 4, 0, 2)
        cell(case, 1, 202, 72 + 4 * (gap + 1) * (-1) ** gap, gap=gap)
        case.start(2, 4, 0, 2)
        case.wait(4, drain=True)

    for gap in range(11):
        case.label(f"global write {gap} after start")
        register, value = [(0, 60 + gap), (1, 90000 + 1000 * gap), (0, 92),
                           (1, G_FULL_DEFAULT)][gap % 4]
        case.start(3, 7, 1, 1)
        case.command(cmds.global_write(register, value), gap=gap)
        case.start(3, 7, 1, 1)
        case.wait(4, drain=True)
    case.command(cmds.global_write(0, 92))
    case.command(cmds.global_write(1, G_FULL_DEFAULT))

    for gap in range(11):
        case.label(f"schedule write {gap} after start")
        changed = entry(start_block=60 + gap, comb=2, n_cs=gap % 8, m=24, cell=gap % 3,
                        ta_base=gap * 300 - 1500)
        case.start(0, 1, 0, 0)
        case.command(cmds.schedule_write(0, changed), gap=gap)
        case.start(0, 1, 0, 0)
        case.wait(4, drain=True)
        case.command(cmds.slot_swap())
        case.start(0, 1, 0, 0)
        case.wait(4, drain=True)
        case.command(cmds.schedule_write(0, changed))

    for gap in range(11):
        case.label(f"slot swap {gap} after start")
        case.command(cmds.schedule_write(1, entry(start_block=70 + gap, comb=4, n_cs=gap,
                                                  m=48, cell=0, ta_base=-50 * gap)))
        case.wait(4)
        case.start(1, 2, 0, 3)
        case.command(cmds.slot_swap(), gap=gap)
        case.start(1, 2, 0, 3)
        case.wait(4, drain=True)

    case.label("cell write meets report")
    for delta in range(0, 90, 3):
        ref = 40 + (delta // 3) % 30
        word = cmds.report_word(303, -1600 + 7 * delta, 140000 + 97 * delta)
        case.race(delta, word, cmds.cell_write(2, 1, 303, ref))
        case.settle()
        case.start(3, 5, 0, 0)
        case.wait(4, drain=True)

    case.label("cell id change meets report")
    pci = 303
    for delta in range(0, 90, 6):
        case.report(cmds.report_word(pci, -1500 + delta, 120000 - 50 * delta))
        case.settle()
        word = cmds.report_word(pci, -1450 + delta, 120500 - 50 * delta)
        pci = 303 if pci != 303 else 304
        case.race(delta, word, cmds.cell_write(2, 1, pci, 44))
        case.settle()
        case.start(3, 6, 1, 2)
        case.wait(4, drain=True)

    # The held word reaches the queue in every cycle around the one in which
    # the symbol's parameters are taken, with the next word right behind it.
    case.label("held word as a symbol is taken")
    for gap in range(4, 44):
        case.start(2, gap % 30, 0, 3)
        case.command(cmds.global_write(0, 40 + 2 * gap), gap=gap)
        case.start(2, gap % 30, 1, 3, gap=0)
        case.wait(4, drain=True)
    case.command(cmds.global_write(0, 92))

    # Slot 4 is given the cell id of a report in progress on slot 6, so the
    # report belongs to slot 4 once the write lands. Both slots are cleared
    # after each round, so the model's two outcomes merge again.
    case.label("cell id moves to a lower slot")
    for delta in range(0, 64, 2):
        cell(case, 4, 444, 16)
        cell(case, 6, 606, 36)
        track(case, 606, [(-1320 - delta, 4000 + 40 * delta)])
        word = cmds.report_word(606, -1280 + 3 * delta, 4100 + 40 * delta)
        case.race(delta, word, cmds.cell_write(4, 1, 606, 20))
        case.settle()
        case.start(4 if delta % 4 == 0 else 5, delta % 30, 0, 1)
        case.wait(4, drain=True)
        cell(case, 4, 0, 0, enable=0)
        cell(case, 6, 0, 0, enable=0)
        case.settle()
        if len(case.branches) != 1:
            raise RuntimeError(f"{case.name}: model branches remain after slots 4 and 6 were cleared")
    return case


def build_races(rng):
    case = Case("races", rng.randrange(1 << 30))
    case.label("races setup")
    write_table(case)
    install(case, {
        0: entry(start_block=80, comb=8, n_cs=3, m=6, cell=0, ta_base=100),
        1: entry(start_block=81, comb=2, n_cs=5, m=24, cell=1, ta_base=-100),
        2: entry(start_block=82, comb=8, n_cs=2, m=18, cell=0, ta_base=40),
        14: entry(start_block=83, comb=8, n_cs=3, m=6, cell=4, ta_base=-40),
        16: entry(start_block=84, comb=2, n_cs=5, m=24, cell=6, ta_base=400),
        21: entry(start_block=85, comb=4, n_cs=7, m=12, cell=11, ta_base=-4000),
        25: entry(start_block=86, comb=8, n_cs=1, m=6, cell=15, ta_base=4000),
    })
    standard_cells(case)
    for slot in (4, 6, 11, 15):
        cell(case, slot, 700 + slot, 10 * slot)
        track(case, 700 + slot, [(-1200, 500 * slot), (-1190, 520 * slot)])
    case.settle(drain=True)

    case.label("report meets symbol start")
    rsrp, timing = -1380, 790
    for delta in range(-12, 100, 2):
        rsrp += rng.choice([-40, -24, 24, 40])
        timing += rng.choice([-1, 1]) * rng.randrange(70, 400)
        report = cmds.report_word(101, rsrp, timing)
        case.race(delta, report, cmds.symbol_start(0, delta % 30, 0, 5))
        case.settle(drain=True)
        if delta % 8 == 0:
            case.command(cmds.slot_swap())

    case.label("report meets symbol start on other slots")
    for delta in range(0, 60, 3):
        slot = (4, 6, 11, 15)[delta % 4]
        timing += 300
        case.race(delta, cmds.report_word(700 + slot, -1000 - 9 * delta, timing),
                  cmds.symbol_start(10 + slot, delta % 30, 1, 0))
        case.settle(drain=True)

    case.label("slot swap meets report")
    for delta in range(0, 64, 4):
        case.race(delta, cmds.report_word(700 + 6, -1100 + delta, 2000 + 40 * delta), cmds.slot_swap())
        case.settle()
        case.start(16, 1, 0, 0)
        case.wait(4, drain=True)
        cell(case, 6, 701, 20)
        cell(case, 6, 706, 20)
        track(case, 706, [(-1100, 1000), (-1090, 1500)])

    case.label("report meets back-to-back starts")
    rsrp, timing = -1210, -9400
    for delta in range(0, 80, 4):
        timing += 500
        rsrp -= 8
        case.race(delta, cmds.report_word(202, rsrp, timing), cmds.symbol_start(1, 3, 1, 1))
        case.start(2, 4, 0, 1, gap=0)
        case.settle(drain=True)
    return case


def reset_setup(case):
    """Resources 0 and 3 differ between the banks, so a symbol shows which bank is active."""
    write_table(case)
    resources = {
        0: entry(start_block=90, comb=8, n_cs=3, m=6, cell=0, ta_base=100),
        1: entry(start_block=91, comb=2, n_cs=5, m=1632, cell=1, ta_base=-700),
        2: entry(start_block=92, comb=4, n_cs=2, m=48, cell=2, ta_base=2500),
        3: entry(start_block=93, comb=2, n_cs=6, m=24, cell=0, ta_base=-3000),
    }
    install(case, resources)
    make_active(case, 0)
    case.command(cmds.schedule_write(0, entry(start_block=200, comb=4, n_cs=8, m=12, cell=1,
                                              ta_base=-4000)))
    case.command(cmds.schedule_write(3, entry(start_block=201, comb=8, n_cs=1, m=18, cell=2,
                                              ta_base=6000)))


def configure(case):
    """Settings that a core reset clears, with bank 1 active."""
    case.command(cmds.global_write(1, 120000))
    case.command(cmds.global_write(0, 80))
    standard_cells(case)
    make_active(case, 1)
    case.settle(drain=True)


def build_reset_core(rng):
    case = Case("reset_core", rng.randrange(1 << 30))
    case.label("reset core setup")
    reset_setup(case)
    configure(case)

    case.label("core reset mid-symbol")
    for beat in (1, 60, 203):
        case.start(1, 7, 0, 0)
        case.start(0, 2, 0, 1)
        case.reset(True, False, TRIGGER_BEATS, beat)
        case.start(0, 2, 0, 1, gap=0)
        case.start(3, 4, 1, 2)
        case.wait(4, drain=True)
        configure(case)

    case.label("core reset ready low")
    case.ready(READY_LOW)
    case.start(1, 3, 0, 0)
    case.start(2, 4, 0, 1)
    case.start(3, 5, 0, 2)
    case.pause(40)
    case.reset(True, False, TRIGGER_CYCLES, 3)
    case.start(3, 6, 0, 0, gap=0)
    case.pause(20)
    case.ready(READY_HIGH)
    case.wait(4, drain=True)
    configure(case)

    for low in (False, True):
        case.label(f"core reset sweep ready {'low' if low else 'high'}")
        for delay in range(0, 44, 2 if low else 1):
            if low:
                case.ready(READY_DROP, 1, 200)
            case.start(2, delay % 30, delay & 1, delay % 4)
            case.reset(True, False, TRIGGER_AFTER_CMD, delay)
            case.ready(READY_HIGH)
            case.start(0, 1, 0, 0, gap=0)
            case.wait(4, drain=True)
        configure(case)

    case.label("core reset drops partial write")
    make_active(case, 0)
    case.wait(4, drain=True)
    partial = cmds.schedule_write(2, entry(start_block=250, comb=2, m=48, cell=3))
    case.command(partial[:2], model=False)
    case.reset(True, False, TRIGGER_AFTER_CMD, 2)
    case.command(cmds.slot_swap(), gap=0)
    case.start(2, 1, 0, 0)
    case.wait(4, drain=True)

    case.label("core reset with reports in flight")
    configure(case)
    for delay in (0, 3, 7, 12, 20):
        for index in range(3):
            case.report(cmds.report_word(900 + index, -1000, 5000), gap=0, free=True)
        case.start(1, 9, 1, 0)
        case.reset(True, False, TRIGGER_AFTER_MEAS, delay)
        case.report(cmds.report_word(901, -1100, 0), gap=0, free=True)
        case.start(0, 3, 0, 0, gap=0)
        case.wait(4, drain=True)
    return case


def build_reset_meas(rng):
    case = Case("reset_meas", rng.randrange(1 << 30))
    case.label("reset meas setup")
    reset_setup(case)
    configure(case)
    cell(case, 5, 555, 30)
    case.settle(drain=True)

    for round_index, low in enumerate((False, True, False, True)):
        case.label(f"meas reset mid-traffic {round_index}")
        if low:
            case.ready(READY_LOW)
        else:
            case.ready(READY_RANDOM, 180, 3)
        case.start(1, round_index, 0, 0)
        case.start(2, 5, 1, 2)
        for index in range(3):
            case.report(cmds.report_word(555, -1000 - 10 * index, 4000 * index), gap=1,
                        uncertain=True, free=True)
        case.reset(False, True, TRIGGER_CYCLES, 6 + 9 * round_index)
        case.report(cmds.report_word(101, -1300 - 16 * round_index, 900 + 64 * round_index),
                    gap=0, free=True)
        case.start(3, 1, 0, 0)
        case.pause(60)
        case.ready(READY_HIGH)
        case.wait(4, drain=True)
        scrub(case, 5, 555, 30, 3)
        case.start(0, 4, 0, 1)
        case.start(3, 5, 0, 2)
        case.wait(4, drain=True)
    return case


def build_reset_both(rng):
    case = Case("reset_both", rng.randrange(1 << 30))
    case.label("reset both setup")
    reset_setup(case)
    configure(case)

    rounds = ((TRIGGER_CYCLES, 5, False), (TRIGGER_CYCLES, 25, True), (TRIGGER_BEATS, 30, False),
              (TRIGGER_AFTER_CMD, 9, True), (TRIGGER_AFTER_MEAS, 2, False))
    for round_index, (trigger, param, low) in enumerate(rounds):
        case.label(f"both resets round {round_index}")
        if low:
            case.ready(READY_LOW)
        case.start(1, 2, 1, 0)
        case.start(2, 6, 0, 1)
        for index in range(3):
            case.report(cmds.report_word(101, -900 - index, 200 * index), gap=2, free=True)
        case.reset(True, True, trigger, param)
        case.report(cmds.report_word(777, -1500, 300), gap=0, free=True)
        case.start(0, 8, 0, 0, gap=0)
        case.pause(30)
        case.ready(READY_HIGH)
        case.wait(4, drain=True)
        configure(case)
        case.start(0, 8, 0, 0)
        case.start(3, 9, 1, 3)
        case.wait(4, drain=True)

    # Capture mode: test_mode high and scan_en low. The resets follow their
    # pins, and the block must work as in functional mode.
    case.label("test mode entered in reset")
    case.start(1, 3, 0, 0)
    case.reset(True, True, TRIGGER_BEATS, 20, test_mode=True)
    case.start(0, 4, 0, 1, gap=0)
    case.start(3, 5, 1, 2, gap=0)
    case.wait(4, drain=True)
    configure(case)
    case.ready(READY_RANDOM, 170, 3)
    for resource in (1, 0, 2, 3):
        case.start(resource, 6 + resource, resource & 1, resource)
    case.ready(READY_HIGH)
    case.wait(4, drain=True)

    case.label("test mode core reset")
    for trigger, param, low in ((TRIGGER_BEATS, 40, False), (TRIGGER_CYCLES, 12, True),
                                (TRIGGER_AFTER_CMD, 3, False)):
        if low:
            case.ready(READY_LOW)
        case.start(1, 10, 0, 0)
        case.start(2, 11, 1, 1)
        case.reset(True, False, trigger, param)
        case.start(0, 12, 0, 0, gap=0)
        case.start(3, 13, 0, 1, gap=0)
        case.pause(30)
        case.ready(READY_HIGH)
        case.wait(4, drain=True)
        configure(case)

    case.label("test mode meas reset")
    cell(case, 5, 555, 30)
    case.settle(drain=True)
    for round_index in range(2):
        case.start(1, round_index, 0, 0)
        for index in range(3):
            case.report(cmds.report_word(555, -1000 - 10 * index, 4000 * index), gap=1,
                        uncertain=True, free=True)
        case.reset(False, True, TRIGGER_CYCLES, 5 + 7 * round_index)
        case.report(cmds.report_word(101, -1300 - 16 * round_index, 900 + 64 * round_index),
                    gap=0, free=True)
        case.start(0, 4, 0, 1)
        case.wait(4, drain=True)
        scrub(case, 5, 555, 30, 3)
        case.start(3, 5, 0, 2)
        case.wait(4, drain=True)

    case.label("test mode left in reset")
    case.start(2, 14, 0, 2)
    for index in range(2):
        case.report(cmds.report_word(101, -950 - index, 300 * index), gap=2, free=True)
    case.reset(True, True, TRIGGER_CYCLES, 8, test_mode=False)
    case.start(0, 15, 0, 0, gap=0)
    case.wait(4, drain=True)
    configure(case)
    case.start(0, 16, 1, 0)
    case.start(3, 17, 0, 3)
    case.wait(4, drain=True)
    return case


def build_reset_transfer(rng):
    case = Case("reset_transfer", rng.randrange(1 << 30))
    case.label("reset transfer setup")
    reset_setup(case)
    configure(case)
    cell(case, 5, 555, 30)
    case.settle(drain=True)

    for core, meas, name in ((True, False, "core"), (False, True, "meas"), (True, True, "both")):
        case.label(f"{name} reset during report transfer")
        for delay in range(0, 26):
            case.report(cmds.report_word(555, -900 - delay, 3000 + delay), gap=0,
                        uncertain=not core, free=True)
            case.reset(core, meas, TRIGGER_AFTER_MEAS, delay)
            case.report(cmds.report_word(777, -1000, 0), gap=0, free=True)
            if core:
                case.command(cmds.global_write(0, 80), gap=0)
                cell(case, 0, 101, 60)
                cell(case, 5, 555, 30)
                case.settle()
            else:
                case.command(cmds.global_write(2, 100 + delay), gap=0)
                scrub(case, 5, 555, 30, 1)
            case.report(cmds.report_word(101, -1200 - 3 * delay, 500 + 11 * delay))
            case.start(3, delay % 30, 0, 1)
            case.wait(4, drain=True)
    return case


def build_sweep(rng):
    case = Case("sweep", rng.randrange(1 << 30))
    case.label("sweep setup")
    write_table(case)
    resources = {}
    shapes = [(comb, m) for m in LENGTHS.values() for comb in (2, 4, 8)
              if m * comb % 16 == 0 and m * comb <= 16 * 72]
    for resource in range(48):
        comb, m = rng.choice(shapes)
        resources[resource] = entry(
            start_block=rng.randrange(256), comb=comb, n_cs=rng.randrange(16), m=m,
            cell=resource % 16, p0=rng.randrange(-256, 256), alpha=rng.randrange(512),
            f_cl=rng.randrange(-256, 256), ta_base=rng.randrange(-32768, 32768))
    resources[100] = entry(start_block=9, comb=8, n_cs=1, m=6, cell=7, p0=-256, alpha=0)
    resources[101] = entry(start_block=8, comb=8, n_cs=2, m=6, cell=4, p0=-256, alpha=511,
                           f_cl=-256)
    resources[102] = entry(start_block=7, comb=4, n_cs=3, m=12, cell=5, p0=-100, alpha=511)
    resources[103] = entry(start_block=6, comb=2, n_cs=4, m=24, cell=1, p0=-200, alpha=100)
    resources[104] = entry(start_block=5, comb=8, n_cs=5, m=6, cell=3, p0=-150, alpha=300)
    resources[105] = entry(start_block=4, comb=8, n_cs=0, m=6, cell=2, p0=-150, alpha=200)
    install(case, resources)
    standard_cells(case)
    cell(case, 4, 505, -256)
    cell(case, 5, 606, 255)
    case.report(cmds.report_word(505, 2047, (1 << 19) - 1))
    case.report(cmds.report_word(606, -2048, -(1 << 19)))
    for slot in range(6, 16):
        cell(case, slot, 700 + 17 * slot, rng.randrange(-256, 256))
    for _ in range(2):
        for slot in range(6, 16):
            case.report(cmds.report_word(700 + 17 * slot, rng.randrange(-2048, 2048),
                                         rng.randrange(-(1 << 19), 1 << 19)))
        case.command(cmds.slot_swap())
    case.settle(drain=True)

    case.label("gain at every backoff")
    for backoff in range(0, 200):
        case.command(cmds.global_write(0, backoff - 256))
        case.start(100, 0, 0, 0)
    case.command(cmds.global_write(0, 92))
    case.start(101, 1, 0, 0)
    case.start(102, 2, 0, 1)
    case.wait(4, drain=True)

    case.label("filter coefficients")
    for filt_a in (0, 1, 255, 256, 300, 511, 128):
        case.command(cmds.global_write(2, filt_a))
        case.report(cmds.report_word(202, rng.randrange(-1600, -900), rng.randrange(-20000, 0)))
        case.start(103, 3, 0, 0)
    case.wait(4, drain=True)

    case.label("full history and drift limits")
    for index in range(19):
        case.command(cmds.slot_swap())
        case.report(cmds.report_word(202, -1200 - index, -9400 + 150 * index * index))
        case.start(103, 4, 1, 0)
    case.report(cmds.report_word(202, -1200, (1 << 19) - 1))
    case.start(103, 5, 0, 0)
    case.command(cmds.slot_swap())
    case.report(cmds.report_word(202, -1200, -(1 << 19)))
    case.start(103, 5, 0, 0)
    for _ in range(300):
        case.command(cmds.slot_swap(), gap=0)
    case.start(103, 6, 0, 0)
    case.wait(4, drain=True)
    for _ in range(250):
        case.command(cmds.slot_swap(), gap=0)
    for slot in (1, 6, 9, 14):
        case.report(cmds.report_word(700 + 17 * slot if slot > 5 else 202, -1100, 30000 + slot))
    for _ in range(3):
        case.command(cmds.slot_swap())
    for resource in (103, 6, 9, 14, 22, 25, 30, 41, 47):
        case.start(resource, 6, 0, 0)
    case.wait(4, drain=True)

    case.label("cell slots cleared and shared")
    cell(case, 3, 404, 0, enable=0)
    case.start(104, 7, 0, 0)
    cell(case, 3, 404, 12)
    case.report(cmds.report_word(404, -1300, 4000))
    case.start(104, 7, 0, 0)
    cell(case, 6, 404, 40)
    case.report(cmds.report_word(404, -1000, 9000))
    case.start(104, 8, 0, 0)
    cell(case, 3, 404, 0, enable=0)
    case.report(cmds.report_word(404, -900, 9100))
    case.start(104, 8, 0, 0)
    case.report(cmds.report_word(404, -900, 9100, kind=2))
    case.report(cmds.report_word(333, -900, 9100))
    case.start(104, 8, 0, 0)
    case.wait(4, drain=True)

    case.label("symbol start right after a cell write")
    for gap in (0, 4, 12, 24):
        cell(case, 2, 303, 50 + gap)
        case.start(105, gap, 0, 0, gap=gap)
        case.wait(16, drain=True)

    case.label("cell write behind a report, then a start")
    for delta in (2, 8, 16):
        case.race(delta, cmds.report_word(202, -1250 - delta, -9000), cmds.cell_write(2, 1, 303, 40 + delta),
                  free=True)
        case.start(105, delta, 0, 0, gap=0)
        case.wait(16, drain=True)
    case.settle()

    case.label("ignored commands and words")
    for word in ((0x0 << 60) | 0xFFFF, (0x7 << 60) | 0x1, (0xF << 60) | (1 << 48),
                 cmds.global_write(3, 1), cmds.global_write(15, 77)):
        case.command(word)
    for address in (60, 61, 62, 63):
        case.command(cmds.table_write(address, rng.randrange(1 << 64)))
    case.start(103, 9, 0, 0)
    case.wait(4, drain=True)

    case.label("random symbols")
    for index in range(48):
        if index == 24:
            case.ready(READY_RANDOM, 220, 3)
        gap = 0 if rng.random() < 0.4 else GAP_RANDOM
        case.start(rng.randrange(48), rng.randrange(30), rng.randrange(2), rng.randrange(8), gap=gap)
        if rng.random() < 0.15:
            case.command(cmds.global_write(1, rng.randrange(1 << 18)))
    case.ready(READY_HIGH)
    case.wait(4, drain=True)
    return case


BUILDERS = [build_workload, build_comb, build_stall_sweep, build_stall_random, build_writes,
            build_races, build_reset_core, build_reset_meas, build_reset_both,
            build_reset_transfer, build_sweep]


def main():
    folder = ROOT / "tests" / "cases"
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)
    for builder in BUILDERS:
        case = builder(random.Random(rng.randrange(1 << 30)))
        total = case.write(folder)
        print(f"{case.name}: {len(case.symbols)} symbols, {len(case.bodies)} bodies, {total} words")


if __name__ == "__main__":
    main()
