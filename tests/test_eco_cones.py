"""The ECO's cone search on small netlists of kit cells."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
LIBRARY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBRARIES = [
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
]

ROUTED = """module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, q1n, q2n, q2b;
  AND2x2_ASAP7_75t_L g1 ( .A(a), .B(q2b), .Y(n1) );
  BUFx2_ASAP7_75t_L hold1 ( .A(q2n), .Y(q2b) );
  DFFHQNx1_ASAP7_75t_L \\r1$_DFF_P_  ( .CLK(clk), .D(n1), .QN(q1n) );
  DFFHQNx1_ASAP7_75t_L \\r2$_DFF_P_  ( .CLK(clk), .D(b), .QN(q2n) );
  INVx1_ASAP7_75t_L g2 ( .A(q1n), .Y(y) );
endmodule
"""


def run(tmp_path, target, extra=()):
    if not all((LIBRARY_DIR / name).exists() for name in LIBRARIES):
        pytest.fail(f"kit Liberty files missing under {LIBRARY_DIR}")
    (tmp_path / "libs.txt").write_text("\n".join(str(LIBRARY_DIR / name) for name in LIBRARIES) + "\n")
    (tmp_path / "routed.v").write_text(ROUTED)
    (tmp_path / "target.v").write_text(target)
    result = subprocess.run(
        [sys.executable, str(ROOT / "eco/cones.py"), "--routed", "routed.v", "--target", "target.v",
         "--liberty", "libs.txt", "--tcl", "changes.tcl", "--report", "changes.txt", *extra],
        cwd=tmp_path, capture_output=True, text=True)
    return result


def test_same_logic_changes_nothing(tmp_path):
    # The target has no buffer, which changes no value.
    target = ROUTED.replace(".B(q2b)", ".B(q2n)").replace("  BUFx2_ASAP7_75t_L hold1 ( .A(q2n), .Y(q2b) );\n", "")
    result = run(tmp_path, target)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "changed 0" in result.stdout
    assert "cells copied 0" in result.stdout


def test_changed_gate_is_found_and_copied(tmp_path):
    target = ROUTED.replace("AND2x2_ASAP7_75t_L g1", "OR2x2_ASAP7_75t_L g1")
    result = run(tmp_path, target)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "changed 1" in result.stdout
    assert "differs input r1$_DFF_P_ D" in result.stdout
    assert "OR2x2_ASAP7_75t_L g1" in result.stdout
    tcl = (tmp_path / "changes.tcl").read_text()
    assert "{gate {g1} OR2x2_ASAP7_75t_L" in tcl


def test_new_register_is_copied(tmp_path):
    target = ROUTED.replace(
        "  INVx1_ASAP7_75t_L g2",
        "  DFFHQNx1_ASAP7_75t_L \\r3$_DFF_P_  ( .CLK(clk), .D(n1), .QN(q3n) );\n  INVx1_ASAP7_75t_L g2")
    result = run(tmp_path, target)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "new input r3$_DFF_P_ D" in result.stdout
    assert "{register {r3$_DFF_P_}" in (tmp_path / "changes.tcl").read_text()


def test_routed_register_without_target_fails(tmp_path):
    target = ROUTED.replace("DFFHQNx1_ASAP7_75t_L \\r2$_DFF_P_", "DFFHQNx1_ASAP7_75t_L \\r9$_DFF_P_")
    result = run(tmp_path, target)
    assert result.returncode != 0
    assert "without a target" in result.stdout + result.stderr
