import filecmp
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


class GeneratedFilesTest(unittest.TestCase):
    """The files in tests/cases match what the generators write today."""

    def check(self, script, cases):
        committed = os.path.join(ROOT, "tests", "cases", cases)
        self.assertTrue(os.path.isdir(committed), committed)
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run([sys.executable, os.path.join(ROOT, "model", script), "--out", scratch],
                           check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
            comparison = filecmp.dircmp(committed, scratch)
            self.assertEqual(self.differences(comparison), [])

    def differences(self, comparison):
        found = comparison.left_only + comparison.right_only + comparison.funny_files
        _, mismatch, errors = filecmp.cmpfiles(comparison.left, comparison.right, comparison.common_files, shallow=False)
        found += mismatch + errors
        for name, sub in comparison.subdirs.items():
            found += [os.path.join(name, item) for item in self.differences(sub)]
        return found

    def test_decoder_vectors(self):
        self.check("make_decoder_vectors.py", "decoder")

    def test_reestimator_vectors(self):
        self.check("make_reest_vectors.py", "reest")

    def test_bench_cases(self):
        self.check("make_bench_cases.py", "bench")

    def test_port_cases(self):
        self.check("make_port_cases.py", "ports")
