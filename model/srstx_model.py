"""Transaction-level reference model of SRSTX, bit-exact at the ports."""

from dataclasses import dataclass, field

import commands
import cordic
import phase
import tracker
import txparam
from fixed import bits, signed

GLOBAL_RESET = {"pcmax": 92, "g_full": 159188, "filt_a": 128}
DATA_WORDS = {commands.OP_SCHEDULE_WRITE: 2, commands.OP_TABLE_WRITE: 1}
RESOURCES = 256
TABLE_WORDS = 128


@dataclass
class Symbol:
    resource: int
    ta_offset: int
    beats: list = field(default_factory=list)

    # setup values
    u: int = 0
    v: int = 0
    comb: int = 2
    comb_offset: int = 0
    start_block: int = 0
    n_cs: int = 0
    m_len: int = 0
    n_zc: int = 0
    form30: int = 0
    reciprocal: int = 0
    short_codes: int = None
    q: int = None
    m_s: int = 0
    cell: int = 0
    pathloss: int = 0
    power: int = 0
    backoff: int = 0
    gain: int = 0
    ta: int = 0
    ta_frac: int = 0
    age: int = 0

    # streaming values
    step: int = 0
    ramp0: int = 0
    residues: list = field(default_factory=list)
    beat_terms: list = field(default_factory=list)
    inc2: int = 0
    phases: list = field(default_factory=list)
    samples: list = field(default_factory=list)

    @property
    def is_short(self):
        return self.short_codes is not None


def pack_beat(bin_samples):
    data = 0
    for index, (i_value, q_value) in bin_samples.items():
        data |= (i_value & 0xFFFF) << (32 * index)
        data |= (q_value & 0xFFFF) << (32 * index + 16)
    return data


def unpack_beat(data):
    """List of 16 (I, Q) pairs of one beat."""
    return [(signed(data >> (32 * index), 16), signed(data >> (32 * index + 16), 16))
            for index in range(phase.BINS)]


