#!/usr/bin/env python3
"""Self-test of eco/netlist_diff.py on two small netlists."""

import contextlib
import io
import os
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "eco"))
import netlist_diff  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = [
    os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM", name)
    for name in ("asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
                 "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
                 "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz")
]

OLD = """module t(a, b, c, clk, y);
  input a;
  input b;
  input c;
  input clk;
  output y;
  NAND2xp33_ASAP7_75t_L _1_ (.A(a), .B(b), .Y(_n1_));
  INVx1_ASAP7_75t_L _2_ (.A(_n1_), .Y(_n2_));
  DFFHQNx1_ASAP7_75t_L \\u.r1_reg  (.CLK(clk), .D(_n2_), .QN(_q1_));
  INVx1_ASAP7_75t_L _3_ (.A(_q1_), .Y(y));
endmodule
"""

# r1 takes ((a & b) | c) ^ r2, and a new register r2 takes a ^ c
NEW = """module t(a, b, c, clk, y);
  input a;
  input b;
  input c;
  input clk;
  output y;
  AND2x2_ASAP7_75t_L _7_ (.A(a), .B(b), .Y(_m1_));
  OR2x2_ASAP7_75t_L _8_ (.A(_m1_), .B(c), .Y(_m2_));
  XOR2x2_ASAP7_75t_L _9_ (.A(a), .B(c), .Y(_m3_));
  XOR2x2_ASAP7_75t_L _11_ (.A(_m2_), .B(_p2_), .Y(_m4_));
  DFFHQNx1_ASAP7_75t_L \\u.r1_reg  (.CLK(clk), .D(_m4_), .QN(_p1_));
  DFFHQNx1_ASAP7_75t_L \\u.r2_reg  (.CLK(clk), .D(_m3_), .QN(_p2_));
  INVx1_ASAP7_75t_L _10_ (.A(_p1_), .Y(y));
endmodule
"""


def run(folder):
    """netlist_diff's main on the two netlists: exit status and output."""
    paths = {}
    for name, text in (("old", OLD), ("new", NEW)):
        paths[name] = os.path.join(folder, name + ".v")
        with open(paths[name], "w") as out:
            out.write(text)
    sys.argv = ["netlist_diff.py", paths["old"], paths["new"],
                "--tcl", os.path.join(folder, "patch.tcl"),
                "--netlist", os.path.join(folder, "patched.v"),
                "--report", os.path.join(folder, "report.txt"),
                "--liberty", *LIBERTY]
    output = io.StringIO()
    status = 0
    with contextlib.redirect_stdout(output):
        try:
            netlist_diff.main()
        except SystemExit as stop:
            status = stop.code
    return status, output.getvalue()


def test_patch():
    with tempfile.TemporaryDirectory() as folder:
        status, output = run(folder)
        assert status in (0, None), status
        assert "Cells added: 4, of which registers: 1" in output, output
        assert "Existing inputs connected again: 1" in output, output
        patched = open(os.path.join(folder, "patched.v")).read()
        assert "u.r2_reg" in patched and "eco1_" in patched


def test_check_fails_on_a_wrong_patch():
    """With every leaf of the two netlists sampled alike, new nets look like
    old ones they are not, and the patch reuses them. The netlist that the
    script writes is then simulated on proper samples, and its check must
    reject it."""
    original = netlist_diff.Signatures.leaf
    made = []

    def weak_leaf(self, name):
        return original(self, "same") if self in made[:2] else original(self, name)

    original_init = netlist_diff.Signatures.__init__

    def counting_init(self, netlist, functions):
        original_init(self, netlist, functions)
        made.append(self)

    netlist_diff.Signatures.leaf = weak_leaf
    netlist_diff.Signatures.__init__ = counting_init
    try:
        with tempfile.TemporaryDirectory() as folder:
            status, output = run(folder)
    finally:
        netlist_diff.Signatures.leaf = original
        netlist_diff.Signatures.__init__ = original_init
    assert status not in (0, None), "the wrong patch passed"
    assert "differs from the new one" in str(status), status


def main():
    failed = 0
    for test in (test_patch, test_check_fails_on_a_wrong_patch):
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"netlist diff tests: {2 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
