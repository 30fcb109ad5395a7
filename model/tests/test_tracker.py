"""Cell tracker: filter, pathloss, drift, slot counter and age."""

import unittest

import commands
import tracker
from srstx_model import SrstxModel


def tracked(slot=0, pci=100, ref=80):
    model = SrstxModel()
    model.command(commands.cell_write(slot, 1, pci, ref))
    return model


def swaps(model, count):
    for _ in range(count):
        model.command(commands.slot_swap())


class FilterTest(unittest.TestCase):

    def test_first_report_loads_filter(self):
        model = tracked()
        self.assertFalse(model.cell_state(0).rsrp_valid)
        model.report(commands.report_word(100, -1500, 0))
        cell = model.cell_state(0)
        self.assertEqual((cell.rsrp_valid, cell.rsrp_filtered), (True, -24000))
        self.assertEqual(cell.pathloss, 4 * 80 + 1500)

    def test_later_reports_filter(self):
        model = tracked()
        model.report(commands.report_word(100, 0, 0))
        model.report(commands.report_word(100, -1, 0))
        self.assertEqual(model.cell_state(0).rsrp_filtered, -8)

        model.command(commands.global_write(commands.REG_FILT_A, 100))
        model.report(commands.report_word(100, -1, 0))
        self.assertEqual(model.cell_state(0).rsrp_filtered, -8 + ((100 * -8) >> 8))
        self.assertEqual(model.cell_state(0).rsrp_filtered, -12)
        self.assertEqual(model.cell_state(0).pathloss, 320 + 1)

    def test_filter_coefficient_limits(self):
        model = tracked()
        model.report(commands.report_word(100, 500, 0))
        for value, limited in ((256, 256), (300, 256), (511, 256), (0, 0), (0x3FE00 | 7, 7)):
            model.command(commands.global_write(commands.REG_FILT_A, value))
            self.assertEqual(model.global_regs()["filt_a"], limited)
        self.assertEqual(tracker.filter_rsrp(8000, True, -100, 256), -1600)
        self.assertEqual(tracker.filter_rsrp(8000, True, -100, 0), 8000)
        self.assertEqual(tracker.filter_rsrp(8000, False, -100, 0), -1600)


class CellWriteTest(unittest.TestCase):

    def test_ref_change_recomputes_pathloss(self):
        model = tracked(3, 55, 80)
        model.report(commands.report_word(55, -1000, 12))
        self.assertEqual(model.cell_state(3).pathloss, 320 + 1000)
        model.command(commands.cell_write(3, 1, 55, -40))
        cell = model.cell_state(3)
        self.assertEqual((cell.pathloss, cell.offset, cell.rsrp_valid), (-160 + 1000, 12, True))

    def test_pathloss_zero_without_report(self):
        model = tracked(3, 55, 80)
        self.assertEqual(model.cell_state(3).pathloss, 0)

    def test_new_cell_id_clears_slot(self):
        model = tracked(3, 55, 80)
        model.report(commands.report_word(55, -1000, 12))
        model.command(commands.cell_write(3, 1, 56, 80))
        self.assertEqual(model.cell_state(3), tracker.CellState(enable=True, pci=56, ref_power=80))

    def test_disable_clears_slot(self):
        model = tracked(3, 55, 80)
        model.report(commands.report_word(55, -1000, 12))
        model.command(commands.cell_write(3, 0, 55, 80))
        self.assertEqual(model.cell_state(3), tracker.CellState())

        # enabling the same id again starts from a cleared slot
        model.command(commands.cell_write(3, 1, 55, 80))
        self.assertEqual(model.cell_state(3), tracker.CellState(enable=True, pci=55, ref_power=80))


class ReportRoutingTest(unittest.TestCase):

    def test_unknown_or_disabled_cell_dropped(self):
        model = tracked(5, 200, 0)
        model.command(commands.cell_write(6, 0, 300, 0))
        before = [model.cell_state(slot) for slot in range(16)]
        model.report(commands.report_word(300, -100, 5))
        model.report(commands.report_word(201, -100, 5))
        model.report(commands.report_word(200, -100, 5, kind=2))
        model.report(commands.report_word(200, -100, 5, kind=0))
        self.assertEqual([model.cell_state(slot) for slot in range(16)], before)

    def test_lowest_slot_wins(self):
        model = SrstxModel()
        for slot in (9, 4, 12):
            model.command(commands.cell_write(slot, 1, 42, 0))
        model.report(commands.report_word(42, -100, 5))
        self.assertEqual([model.cell_state(slot).rsrp_valid for slot in (4, 9, 12)], [True, False, False])