class SrstxModel:

    def __init__(self):
        self._schedule = [[0] * RESOURCES, [0] * RESOURCES]
        self._table = [0] * TABLE_WORDS
        self._tracker = tracker.Tracker()
        self.reset_core()

    # resets

    def reset_core(self):
        self._active_bank = 0
        self._globals = dict(GLOBAL_RESET)
        self._tracker.reset()
        self._pending = None

    def reset_meas(self):
        pass

    # accessors

    @property
    def slot_counter(self):
        return self._tracker.slot_counter

    @property
    def active_bank(self):
        return self._active_bank

    def cell_state(self, slot):
        return self._tracker.cells[slot]

    def cell_age(self, slot):
        return self._tracker.age(slot)

    def global_regs(self):
        return dict(self._globals)

    def schedule_entry(self, bank, resource):
        return self._schedule[bank][resource]

    def table_word(self, address):
        return self._table[address]

    # command stream

    def command(self, word):
        if self._pending is not None:
            self._pending["data"].append(word)
            if len(self._pending["data"]) == DATA_WORDS[self._pending["opcode"]]:
                pending, self._pending = self._pending, None
                self._write_memory(pending["opcode"], pending["header"], pending["data"])
            return []

        opcode = bits(word, 63, 60)
        if opcode in DATA_WORDS:
            self._pending = {"opcode": opcode, "header": word, "data": []}
        elif opcode == commands.OP_SYMBOL_START:
            return [self._symbol(word)]
        elif opcode == commands.OP_SLOT_SWAP:
            self._active_bank ^= 1
            self._tracker.advance_slot()
        elif opcode == commands.OP_CELL_WRITE:
            self._tracker.cell_write(bits(word, 51, 48), bits(word, 40, 40),
                                     bits(word, 33, 24), signed(bits(word, 8, 0), 9))
        elif opcode == commands.OP_GLOBAL_WRITE:
            self._global_write(bits(word, 51, 48), bits(word, 17, 0))
        return []

    def _write_memory(self, opcode, header, data):
        if opcode == commands.OP_SCHEDULE_WRITE:
            entry = data[0] & (2**64 - 1) | (data[1] & (2**64 - 1)) << 64
            self._schedule[self._active_bank ^ 1][bits(header, 55, 48)] = entry
        else:
            self._table[bits(header, 54, 48)] = data[0] & (2**64 - 1)

    def _global_write(self, register, value):
        if register == commands.REG_PCMAX:
            self._globals["pcmax"] = signed(value, 9)
        elif register == commands.REG_G_FULL:
            self._globals["g_full"] = value
        elif register == commands.REG_FILT_A:
            self._globals["filt_a"] = min(value & 0x1FF, 256)

    # measurement stream

    def report(self, word):
        if bits(word, 63, 60) != commands.REPORT_CELL:
            return
        self._tracker.report(bits(word, 57, 48), signed(bits(word, 43, 32), 12),
                             signed(bits(word, 19, 0), 20), self._globals["filt_a"])

    # symbol generation

    def _symbol(self, header):
        resource = bits(header, 55, 48)
        symbol = Symbol(resource=resource, ta_offset=0,
                        u=bits(header, 44, 40), v=bits(header, 36, 36))
        self._setup(symbol, bits(header, 34, 32), self._schedule[self._active_bank][resource])
        self._stream(symbol)
        return symbol

    def _setup(self, symbol, offset_field, entry):
        symbol.start_block = bits(entry, 7, 0)
        symbol.comb = phase.comb_size(bits(entry, 13, 12))
        symbol.comb_offset = offset_field % symbol.comb
        symbol.n_cs = bits(entry, 19, 16)
        length = self._table[commands.LENGTH_TABLE_BASE + bits(entry, 25, 20)]
        symbol.m_len = bits(length, 10, 0)
        symbol.n_zc = bits(length, 21, 11)
        symbol.form30 = bits(length, 22, 22)
        symbol.reciprocal = bits(length, 63, 32)
        symbol.cell = bits(entry, 31, 28)

        # sequence
        if symbol.m_len <= 24:
            symbol.short_codes = phase.short_codes(self._table[2 * symbol.u],
                                                   self._table[2 * symbol.u + 1], symbol.m_len)
        else:
            if symbol.n_zc == 0:
                raise ValueError(f"length entry {bits(entry, 25, 20)} has N_ZC = 0")
            symbol.q, symbol.m_s = phase.root_q(symbol.n_zc, symbol.u, symbol.v, symbol.form30)

        # power and gain
        cell = self._tracker.cells[symbol.cell]
        symbol.pathloss = cell.pathloss
        symbol.power, symbol.backoff = txparam.transmit_power(
            signed(bits(entry, 40, 32), 9), bits(entry, 49, 41), cell.pathloss,
            signed(bits(entry, 58, 50), 9), self._globals["pcmax"])
        symbol.gain = txparam.lane_gain(symbol.backoff, self._globals["g_full"])

        # timing advance
        symbol.age = self._tracker.age(symbol.cell)
        symbol.ta = txparam.timing_advance(signed(bits(entry, 79, 64), 16), cell.offset,
                                           cell.drift, symbol.age)
        symbol.ta_offset, symbol.ta_frac = txparam.split_timing_advance(symbol.ta)

    def _stream(self, symbol):
        comb = symbol.comb
        per_beat = phase.elements_per_beat(comb)
        beats = phase.beat_count(symbol.m_len, comb)
        symbol.step = phase.ramp_step(symbol.n_cs, comb, symbol.ta_frac)
        symbol.ramp0 = phase.ramp_start(symbol.start_block, symbol.comb_offset, symbol.ta_frac)

        if symbol.is_short:
            symbol.phases = phase.short_phases(symbol.short_codes, beats * per_beat,
                                               symbol.ramp0, symbol.step)
        else:
            symbol.residues = phase.zc_residues(symbol.q, symbol.m_s, symbol.n_zc, per_beat, beats)
            symbol.beat_terms, symbol.inc2 = phase.zc_beat_terms(
                symbol.residues, symbol.reciprocal, symbol.q, symbol.n_zc,
                symbol.ramp0, symbol.step, per_beat)
            symbol.phases = phase.zc_phases(symbol.beat_terms, symbol.inc2, per_beat)

        symbol.samples = [cordic.sample(theta, symbol.gain) for theta in symbol.phases]

        for beat in range(beats):
            bin_samples = {}
            for k in range(per_beat):
                index = phase.element_bin(k, comb, symbol.comb_offset)
                bin_samples[index] = symbol.samples[beat * per_beat + k]
            symbol.beats.append((phase.beat_start_bin(symbol.start_block, beat),
                                 pack_beat(bin_samples)))
