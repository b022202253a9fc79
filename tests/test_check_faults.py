"""Each of the project's own checks fails on a small faulty input.

Run with: make -f scripts/checks.mk own-check-faults
"""

import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases"


def run(command, **environment):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900,
                            env=os.environ | environment)
    return result.returncode, result.stdout + result.stderr


def test_four_state_unreset_flop():
    status, output = run(["scripts/four_state_reset.sh", str(CASES / "bad_gregale.v")])
    assert status != 0
    assert "UNKNOWN out_valid" in output
    assert "FAIL four-state:" in output


def test_netlist_sim_wrong_idcode():
    status, output = run(["scripts/netlist_sim.sh", str(CASES / "bad_gregale.v")])
    assert status != 0
    assert "FAIL idcode: read 00000000" in output
    assert "FAIL netlist-sim:" in output


def test_netlist_sim_missing_netlist():
    status, output = run(["scripts/netlist_sim.sh", str(CASES / "no_such_netlist.v")])
    assert status != 0
    assert "FAIL netlist-sim:" in output


# Another release's files, through GREGALE_TESTS and GREGALE_DESIGN
# Each run gives the RTL and bench with the IDCODE changed on one side to
# release 1.1's, so that only a script that reads the copy can fail on it.
def changed_idcode(source, target):
    text = source.read_text()
    assert text.count("32'h4A7C_E0F1;") == 1
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text.replace("32'h4A7C_E0F1;", "32'h3A7C_E0F1;"))


def test_netlist_sim_other_tests_folder(tmp_path):
    changed_idcode(ROOT / "tests/mbist_tap_tb.sv", tmp_path / "tests/mbist_tap_tb.sv")
    status, output = run(["scripts/netlist_sim.sh", "rtl"],
                         GREGALE_TESTS=str(tmp_path / "tests"), CHECKS_DIR=str(tmp_path / "checks"))
    assert status != 0
    assert "FAIL idcode: read 4a7ce0f1, expected 3a7ce0f1" in output
    assert "FAIL netlist-sim: TAP or MBIST check failed on rtl" in output
    assert f"[design.json, {tmp_path}/tests/mbist_tap_tb.sv]" in output


def test_netlist_sim_other_design_file(tmp_path):
    design = json.loads((ROOT / "design.json").read_text())
    package = "rtl/gregale_pkg.sv"
    assert package in design["files"]
    changed_idcode(ROOT / package, tmp_path / package)
    design["files"] = [str(tmp_path / name) if name == package else name for name in design["files"]]
    (tmp_path / "design.json").write_text(json.dumps(design))
    status, output = run(["scripts/netlist_sim.sh", "rtl"],
                         GREGALE_DESIGN=str(tmp_path / "design.json"), CHECKS_DIR=str(tmp_path / "checks"))
    assert status != 0
    assert "FAIL idcode: read 3a7ce0f1, expected 4a7ce0f1" in output
    assert f"[{tmp_path}/design.json, tests/mbist_tap_tb.sv]" in output


def test_latency_late_words():
    status, output = run([sys.executable, "scripts/latency.py", "--trace", str(CASES / "latency_late.trace")])
    assert status != 0
    assert "FAIL latency: 2 words take more than 12 cycles" in output


def test_layout_faults(tmp_path):
    database = tmp_path / "bad.odb"
    status, output = run(["openroad", "-no_init", "-threads", "2", "-exit", str(CASES / "bad_layout.tcl")],
                         BAD_LAYOUT_DB=str(database))
    assert status == 0 and database.is_file(), output
    status, output = run(["openroad", "-no_init", "-threads", "2", "-exit", "scripts/layout_checks.tcl"],
                         LAYOUT_DB=str(database))
    assert status != 0
    for name in ("decap_share", "spare_reach", "keepout", "signal_layers", "macro_supply_vias"):
        assert f"FAIL {name}:" in output
    assert "FAIL layout:" in output


def test_gds_faults(tmp_path):
    gds = tmp_path / "bad.gds"
    subprocess.run([sys.executable, str(CASES / "bad_gds.py"), str(gds)], check=True)
    status, output = run([os.environ.get("PYTHON_EXE", "python3"), "scripts/gds_check.py", str(gds)])
    assert status != 0
    for name in ("top_cell", "units_record", "structure_names"):
        assert f"FAIL {name}:" in output
    assert "FAIL gds:" in output


def test_ir_above_limit():
    status, output = run([sys.executable, "scripts/ir_report.py", str(CASES / "ir_report_high.json")])
    assert status != 0
    assert "FAIL ir: 1.740% is above 1.6%" in output


