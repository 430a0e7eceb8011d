# ============================================================================
# test_port_delays.py : checks of scripts/check_port_delays.py
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_port_delays.py")
CASES = os.path.join(ROOT, "tests", "cases", "sdc")


def run(path):
    return subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)


class PortDelayTest(unittest.TestCase):

    def test_referenced_delays_pass(self):
        result = run(os.path.join(CASES, "referenced.sdc"))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS 2 of 2", result.stdout)

    def test_delay_from_ideal_edge_fails(self):
        result = run(os.path.join(CASES, "ideal_edge.sdc"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("m_axis_tvalid", result.stdout)

    def test_no_delay_fails(self):
        with tempfile.NamedTemporaryFile("w", suffix=".sdc", delete=False) as handle:
            handle.write("create_clock -name clk -period 1000 [get_ports clk]\n")
        try:
            self.assertEqual(run(handle.name).returncode, 1)
        finally:
            os.unlink(handle.name)

    def test_missing_file_fails(self):
        self.assertNotEqual(run(os.path.join(CASES, "absent.sdc")).returncode, 0)


if __name__ == "__main__":
    unittest.main()
