"""Each read-back check of the hand-off on a small good input and on a spoiled copy of it.

Usage: python3 tests/handoff/test_handoff.py (needs sta and klayout, no build)
"""

import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow" / "py"))

import handoff_check as check  # noqa: E402
import handoff_sdc  # noqa: E402

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2 0 2.024 0.096 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 0 6.024 0.096 ;
    END
  END y
  OBS
    LAYER M1 ;
     RECT  0 0 10 5 ;
  END
END tiny
END LIBRARY
"""

CELLS = """library (cells) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  cell (BUF) {
    area : 1;
    pin (A) { direction : input; capacitance : 1; }
    pin (Y) { direction : output; function : "A";
      timing () { related_pin : "A"; cell_rise (scalar) { values ("10"); } cell_fall (scalar) { values ("10"); }
        rise_transition (scalar) { values ("5"); } fall_transition (scalar) { values ("5"); } }
    }
  }
}
"""

VIEW = """library (tiny_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  cell (tiny) {
    area : 50;
    pin (a) {
      direction : input;
      max_transition : 320;
      capacitance : 1;
    }
    pin (clk) {
      direction : input;
      max_transition : 320;
      capacitance : 1;
    }
    pin (y) {
      direction : output;
      timing () { related_pin : "a"; cell_rise (scalar) { values ("30"); } cell_fall (scalar) { values ("30"); }
        rise_transition (scalar) { values ("5"); } fall_transition (scalar) { values ("5"); } }
    }
  }
}
"""

NETLIST = """module tiny (a, clk, y);
  input a;
  input clk;
  output y;
  BUF u0 (.A(a), .Y(y));
