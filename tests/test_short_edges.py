# ============================================================================
# test_short_edges.py : the own deck signoff/rules/short_edges.drc on layouts
# that break and keep its rule (tests/cases/short_edges/shapes.json)
# ============================================================================

import json
import os
import re
import shutil
import subprocess
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DECK = os.path.join(ROOT, "signoff", "rules", "short_edges.drc")
CASES = os.path.join(ROOT, "tests", "cases", "short_edges", "shapes.json")
STEP_NM = 5000


def write_gds(path, groups):
    """Each group in a column of its own, STEP_NM apart, at 0.25 nm a unit."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("TOP")
    for column, group in enumerate(groups):
        shapes = top.shapes(layout.layer(group["layer"], 0))
        for left, bottom, right, top_nm in group["boxes"]:
            shapes.insert(db.Box(*(round((value + offset) * 4) for value, offset in
                                   ((left, column * STEP_NM), (bottom, 0), (right, column * STEP_NM), (top_nm, 0)))))
    layout.write(path)


def markers(report, groups):
    """{group index: {rule: count}} from the deck's report, placed by the marker's x."""
    import klayout.rdb as rdb
    database = rdb.ReportDatabase("")
    database.load(report)
    found = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box = next(item.each_value()).to_s()
        x = float(re.findall(r"-?[\d.]+", box)[0]) * 1000
        column = int((x + STEP_NM / 2) // STEP_NM)
        found.setdefault(column, {}).setdefault(rule, 0)
        found[column][rule] += 1
    return found


class ShortEdgeDeckTest(unittest.TestCase):

    def test_cases(self):
        klayout = shutil.which("klayout")
        self.assertIsNotNone(klayout, "klayout is not on PATH")
        with open(CASES) as handle:
            groups = json.load(handle)["groups"]
        with tempfile.TemporaryDirectory() as folder:
            gds, report = os.path.join(folder, "case.gds"), os.path.join(folder, "case.lyrdb")
            write_gds(gds, groups)
            run = subprocess.run([klayout, "-b", "-r", DECK, "-rd", f"input={gds}", "-rd", "top_cell=TOP",
                                  "-rd", f"report={report}"], capture_output=True, text=True, timeout=300)
            self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
            self.assertTrue(os.path.exists(report), "the deck wrote no report")
            found = markers(report, groups)
        for column, group in enumerate(groups):
            self.assertEqual(found.get(column, {}), group["expect"], group["name"])
        self.assertEqual(set(found) - set(range(len(groups))), set())


if __name__ == "__main__":
    unittest.main()
