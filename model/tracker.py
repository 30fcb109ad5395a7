"""Cell tracker: filtered RSRP, pathloss, DL timing and drift of 16 cell slots."""

from dataclasses import dataclass, replace

CELLS = 16
HISTORY_DEPTH = 16
AGE_LIMIT = 255
DRIFT_MIN = -32768
DRIFT_MAX = 32767


@dataclass(frozen=True)
class CellState:
    enable: bool = False
    pci: int = 0
    ref_power: int = 0
    rsrp_valid: bool = False
    rsrp_filtered: int = 0
    pathloss: int = 0
    offset: int = 0
    drift: int = 0
    last_slot: int = 0
    history: tuple = ()


# per-report rules

def filter_rsrp(previous, valid, rsrp, filt_a):
    target = 16 * rsrp
    if not valid:
        return target
    return previous + ((filt_a * (target - previous)) >> 8)


def pathloss(ref_power, rsrp_filtered, valid):
    if not valid:
        return 0
    return 4 * ref_power - (rsrp_filtered >> 4)


def estimate_drift(history, timing, slot, drift):
    if not history:
        return 0
    old_timing, old_slot = history[0]
    slots = (slot - old_slot) & 0xFFFF
    if slots == 0:
        return drift
    change = 16 * (timing - old_timing)
    quotient = abs(change) // slots
    if change < 0:
        quotient = -quotient
    return max(DRIFT_MIN, min(DRIFT_MAX, quotient))


class Tracker:

    def __init__(self):
        self.reset()

    def reset(self):
        self.cells = [CellState() for _ in range(CELLS)]
        self.slot_counter = 0

    def advance_slot(self):
        self.slot_counter = (self.slot_counter + 1) & 0xFFFF

    def age(self, slot):
        return min((self.slot_counter - self.cells[slot].last_slot) & 0xFFFF, AGE_LIMIT)

    def cell_write(self, slot, enable, pci, ref_power):
        cell = self.cells[slot]
        if not enable:
            self.cells[slot] = CellState()
            return
        if not cell.enable or cell.pci != pci:
            cell = CellState()
        self.cells[slot] = replace(cell, enable=True, pci=pci, ref_power=ref_power,
                                   pathloss=pathloss(ref_power, cell.rsrp_filtered, cell.rsrp_valid))

    def find(self, pci):
        for slot, cell in enumerate(self.cells):
            if cell.enable and cell.pci == pci:
                return slot
        return None

    def report(self, pci, rsrp, timing, filt_a):
        """Apply one cell report; returns the slot it went to, or None when dropped."""
        slot = self.find(pci)
        if slot is None:
            return None
        cell = self.cells[slot]
        filtered = filter_rsrp(cell.rsrp_filtered, cell.rsrp_valid, rsrp, filt_a)
        history = cell.history + ((timing, self.slot_counter),)
        self.cells[slot] = replace(
            cell,
            rsrp_valid=True,
            rsrp_filtered=filtered,
            pathloss=pathloss(cell.ref_power, filtered, True),
            drift=estimate_drift(cell.history, timing, self.slot_counter, cell.drift),
            offset=timing,
            last_slot=self.slot_counter,
            history=history[-HISTORY_DEPTH:])
        return slot