endmodule
"""

SDC = """create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 400 [get_ports a]
set_output_delay -clock clk -max 400 [get_ports y]
"""

DATABASE = {
    "name": "tiny",
    "die": [0.0, 0.0, 10.0, 5.0],
    "pins": {"a": {"direction": "INPUT", "use": "SIGNAL", "boxes": [["M5", 2.0, 0.0, 2.024, 0.096]]},
             "y": {"direction": "OUTPUT", "use": "SIGNAL", "boxes": [["M5", 6.0, 0.0, 6.024, 0.096]]}},
    "macros": {},
}

LAYER_MAP = "<layer-map>layer_map('DIEAREA : 235/0';'M5 : 50/0';'M5.LABEL : 50/2';'M5.PIN : 50/251')</layer-map>\n"

PINS = """# written by flow/py/pin_order.py from tiny.odb
pin\tdirection\tside\tlayer\torder\toffset_um\tx_um\ty_um
a\tinput\tsouth\tM5\t1\t2.012\t2.012\t0.048
y\toutput\tsouth\tM5\t2\t6.012\t6.012\t0.048
"""

SUMMARY = """side   pins  directions
west   0     -
north  0     -
east   0     -
south  2     1 input, 1 output
"""


class HandoffChecks(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="handoff_test_"))

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write(self, name, text):
        path = self.folder / name
        path.write_text(text)
        return path

    def gds(self, width, height, label="a"):
        """A GDS with an outline, the LEF's pin shapes and their labels, dumped by the read-back's script."""
        import klayout.db as db
        layout = db.Layout()
        layout.dbu = 0.00025
        cell = layout.create_cell("tiny")
        outline = layout.layer(235, 0)
        pins = layout.layer(50, 251)
        labels = layout.layer(50, 2)
        cell.shapes(outline).insert(db.DBox(0, 0, width, height))
        for name, x in ((label, 2.0), ("y", 6.0)):
            cell.shapes(pins).insert(db.DBox(x, 0, x + 0.024, 0.096))
            cell.shapes(labels).insert(db.DText(name, db.DTrans(db.DVector(x + 0.012, 0.048))))
        path = self.folder / "tiny.gds"
        layout.write(str(path))
        lyt = self.write("tiny.lyt", LAYER_MAP)
        out = self.folder / "tiny_gds.json"
        subprocess.run(["klayout", "-b", "-r", str(ROOT / "flow" / "py" / "handoff_gds.py"), "-rd", f"gds={path}",
                        "-rd", f"lyt={lyt}", "-rd", f"out={out}"], check=True, capture_output=True)
        return json.loads(out.read_text())

    # files

    def test_missing_file(self):
        with self.assertRaisesRegex(check.Failed, r"files missing or empty.*tiny\.gds"):
            check.check_files(self.folder, "tiny")

    # LEF against GDS, database and the top's abstract

    def test_lef_size_against_gds(self):
        lef = check.parse_lef(self.write("tiny.lef", LEF))
        check.check_lef_gds(lef, self.gds(10, 5), "tiny")
        with self.assertRaisesRegex(check.Failed, r"LEF size 10.0 x 5.0 um, GDS outline"):
            check.check_lef_gds(lef, self.gds(10, 6), "tiny")

    def test_lef_pin_against_gds(self):
        lef = check.parse_lef(self.write("tiny.lef", LEF))
        with self.assertRaisesRegex(check.Failed, r"2 faults, first: 1 GDS labels name no LEF pin, first b"):
            check.check_lef_gds(lef, self.gds(10, 5, label="b"), "tiny")

    def test_lef_unparsed_line(self):
        with self.assertRaisesRegex(check.Failed, r"unparsed line 'PROPERTY width 3 ;'"):
            spoiled = LEF.replace("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  PROPERTY width 3 ;")
            check.parse_lef(self.write("tiny.lef", spoiled))

    def test_lef_against_database(self):
        lef = check.parse_lef(self.write("tiny.lef", LEF))
        check.check_lef_db(lef, DATABASE)
        moved = json.loads(json.dumps(DATABASE))
        moved["pins"]["y"]["boxes"] = [["M5", 7.0, 0.0, 7.024, 0.096]]
        with self.assertRaisesRegex(check.Failed, r"y shapes differ from the database"):
            check.check_lef_db(lef, moved)
        missing = json.loads(json.dumps(DATABASE))
        del missing["pins"]["a"]
        with self.assertRaisesRegex(check.Failed, r"pins in one of LEF and the database only, first a"):
            check.check_lef_db(lef, missing)

    def test_lef_against_top_abstract(self):
        lef = check.parse_lef(self.write("tiny.lef", LEF))
        top = {"macros": {"tiny": {"size": [10.0, 5.0], "pins": DATABASE["pins"]}}}
        check.check_macro(lef, top)
        top["macros"]["tiny"]["size"] = [10.0, 5.4]
        with self.assertRaisesRegex(check.Failed, r"the top placed 10.0 x 5.4 um"):
            check.check_macro(lef, top)

    # pin order

    def test_pin_table(self):
        lef = check.parse_lef(self.write("tiny.lef", LEF))
        summary = self.write("summary.txt", SUMMARY)
        check.check_pin_table(self.write("pins.tsv", PINS), summary, lef)
        with self.assertRaisesRegex(check.Failed, r"y at 7.012, 0.048 on M5 is not on its LEF shape"):
            check.check_pin_table(self.write("pins.tsv", PINS.replace("6.012\t6.012", "7.012\t7.012")), summary, lef)

    # Liberty in OpenSTA

    def liberty_session(self, view_text, hold_text=None):
        view = self.write("tiny_slow.lib", view_text)
        hold = self.write("tiny_slow_hold.lib", (hold_text or view_text).replace("tiny_slow", "tiny_slow_hold", 1))
        environment = {
            "HANDOFF_LEVEL": "tiny", "HANDOFF_VIEW": str(view), "HANDOFF_LIBS": str(self.write("cells.lib", CELLS)),
            "HANDOFF_HOLD_VIEW": str(hold),
            "HANDOFF_NETLIST": str(self.write("tiny.v", NETLIST)), "HANDOFF_SDCS": str(self.write("tiny.sdc", SDC)),
            "HANDOFF_OUT": str(self.folder / "liberty.tsv"), "HANDOFF_PARTITIONS": "",
        }
        log = self.folder / "liberty.log"
        script = ROOT / "flow" / "scripts" / "handoff_liberty.tcl"
        check.run_tool(["sta", "-no_init", "-no_splash", "-exit", str(script)], log, 60, environment)
        rows = check.read_rows(self.folder / "liberty.tsv", check.LIBERTY_ROWS)
        return {"rows": rows, "problems": check.log_problems(log, check.STA_ALLOWED)}

    def test_liberty_pin_missing(self):
        check.check_liberty(self.liberty_session(VIEW), "tiny", "slow", VIEW)
        spoiled = VIEW.replace("pin (y) {", "pin (z) {")
        with self.assertRaisesRegex(check.Failed, r"port y is no pin of the view"):
            check.check_liberty(self.liberty_session(spoiled), "tiny", "slow", spoiled)

    def test_liberty_hold_view(self):
        spoiled = VIEW.replace("pin (y) {", "pin (z) {")
        with self.assertRaisesRegex(check.Failed, r"2 pins differ between the view and its hold view, first y"):
            check.check_liberty(self.liberty_session(VIEW, spoiled), "tiny", "slow", VIEW)

    def test_liberty_limit_missing(self):
        spoiled = VIEW.replace("      max_transition : 320;\n      capacitance : 1;\n    }\n    pin (clk)",
                               "      capacitance : 1;\n    }\n    pin (clk)")
        with self.assertRaisesRegex(check.Failed, r"1 max_transition limits for 2 input pins"):
            check.check_liberty(self.liberty_session(spoiled), "tiny", "slow", spoiled)

    def test_liberty_unreadable(self):
        with self.assertRaisesRegex(check.Broken, r"sta exited with"):
            self.liberty_session(VIEW.replace("pin (a) {", "pin (a) {{"))

    def test_corner_order(self):
        table = 'cell_rise (t) { index_1 ("1, 2"); values ("%s, %s"); }'
        texts = {"slow": table % (90, 100), "typical": table % (60, 70), "fast": table % (40, 50)}
        check.check_corner_order(texts)
        texts["fast"] = texts["slow"]
        with self.assertRaisesRegex(check.Failed, r"not falling from slow to fast"):
            check.check_corner_order(texts)

    # constraints

    def test_sdc_resolve_and_compare(self):
        project = self.write("project.sdc", "create_clock -name clk -period 1176 [get_ports clk]\n"
                                            "source /opt/signoff/sdc.tcl\nset outside [at_mean_arrival clk]\n"
                                            "set budget 705.6\n"
                                            "set_input_delay {*}$outside -max $budget [get_ports a]\n"
                                            "set_output_delay {*}$outside -min 0 [get_ports y]\n")
        table = self.write("project.tsv", "reference\tclk\tr/CLK\t288.5\t242.5\ndesign\tmax\t10\ndesign\tmin\t5\n"
                                          "port\ta\tinput\t100.0\t50.0\nport\ty\toutput\tunconnected\tunconnected\n")
        out = self.folder / "tiny_func_slow.sdc"
        handoff_sdc.resolve(str(project), str(table), "tiny", "func", "slow", str(out))
        text = out.read_text()
        self.assertIn("set_input_delay -clock clk -max 994.1 [get_ports a]", text)
        self.assertIn("set_output_delay -clock clk -min -242.5 [get_ports y]", text)
        same = self.write("handoff.tsv", table.read_text())
        check.check_sdc(out, table, same)
        off = self.write("off.tsv", table.read_text().replace("100.0\t50.0", "100.0\t50.5"))
        with self.assertRaisesRegex(check.Failed, r"port slacks differ"):
            check.check_sdc(out, table, off)
        with self.assertRaisesRegex(check.Failed, r"sources a file"):
            check.check_sdc(self.write("bad.sdc", "source x.tcl\n" + text), table, same)

    def test_sdc_unparsed_line(self):
        project = self.write("project.sdc", "create_clock -name clk -period 1176 [get_ports clk]\n"
                                            "set_input_delay 100 [get_ports a] -clock [lindex [all_clocks] 0]\n")
        table = self.write("project.tsv", "port\ta\tinput\t1\t1\n")
        with self.assertRaisesRegex(handoff_sdc.Broken, r"unparsed line"):
            handoff_sdc.resolve(str(project), str(table), "tiny", "func", "slow", str(self.folder / "out.sdc"))

    # flat timing and the views against it

    def test_flat_unannotated_net(self):
        instances = {inst: level for level, names in check.PARTITIONS.items() for inst in names}
        rows = {"complete": "1", "instance": instances, "unannotated_loaded": [], "netlist": ["a.v", "b.v", "c.v"],
                "spef": [["top", "t.spef"]], "leaf_cells": "10"}
        check.check_flat(rows, [], "slow")
        rows["unannotated_loaded"] = ["u_slice0/u_fifo/_123_/Y"]
        with self.assertRaisesRegex(check.Failed, r"1 loaded nets without parasitics"):
            check.check_flat(rows, [], "slow")

    def test_view_slack_against_flat(self):
        crossings = "u_slice0\tfill_valid\tinput\ttimed\t500\t{}\t100\t20\nu_slice0\tclk\tinput\tclock\n"
        model = [["u_slice0/fill_valid", "input", "338", "21"], ["u_slice0/clk", "input", "INF", "INF"]]
        check.check_slacks(model, self.write("crossings.tsv", crossings.format("340")), "slow")
        with self.assertRaisesRegex(check.Failed, r"1 pin slacks outside -30 to \+10 ps; setup: 1 pins, view less flat "
                                                  r"\+38.0 \(u_slice0/fill_valid\)"):
            check.check_slacks(model, self.write("crossings.tsv", crossings.format("300")), "slow")

    # sessions

    def test_tool_crash_and_timeout(self):
        with self.assertRaisesRegex(check.Broken, r"exited with 3"):
            check.run_tool(["sh", "-c", "exit 3"], self.folder / "crash.log", 10)
        with self.assertRaisesRegex(check.Broken, r"took more than 1 s"):
            check.run_tool(["sleep", "20"], self.folder / "sleep.log", 1)


if __name__ == "__main__":
    os.chdir(ROOT)
    unittest.main()
