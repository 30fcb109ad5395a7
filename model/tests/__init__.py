"""Unit tests of the SRSTX reference model."""

import atexit
import os
import unittest

import model  # noqa: F401  puts model/ on the path


def _failing(reason):
    def check():
        raise AssertionError(reason)
    return unittest.FunctionTestCase(check, description=reason)


class _VerdictSuite(unittest.TestSuite):

    def run(self, result, debug=False):
        super().run(result, debug)

        # A run with nothing tested or anything skipped must not pass.
        if result.testsRun == 0:
            _failing("no model tests were found")(result)
        elif result.skipped:
            _failing(f"{len(result.skipped)} model tests were skipped")(result)

        verdict = "MODEL PASS" if result.wasSuccessful() else "MODEL FAIL"
        atexit.register(lambda: print(verdict, flush=True))
        return result


def load_tests(loader, standard_tests, pattern):
    here = os.path.dirname(os.path.abspath(__file__))
    suite = _VerdictSuite()
    suite.addTests(standard_tests)
    suite.addTests(loader.discover(start_dir=here, pattern=pattern or "test*.py"))
    return suite
