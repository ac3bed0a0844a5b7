"""Reset check on a small design synthesized here: a pointer held by its reset through two flip-flops passes, one held
by the reset itself or by a flag the reset sets asynchronously fails, and so does every input the check cannot read."""

import contextlib
import io
import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_resets  # noqa: E402
CASES = os.path.join(ROOT, "tests", "cases")
SOURCE = os.path.join(CASES, "reset_case.v")
TABLE = os.path.join(CASES, "reset_table.rst")
TABLE_EXCEPTION = os.path.join(CASES, "reset_table_exception.rst")

# STYLE of reset_case.v -> netlist name
STYLES = {0: "clocked", 1: "reset", 2: "flag"}


def run(*arguments):
    output = io.StringIO()
    code = 0
    saved = sys.argv
    sys.argv = ["check_resets.py"] + list(arguments)
    with contextlib.redirect_stdout(output), contextlib.redirect_stderr(output):
        try:
            check_resets.main()
        except SystemExit as stop:
            code = 1 if stop.code else 0
            if isinstance(stop.code, str):
                output.write(stop.code + "\n")
        finally:
            sys.argv = saved
    return code, output.getvalue()


class CheckResetsTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.netlists = {}
        for style, name in STYLES.items():
            path = os.path.join(cls.folder.name, f"{name}.json")
            subprocess.run(["yosys", "-q", "-p", f"read_verilog {SOURCE}; chparam -set STYLE {style} reset_case; "
                            f"synth_ecp5 -top reset_case -json {path}"], check=True)
            cls.netlists[name] = path

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def changed(self, name, change):
        """A copy of a netlist with one change made to its JSON."""
        with open(self.netlists[name]) as netlist:
            design = json.load(netlist)
        change(design["modules"]["reset_case"])
        path = os.path.join(self.folder.name, f"changed_{name}.json")
        with open(path, "w") as netlist:
            json.dump(design, netlist)
        return path

    def test_clocked_reset_passes(self):
        code, output = run("--table", TABLE, self.netlists["clocked"])
        self.assertEqual(code, 0, output)
        self.assertIn("0 kept registers stepped by a reset", output)
        self.assertIn("check_resets: ok", output)

    def test_reset_in_the_enable_fails(self):
        code, output = run("--table", TABLE, self.netlists["reset"])
        self.assertNotEqual(code, 0, output)
        self.assertIn("| pointer | clock_source |", output)
        self.assertIn("pointer (clock_source) is kept through", output)
        self.assertIn("pointer_gray (clock_source) is kept through", output)

    def test_asynchronous_flag_in_the_enable_fails(self):
        code, output = run("--table", TABLE, self.netlists["flag"])
        self.assertNotEqual(code, 0, output)
        self.assertIn("pointer (clock_source) is kept through reset but takes", output)

    def test_listed_exception_passes(self):
        code, output = run("--table", TABLE_EXCEPTION, self.netlists["reset"])
        self.assertEqual(code, 0, output)
        self.assertIn("| pointer | clock_source | 4 |", output)
        self.assertIn("2 of them listed as exceptions", output)

    def test_unused_exception_fails(self):
        code, output = run("--table", TABLE_EXCEPTION, self.netlists["clocked"])
        self.assertNotEqual(code, 0, output)
        self.assertIn("exception 'pointer*' names no kept register that a reset steps", output)

    def test_missing_netlist_fails(self):
        code, output = run("--table", TABLE, os.path.join(self.folder.name, "none.json"))
        self.assertNotEqual(code, 0, output)
        self.assertIn("cannot read", output)

    def test_unknown_cell_fails(self):
        def change(module):
            name = next(name for name, cell in module["cells"].items() if cell["type"] == "LUT4")
            module["cells"][name]["type"] = "LUT5"
        code, output = run("--table", TABLE, self.changed("clocked", change))
        self.assertNotEqual(code, 0, output)
        self.assertIn("of type LUT5", output)

    def test_unparsed_flop_fails(self):
        def change(module):
            name = next(name for name, cell in module["cells"].items() if cell["type"] == "TRELLIS_FF")
            module["cells"][name]["parameters"]["SRMODE"] = "CE_OVER_LSR"
        code, output = run("--table", TABLE, self.changed("clocked", change))
        self.assertNotEqual(code, 0, output)
        self.assertIn("cannot parse the parameters of", output)

    def test_netlist_without_asynchronous_reset_fails(self):
        def change(module):
            for cell in module["cells"].values():
                if cell["type"] == "TRELLIS_FF":
                    cell["parameters"]["SRMODE"] = "LSR_OVER_CE"
        code, output = run("--table", TABLE, self.changed("clocked", change))
        self.assertNotEqual(code, 0, output)
        self.assertIn("no register with an asynchronous reset", output)

    def test_table_without_section_fails(self):
        code, output = run("--table", os.path.join(CASES, "crossing_table.rst"), self.netlists["clocked"])
        self.assertNotEqual(code, 0, output)
        self.assertIn("no 'State kept through a reset' section", output)

    def test_plan_table_parses(self):
        exceptions = check_resets.read_exceptions(check_resets.ROOT / "doc" / "clocks.rst")
        self.assertTrue(exceptions)
        self.assertTrue(all(exception["reason"] for exception in exceptions))


if __name__ == "__main__":
    unittest.main()
