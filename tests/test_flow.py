# ============================================================================
# test_flow.py : ordering and single-source checks of the flow scripts
# ============================================================================

import glob
import os
import re
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW = os.path.join(ROOT, "flow")


def commands(path):
    """Lines of a Tcl script without comments and blank lines."""
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.strip().startswith("#")]


def first(lines, pattern):
    for number, line in enumerate(lines):
        if re.search(pattern, line):
            return number
    raise AssertionError(f"no line matches {pattern}")


class ViewsTest(unittest.TestCase):

    # The hand-off SDC counts port delays from the registers' mean clock
    # arrival only when the tree is marked built and the wires are extracted
    # before the constraints are read.
    def test_constraints_after_tree_and_parasitics(self):
        lines = commands(os.path.join(FLOW, "views.tcl"))
        read_sdc = first(lines, r"^read_sdc\b")
        self.assertLess(first(lines, r"^set ::clock_tree_built 1"), read_sdc)
        self.assertLess(first(lines, r"^read_spef\b"), read_sdc)
        self.assertLess(read_sdc, first(lines, r"^write_sdc\b"))
        self.assertLess(first(lines, r"^write_sdc\b"), first(lines, r"check_port_delays\.py"))


class LayerAdjustmentTest(unittest.TestCase):

    # The trial route and the routing stage must see the same capacities.
    def test_adjustments_in_one_file(self):
        setters = []
        for path in sorted(glob.glob(os.path.join(FLOW, "*.tcl"))):
            if any(line.startswith("set_global_routing_layer_adjustment") for line in commands(path)):
                setters.append(os.path.basename(path))
        self.assertEqual(setters, ["layers.tcl"])

    def test_route_and_trial_read_them(self):
        for name in ("route.tcl", "congestion.tcl"):
            lines = commands(os.path.join(FLOW, name))
            self.assertLess(first(lines, r"layers\.tcl"), first(lines, r"^global_route\b"), name)
            self.assertLess(first(lines, r"^route_layer_adjustments$"), first(lines, r"^global_route\b"), name)


if __name__ == "__main__":
    unittest.main()