def test_ir_figure_missing():
    status, output = run([sys.executable, "scripts/ir_report.py", str(CASES / "ir_report_missing.json")])
    assert status != 0
    assert "FAIL ir: the report has no ir_drop_pct figure" in output


def test_scan_broken_chain():
    status, output = run(["scripts/scan_shift.sh", str(CASES / "bad_gregale.v"), str(CASES / "bad_scan_chains.txt")])
    assert status != 0
    assert "chain 5: ev_data[5] to out_data[5], 2 flops:" in output
    assert "FAIL scan-shift:" in output


def test_scan_missing_chain_list():
    status, output = run(["scripts/scan_shift.sh", str(CASES / "bad_gregale.v"), str(CASES / "no_such_chains.txt")])
    assert status != 0
    assert "FAIL scan-shift: chain list" in output


def test_pad_timing_constraint_changed(tmp_path):
    (tmp_path / "gregale_func.sdc").write_text((CASES / "bad_pad_timing.sdc").read_text())
    status, output = run(["sta", "-no_init", "-no_splash", "-exit", "scripts/pad_timing.tcl"],
                         VIEWS_DIR=str(tmp_path), PAD_CORNER="slow_1p08V_125C")
    assert status != 0
    assert "the SDC has no line 'set_input_delay -clock ev_clk -max 4.5 $event_inputs'" in output
    assert "FAIL pad_timing: slow_1p08V_125C, 1 constraint lines not as expected" in output


def test_pad_timing_missing_netlist(tmp_path):
    sdc = (ROOT / "constraints/functional_clocks.sdc").read_text()
    (tmp_path / "gregale_func.sdc").write_text(sdc)
    status, output = run(["sta", "-no_init", "-no_splash", "-exit", "scripts/pad_timing.tcl"],
                         VIEWS_DIR=str(tmp_path), PAD_CORNER="slow_1p08V_125C")
    assert status != 0
    assert "FAIL pad_timing: slow_1p08V_125C, the views cannot be read" in output


def test_output_fixed_delay_missing_views(tmp_path):
    status, output = run(["sta", "-no_init", "-no_splash", "-exit", "scripts/output_fixed_delay.tcl"],
                         VIEWS_DIR=str(tmp_path))
    assert status != 0
    assert "FAIL output_fixed_delay: func, the views cannot be read" in output


def test_collar_equiv_faulty():
    # A copy of the BIST collar whose port B register loads only in a BIST
    # cycle can be told from the RTL: the proof must fail with a trace.
    status, output = run([sys.executable, "formal/collar_equiv.py", "faulty"])
    assert status != 0
    assert "FAIL collar-equiv faulty: sby FAIL" in output
    assert "outputs differ at step" in output


# Strict antenna check: one gate under a 100 um square of Metal1, alone
# (a fault) and with a 1 um2 diode contacted to the same plate (clean).
def antenna_gds(path, diode):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))

    box(1, 0.0, 0.0, 2.0, 1.0)            # Activ
    box(5, 0.94, -0.5, 1.07, 1.6)         # GatPoly across it: a 0.13 um2 gate
    box(5, 0.7, 1.5, 1.3, 2.1)            # poly landing
    box(6, 0.92, 1.72, 1.08, 1.88)        # Cont on the landing
    box(8, 0.0, 1.5, 100.0, 101.5)        # Metal1 plate over the contact
    if diode:
        box(1, 50.0, 50.0, 51.0, 51.0)    # Activ of the diode, under the plate
        box(6, 50.42, 50.42, 50.58, 50.58)
    layout.write(str(path))


def test_antenna_strict_faults(tmp_path):
    antenna_gds(tmp_path / "bad.gds", diode=False)
    status, output = run([sys.executable, "scripts/antenna_strict.py", str(tmp_path / "bad.gds"), "antenna_case"],
                         CHECKS_DIR=str(tmp_path / "bad"), ANTENNA_THREADS="1")
    assert status != 0
    assert "FAIL antenna-strict:" in output
    assert "Ant.b_Metal1" in output
    antenna_gds(tmp_path / "good.gds", diode=True)
    status, output = run([sys.executable, "scripts/antenna_strict.py", str(tmp_path / "good.gds"), "antenna_case"],
                         CHECKS_DIR=str(tmp_path / "good"), ANTENNA_THREADS="1")
    assert status == 0, output
    assert "PASS antenna-strict: 0 markers" in output


def test_antenna_strict_missing_gds(tmp_path):
    status, output = run([sys.executable, "scripts/antenna_strict.py", str(tmp_path / "none.gds")],
                         CHECKS_DIR=str(tmp_path / "work"))
    assert status != 0
    assert "FAIL antenna-strict: no GDS at" in output
