"""scripts/metal_rules.py on small layouts drawn here, with and without faults"""

import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "metal_rules.py"
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


def draw(tmp_path, shapes):
    """A GDS with top cell l1d: one legal wire on every layer, plus the given (layer, box in nm)."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("l1d")
    legal = {
        "M1": (0, 2000, 18, 4000),
        "M2": (0, 5000, 2000, 5018),
        "M3": (3000, 5000, 3018, 7000),
        "M4": (0, 8000, 2000, 8024),
        "M5": (3000, 8000, 3024, 10000),
        "M6": (0, 11000, 2000, 11032),
        "M7": (3000, 11000, 3032, 13000),
    }
    for layer, box in list(legal.items()) + shapes:
        top.shapes(layout.layer(LAYERS[layer], 0)).insert(db.Box(*box))
    path = tmp_path / "l1d.gds"
    layout.write(str(path))
    return path


def check(tmp_path, shapes):
    path = draw(tmp_path, shapes)
    return subprocess.run([sys.executable, str(SCRIPT), str(path), "--out", str(tmp_path / "out")],
                          capture_output=True, text=True, check=False)


def test_legal_wires_pass(tmp_path):
    shapes = [
        # tips 31 nm apart, sides 18 nm apart, a tip 25 nm from a side
        ("M2", (0, 0, 1000, 18)), ("M2", (1031, 0, 2000, 18)), ("M2", (0, 36, 1000, 54)),
        ("M3", (6000, 0, 6018, 1000)), ("M3", (5975, 1025, 6100, 1300)),
        # a supply pad of 374 nm on M7, as the macro stacks have
        ("M7", (8000, 0, 8374, 54)),
    ]
    result = check(tmp_path, shapes)
    assert result.returncode == 0, result.stdout
    assert "metal_rules: PASS" in result.stdout


def test_wide_m7_pad_fails(tmp_path):
    result = check(tmp_path, [("M7", (8000, 0, 8716, 54))])
    assert result.returncode == 1
    assert "M7.W.2: 1 shapes over 640 nm, widest 716 nm, at (8.358, 0.027) um" in result.stdout


def test_wide_m5_pad_fails(tmp_path):
    result = check(tmp_path, [("M5", (8000, 0, 8708, 46))])
    assert result.returncode == 1
    assert "M5.W.2: 1 shapes over 480 nm, widest 708 nm" in result.stdout


def test_short_edge_gaps_fail(tmp_path):
    shapes = [
        # tip to tip 25 nm (31 needed)
        ("M2", (0, 0, 1000, 18)), ("M2", (1025, 0, 2000, 18)),
        # tip to side 20 nm (25 needed)
        ("M2", (5000, 0, 6000, 18)), ("M2", (6020, -100, 6120, 100)),
        # sides 16 nm apart with their ends in line (18 needed)
        ("M3", (10000, 0, 10018, 1000)), ("M3", (10034, 0, 10052, 1000)),
        # corners 15 by 10 nm apart (20 needed)
        ("M3", (15000, 0, 15018, 1000)), ("M3", (15033, 1010, 15051, 2000)),
    ]
    result = check(tmp_path, shapes)
    assert result.returncode == 1
    for line in ("M2.S.4: 1 gaps under 31 nm, narrowest 25.0 nm",
                 "M2.S.2: 1 gaps under 25 nm, narrowest 20.0 nm",
                 "M3.S.1: 1 gaps under 18 nm, narrowest 16.0 nm",
                 "M3.S.6: 1 gaps under 20 nm, narrowest 18.0 nm"):
        assert f"metal_rules: {line}" in result.stdout, result.stdout


def test_m1_gaps(tmp_path):
    shapes = [
        # long sides 16 nm apart (18 needed), judged
        ("M1", (20000, 0, 20018, 1000)), ("M1", (20034, 0, 20052, 1000)),
        # two 30 nm pads 25 nm apart (27 needed), judged
        ("M1", (25000, 0, 25030, 30)), ("M1", (25055, 0, 25085, 30)),
        # tip to side 20 nm (25 needed), a rule that stock blocks break
        ("M1", (30000, 0, 30018, 1000)), ("M1", (29000, 1020, 31000, 1038)),
    ]
    result = check(tmp_path, shapes)
    assert result.returncode == 1
    for line in ("M1.S.1: 1 gaps under 18 nm, narrowest 16.0 nm",
                 "M1.S.3: 1 gaps under 27 nm, narrowest 25.0 nm",
                 "M1.S.2: 1 gaps under 25 nm, narrowest 20.0 nm, a rule that stock blocks break, not judged"):
        assert f"metal_rules: {line}" in result.stdout, result.stdout
    misses = [line for line in result.stdout.splitlines() if "miss:" in line]
    assert len(misses) == 2 and not any("M1.S.2" in line for line in misses), result.stdout


def test_stock_m1_gap_alone_passes(tmp_path):
    result = check(tmp_path, [("M1", (30000, 0, 30018, 1000)), ("M1", (29000, 1020, 31000, 1038))])
    assert result.returncode == 0, result.stdout
    assert "metal_rules: PASS" in result.stdout


def test_adjacent_track_ends_counted(tmp_path):
    shapes = [
        # M4 ends 20 nm apart along the track, one track apart
        ("M4", (40000, 0, 41000, 24)), ("M4", (41020, 48, 42000, 72)),
        # M7 ends 40 nm apart, legal
        ("M7", (45000, 0, 45032, 1000)), ("M7", (45064, 1040, 45096, 2000)),
    ]
    result = check(tmp_path, shapes)
    assert result.returncode == 0, result.stdout
    assert ("metal_rules: M4.S.3: 1 ends on adjacent tracks under 40 nm apart, closest 20.0 nm, "
            "a rule that stock blocks break, not judged") in result.stdout
    assert "metal_rules: M7.S.3: no ends on adjacent tracks under 40 nm apart" in result.stdout


def test_missing_layer_fails(tmp_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("l1d")
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 0, 1000, 18))
    path = tmp_path / "l1d.gds"
    layout.write(str(path))
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert "metal_rules: FAIL: " in result.stdout