class DriftTest(unittest.TestCase):

    def test_empty_history(self):
        model = tracked()
        swaps(model, 7)
        model.report(commands.report_word(100, 0, 5000))
        cell = model.cell_state(0)
        self.assertEqual((cell.drift, cell.offset, cell.last_slot, cell.history), (0, 5000, 7, ((5000, 7),)))

    def test_partly_filled_history_uses_first(self):
        model = tracked()
        timings = [100, 130, 90, 300]
        for timing in timings:
            model.report(commands.report_word(100, 0, timing))
            swaps(model, 3)
        model.report(commands.report_word(100, 0, 7))
        self.assertEqual(model.cell_state(0).drift, int(16 * (7 - 100) / 12))
        self.assertEqual(model.cell_state(0).drift, -124)

    def test_full_history_uses_oldest(self):
        model = tracked()
        for index in range(16):
            model.report(commands.report_word(100, 0, 10 * index * index))
            swaps(model, 1)
        self.assertEqual(len(model.cell_state(0).history), 16)

        # the 17th report replaces the first and still measures from it
        model.report(commands.report_word(100, 0, 3000))
        self.assertEqual(model.cell_state(0).drift, 16 * 3000 // 16)
        self.assertEqual(model.cell_state(0).history[0], (10, 1))
        swaps(model, 1)

        model.report(commands.report_word(100, 0, 3000))
        self.assertEqual(model.cell_state(0).drift, int(16 * (3000 - 10) / 16))
        self.assertEqual(len(model.cell_state(0).history), 16)

    def test_same_slot_keeps_drift(self):
        model = tracked()
        model.report(commands.report_word(100, 0, 0))
        swaps(model, 2)
        model.report(commands.report_word(100, 0, 10))
        self.assertEqual(model.cell_state(0).drift, 80)

        # the counter comes back to the oldest report's slot, so s - s_old is 0
        swaps(model, 65534)
        self.assertEqual(model.slot_counter, 0)
        model.report(commands.report_word(100, 0, 50))
        self.assertEqual(model.cell_state(0).drift, 80)
        self.assertEqual(model.cell_state(0).offset, 50)

    def test_truncation_and_clamp(self):
        self.assertEqual(tracker.estimate_drift(((0, 0),), -1, 2, 9), -8)
        self.assertEqual(tracker.estimate_drift(((0, 0),), 1, 2, 9), 8)
        self.assertEqual(tracker.estimate_drift(((0, 0),), -3, 32, 9), -1)
        self.assertEqual(tracker.estimate_drift(((-2**19, 0),), 2**19 - 1, 1, 9), 32767)
        self.assertEqual(tracker.estimate_drift(((2**19 - 1, 0),), -2**19, 1, 9), -32768)
        self.assertEqual(tracker.estimate_drift(((0, 5),), 7, 5, 9), 9)
        self.assertEqual(tracker.estimate_drift((), 7, 5, 9), 0)

    def test_slot_difference_wraps(self):
        self.assertEqual(tracker.estimate_drift(((0, 65535),), 100, 1, 0), 800)


class SlotCounterTest(unittest.TestCase):

    def test_counter_wraps_and_age_saturates(self):
        model = tracked()
        swaps(model, 65530)
        model.report(commands.report_word(100, 0, 0))
        self.assertEqual(model.cell_age(0), 0)
        swaps(model, 5)
        self.assertEqual((model.slot_counter, model.cell_age(0)), (65535, 5))
        swaps(model, 1)
        self.assertEqual((model.slot_counter, model.cell_age(0)), (0, 6))

        model.report(commands.report_word(100, 0, 64))
        self.assertEqual(model.cell_state(0).drift, 16 * 64 // 6)
        swaps(model, 254)
        self.assertEqual(model.cell_age(0), 254)
        swaps(model, 1)
        self.assertEqual(model.cell_age(0), 255)
        swaps(model, 300)
        self.assertEqual(model.cell_age(0), 255)

    def test_age_of_cell_never_reported(self):
        model = tracked()
        swaps(model, 40)
        self.assertEqual(model.cell_age(0), 40)


if __name__ == "__main__":
    unittest.main()
