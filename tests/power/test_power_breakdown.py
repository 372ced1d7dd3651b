import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts" / "power_breakdown.py"

LIBERTY = """library (small) {
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,ff);
  cell (BUFT) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (INVT) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (DFFT) {
    ff (IQ,IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) {
      direction : input;
      clock : true;
      internal_power () {
        when : "D";
        related_pg_pin : VDD;
        rise_power (passive) { index_1 ("10, 40"); values ("1.0, 2.0"); }
        fall_power (passive) { index_1 ("10, 40"); values ("1.0, 2.0"); }
      }
      internal_power () {
        when : "!D";
        related_pg_pin : VDD;
        rise_power (scalar) { values ("0"); }
        fall_power (passive) { index_1 ("10, 40"); values ("2.0, 2.0"); }
      }
    }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
"""

# Two registers in two units: the clock through one buffer, data in through an inverter, and between them another.
COMPONENTS = [
    ("clkbuf_0_clk", "BUFT"),
    ("_1_", "INVT"),
    ("_2_", "INVT"),
    ("u_stream.q$_DFF_P_", "DFFT"),
    ("u_chain.q$_DFF_P_", "DFFT"),
]
NETS = [
    ("clk", [("PIN", "clk"), ("clkbuf_0_clk", "A")]),
    ("clknet_0_clk", [("clkbuf_0_clk", "Y"), ("u_stream.q$_DFF_P_", "CLK"), ("u_chain.q$_DFF_P_", "CLK")]),
    ("din", [("PIN", "din"), ("_1_", "A")]),
    ("n1", [("_1_", "Y"), ("u_stream.q$_DFF_P_", "D")]),
    ("n2", [("u_stream.q$_DFF_P_", "QN"), ("_2_", "A")]),
    ("n3", [("_2_", "Y"), ("u_chain.q$_DFF_P_", "D")]),
    ("dout", [("u_chain.q$_DFF_P_", "QN"), ("PIN", "dout")]),
]
POWER_W = {
    "clkbuf_0_clk": (2e-6, 3e-6, 1e-8),
    "_1_": (1e-6, 1e-6, 1e-8),
    "_2_": (1e-6, 2e-6, 1e-8),
    "u_stream.q$_DFF_P_": (8e-6, 1e-6, 2e-8),
    "u_chain.q$_DFF_P_": (8e-6, 1e-6, 2e-8),
}
ACTIVITY = {
    "clk": (2e9, 0.5),
    "din": (1e8, 0.5),
    "clkbuf_0_clk.A": (2e9, 0.5),
    "clkbuf_0_clk.Y": (2e9, 0.5),
    "_1_.A": (1e8, 0.5),
    "_1_.Y": (1e8, 0.5),
    "_2_.A": (1e8, 0.5),
    "_2_.Y": (1e8, 0.5),
    "u_stream.q$_DFF_P_.CLK": (2e9, 0.5),
    "u_stream.q$_DFF_P_.D": (1e8, 0.5),
    "u_stream.q$_DFF_P_.QN": (1e8, 0.5),
    "u_chain.q$_DFF_P_.CLK": (2e9, 0.5),
    "u_chain.q$_DFF_P_.D": (1e8, 0.5),
    "u_chain.q$_DFF_P_.QN": (0.0, 0.0),
}
ACTIVITY_LOOP = """foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] \
sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
"""


def tcl_name(name):
    return name.replace("$", "\\$").replace("[", "\\[").replace("]", "\\]")


