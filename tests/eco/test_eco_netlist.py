import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = Path(os.environ.get("ECO_NETLIST_TOOL", ROOT / "flow" / "eco_netlist.py"))
CASES = ROOT / "tests" / "cases" / "eco"
COMMON = ["--hold", "scan_en=0", "--ignore-sink", "scan_out"]
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"

# A Liberty view whose buffer has no function, to see the tool stop on it
BLANK_LIBERTY = """library (blank) {
  cell (INVx1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; }
  }
}
"""

CHAIN = """module chain (a, y);
 input a;
 output y;
 wire n;
 INVx1_ASAP7_75t_R _1_ (.A(a), .Y(n));
 BUFx2_ASAP7_75t_R _2_ (.A(n), .Y(y));
endmodule
"""

APPLY = """foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef} {
  read_lef $::env(ECO_LEF)/$lef
}
read_verilog $::env(ECO_OLD)
link_design $::env(ECO_TOP)
source $::env(ECO_TCL)
write_verilog $::env(ECO_OUT)
"""


class EcoNetlistTest(unittest.TestCase):
    def setUp(self):
        self.work = Path(tempfile.mkdtemp(prefix="eco_netlist_"))

    def tearDown(self):
        shutil.rmtree(self.work, ignore_errors=True)

    def run_tool(self, old, new, *options):
        changes = self.work / "changes.json"
        tcl = self.work / "changes.tcl"
        command = [sys.executable, str(TOOL), "--old", str(old), "--new", str(new), *COMMON, *options,
                   "--changes", str(changes), "--tcl", str(tcl)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        lines = result.stdout.splitlines()
        self.assertTrue(lines, f"no report from {' '.join(command)}: {result.stderr}")
        self.assertNotIn("Traceback", result.stderr)
        for line in lines:
            self.assertTrue(line.startswith("ECO-NETLIST "), line)
        listing = json.loads(changes.read_text()) if changes.exists() else None
        return result.returncode, lines, listing

    def assert_done(self, code, lines):
        self.assertEqual(code, 0, "\n".join(lines))
        self.assertEqual(lines[-1], "ECO-NETLIST done")
        self.report_line(lines, "changed sinks after patching 0 (verify seed")

    def assert_fails(self, code, lines, message, listing):
        self.assertEqual(code, 1, "\n".join(lines))
        self.assertNotEqual(lines[-1], "ECO-NETLIST done")
        self.assertIn(message, lines[-1])
        self.assertIsNone(listing)

    def report_line(self, lines, text):
        found = [line for line in lines if text in line]
        self.assertTrue(found, f"no line with {text!r}:\n" + "\n".join(lines))
        return found[0]

    # Normal operation

    def test_kept_net_takes_an_old_net(self):
        code, lines, listing = self.run_tool(CASES / "kept_old.v", CASES / "kept_new.v",
                                             "--point", "sel", "--point-old", "a_q & x")
        self.assert_done(code, lines)
        self.report_line(lines, "match sel same polarity proven")
        self.report_line(lines, "changed sinks before patching 1: b_q$_DFF_P_/next_state")
        self.assertEqual([(item["name"], item["master"]) for item in listing["create_instances"]],
                         [("eco1_1", "BUFx2_ASAP7_75t_R")])
        self.assertIn({"instance": "eco1_1", "pin": "A", "net": "other"}, listing["connect"])
        self.assertIn({"instance": "eco1_1", "pin": "Y", "net": "sel"}, listing["connect"])
        self.assertEqual(listing["remove_instances"], [{"name": "_3_", "master": "AND2x2_ASAP7_75t_R"}])

    def test_new_gate_at_the_point(self):
        code, lines, listing = self.run_tool(CASES / "grant_old.v", CASES / "grant_new.v",
                                             "--point", "grant", "--point-old", "grant & ~full_q[0]")
        self.assert_done(code, lines)
        self.report_line(lines, "point grant: 3 OLD nets match, 1 root")
        self.report_line(lines, "match queue.grant_buf[0] same polarity proven, driver hold1")
        self.report_line(lines, "match grant_n inverted proven")
        self.report_line(lines, "root grant re-driven")
        masters = sorted(item["master"] for item in listing["create_instances"])
        self.assertIn("NAND2x1_ASAP7_75t_R", masters)
        self.assertIn("AND2x2_ASAP7_75t_SL", masters)
        self.assertEqual(listing["reconnect"], [])

    def test_dead_gates_are_removed(self):
        code, lines, listing = self.run_tool(CASES / "dead_old.v", CASES / "dead_new.v",
                                             "--point", "grant", "--point-old", "grant & ~full_q")
        self.assert_done(code, lines)
        removed = {item["name"] for item in listing["remove_instances"]}
        self.assertEqual(removed, {"_2_", "_3_", "_4_", "_5_"})
        self.assertEqual(sorted(listing["remove_nets"]), ["full_q", "room", "stop_q"])
        self.assertEqual([item["master"] for item in listing["create_instances"]], ["AND2x2_ASAP7_75t_R"])

    def test_equal_netlists_need_no_change(self):
        code, lines, listing = self.run_tool(CASES / "kept_old.v", CASES / "kept_old.v")
        self.assert_done(code, lines)
        self.report_line(lines, "changed sinks before patching 0")
        self.assertEqual(listing["create_instances"], [])
        self.assertEqual(listing["remove_instances"], [])

    def test_cone_replacement_of_a_change_off_the_point(self):
        code, lines, listing = self.run_tool(CASES / "kept_old.v", CASES / "elsewhere_new.v",
                                             "--point", "sel", "--point-old", "a_q & x")
        self.assert_done(code, lines)
        self.report_line(lines, "cone a_q[0]$_DFF_P_/next_state: a_q[0]$_DFF_P_/D moved to")
        self.assertIn("XOR2x2_ASAP7_75t_R", [item["master"] for item in listing["create_instances"]])
        self.assertEqual(len(listing["reconnect"]), 1)
        self.assertEqual(listing["reconnect"][0]["instance"], "a_q\\[0\\]$_DFF_P_")
        self.assertEqual(listing["reconnect"][0]["from"], "a")

    def apply_in_openroad(self, old, top):
        openroad = shutil.which("openroad")
        self.assertIsNotNone(openroad, "openroad is needed to apply the odb commands")
        script = self.work / "apply.tcl"
        script.write_text(APPLY)
        patched = self.work / "patched.v"
        environment = dict(os.environ, ECO_LEF=str(LEF), ECO_OLD=str(old), ECO_TOP=top,
                           ECO_TCL=str(self.work / "changes.tcl"), ECO_OUT=str(patched))
        result = subprocess.run([openroad, "-no_init", "-exit", str(script)], capture_output=True, text=True,
                                env=environment, timeout=300)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertNotIn("[ERROR", result.stdout)
        self.assertNotIn("invalid command", result.stdout + result.stderr)
        self.assertTrue(patched.exists(), result.stdout + result.stderr)
        return patched

    def test_odb_commands_rebuild_the_point(self):
        code, lines, _ = self.run_tool(CASES / "grant_old.v", CASES / "grant_new.v",
                                       "--point", "grant", "--point-old", "grant & ~full_q[0]")
        self.assert_done(code, lines)
        patched = self.apply_in_openroad(CASES / "grant_old.v", "grant")
        code, lines, _ = self.run_tool(patched, CASES / "grant_new.v", "--no-fallback", "--prove", "*")
        self.assert_done(code, lines)
        self.report_line(lines, "changed sinks before patching 0")
        self.report_line(lines, " 0 differ, 0 over")

    def test_odb_commands_rebuild_a_replaced_cone(self):
        code, lines, _ = self.run_tool(CASES / "kept_old.v", CASES / "elsewhere_new.v",
                                       "--point", "sel", "--point-old", "a_q & x")
        self.assert_done(code, lines)
        patched = self.apply_in_openroad(CASES / "kept_old.v", "kept")
        code, lines, _ = self.run_tool(patched, CASES / "elsewhere_new.v", "--no-fallback", "--prove", "*")
        self.assert_done(code, lines)
        self.report_line(lines, "changed sinks before patching 0")
        self.report_line(lines, " 0 differ, 0 over")

    # Inputs that must fail

    def test_change_off_the_point_fails_without_cone_replacement(self):
        code, lines, listing = self.run_tool(CASES / "kept_old.v", CASES / "elsewhere_new.v",
                                             "--point", "sel", "--point-old", "a_q & x", "--no-fallback")
        self.assert_fails(code, lines, "verification failed: 1 sink differ", listing)
        self.report_line(lines, "changed sinks after patching 1: a_q[0]$_DFF_P_/next_state")

    def test_new_register_has_no_old_net(self):
        code, lines, listing = self.run_tool(CASES / "kept_old.v", CASES / "register_new.v",
                                             "--point", "sel", "--point-old", "a_q & x")
        self.assert_fails(code, lines, "NEW net z_n", listing)
        self.report_line(lines, "only in NEW 2 (z_q$_DFF_P_/clocked_on, z_q$_DFF_P_/next_state)")

    def test_point_that_matches_no_old_net(self):
        code, lines, listing = self.run_tool(CASES / "kept_old.v", CASES / "kept_new.v",
                                             "--point", "sel", "--point-old", "a_q ^ x")
        self.assert_fails(code, lines, "no OLD net carries the old function of sel", listing)

    def test_unknown_cell(self):
        code, lines, listing = self.run_tool(CASES / "unknown_old.v", CASES / "kept_new.v")
        self.assert_fails(code, lines, "unknown cell FOOx1_ASAP7_75t_R", listing)

    def test_unparsed_statement(self):
        code, lines, listing = self.run_tool(CASES / "unparsed_old.v", CASES / "kept_new.v")
        self.assert_fails(code, lines, "unparsed statement 'always'", listing)

    def test_combinational_loop(self):
        code, lines, listing = self.run_tool(CASES / "loop_old.v", CASES / "kept_new.v")
        self.assert_fails(code, lines, "combinational loop", listing)

    def test_missing_liberty_function(self):
        liberty = self.work / "blank.lib"
        liberty.write_text(BLANK_LIBERTY)
        netlist = self.work / "chain.v"
        netlist.write_text(CHAIN)
        code, lines, listing = self.run_tool(netlist, netlist, "--liberty", str(liberty))
        self.assert_fails(code, lines, "missing Liberty function: BUFx2_ASAP7_75t_R output Y", listing)


if __name__ == "__main__":
    unittest.main()