def make_run(folder):
    run = folder / "run"
    (run / "power").mkdir(parents=True)
    (run / "activity").mkdir()
    (folder / "small.lib").write_text(LIBERTY)

    total_w = sum(sum(parts) for parts in POWER_W.values())
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell in COMPONENTS:
        parts = POWER_W[name]
        rows.append("\t".join([name, cell, *(repr(value) for value in parts), repr(sum(parts))]))
    (run / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")

    figures = {"power_mw": total_w * 1e3, "internal_power_mw": 20e-3, "switching_power_mw": 8e-3,
               "leakage_power_mw": 7e-5, "clock_power_mw": 5.01e-3, "sequential_power_mw": 18.04e-3,
               "combinational_power_mw": 5.02e-3, "macro_power_mw": 0.0}
    report = {"name": "isect_tile", "figures": figures,
              "checks": {"power": {"status": "pass", "items": []}}}
    (run / "report.json").write_text(json.dumps(report))

    (run / "power" / "power.tcl").write_text(
        f'set ::so::libs [list "{folder / "small.lib"}"]\n'
        f'set ::so::annotate "{run / "activity" / "activity.tcl"}"\n')
    entries = [f'set "::so::activity({tcl_name(name)})" {{{density:g} {share:g}}}'
               for name, (density, share) in ACTIVITY.items()]
    (run / "activity" / "activity.tcl").write_text("\n".join(entries) + "\n" + ACTIVITY_LOOP)
    (run / "power" / "clocks.log").write_text(
        "GROUP sequential u_stream.q$_DFF_P_\nGROUP sequential u_chain.q$_DFF_P_\nGROUP clock clkbuf_0_clk\n"
        "CLOCK clk 8.33e-10 2\nSCRIPT FINISHED\n")
    (run / "power" / "mode.sdc").write_text("create_clock -name clk -period 0.833 [get_ports {clk}]\n")

    lines = [f"COMPONENTS {len(COMPONENTS)} ;"]
    lines += [f"    - {tcl_name(name)} {cell} + PLACED ( 0 0 ) N ;" for name, cell in COMPONENTS]
    lines += ["END COMPONENTS", f"NETS {len(NETS)} ;"]
    for net, connections in NETS:
        pins = " ".join(f"( {tcl_name(instance)} {pin} )" for instance, pin in connections)
        lines += [f"    - {net} {pins} + USE SIGNAL", "      + ROUTED M2 ( 0 0 ) ( 10 * ) ;"]
    lines += ["END NETS", "END DESIGN"]
    (folder / "small.def").write_text("\n".join(lines) + "\n")
    (folder / "small.toml").write_text('kind = "block"\n')
    return run


def breakdown(folder, run):
    return subprocess.run([sys.executable, str(SCRIPT), str(run), str(folder / "small.def"),
                           "--config", str(folder / "small.toml"), "--out", str(folder / "out")],
                          capture_output=True, text=True)


@pytest.fixture
def run(tmp_path):
    return make_run(tmp_path)


def test_small_run_adds_up(tmp_path, run):
    result = breakdown(tmp_path, run)
    assert result.returncode == 0, result.stderr
    assert "power_breakdown: PASS isect_tile" in result.stdout
    groups = (tmp_path / "out" / "groups.csv").read_text().splitlines()
    # Each clock pin toggles 2e9 times a second, with D high half the time at 5/3 fJ and low the rest at 1 fJ.
    assert groups[2].startswith("register clock pins,0.005333,")
    units = (tmp_path / "out" / "units.csv").read_text()
    assert "\nu_stream,1," in units and "\nu_chain,1," in units


def test_truncated_instances_fail(tmp_path, run):
    table = run / "power" / "instances.tsv"
    table.write_text("".join(table.read_text().splitlines(keepends=True)[:-1]))
    result = breakdown(tmp_path, run)
    assert result.returncode == 1
    assert "differ in 1 instances" in result.stderr


def test_line_cut_short_fails(tmp_path, run):
    table = run / "power" / "instances.tsv"
    table.write_text(table.read_text()[:-20])
    result = breakdown(tmp_path, run)
    assert result.returncode == 1
    assert "instances.tsv" in result.stderr


def test_sum_that_does_not_match_fails(tmp_path, run):
    report = json.loads((run / "report.json").read_text())
    report["figures"]["power_mw"] *= 1.002
    (run / "report.json").write_text(json.dumps(report))
    result = breakdown(tmp_path, run)
    assert result.returncode == 1
    assert "add up to" in result.stderr


def test_unread_activity_line_fails(tmp_path, run):
    activity = run / "activity" / "activity.tcl"
    activity.write_text("set_power_activity -global 0.1\n" + activity.read_text())
    result = breakdown(tmp_path, run)
    assert result.returncode == 1
    assert "activity.tcl:1: cannot read" in result.stderr


def test_missing_file_fails(tmp_path, run):
    (run / "power" / "clocks.log").unlink()
    result = breakdown(tmp_path, run)
    assert result.returncode == 1
    assert "missing file" in result.stderr


def test_failed_power_check_fails(tmp_path, run):
    report = json.loads((run / "report.json").read_text())
    report["checks"]["power"] = {"status": "error", "items": [{"text": "macro.report: there is no file"}]}
    report["figures"] = {}
    (run / "report.json").write_text(json.dumps(report))
    result = breakdown(tmp_path, run)
    assert result.returncode == 1
    assert "the power check says error" in result.stderr
