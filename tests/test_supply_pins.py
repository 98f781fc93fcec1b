"""scripts/supply_pins.py on release 1.0's supply pins, unchanged and with faults made from them"""

import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "supply_pins.py"
RELEASE = ROOT / "tests" / "cases" / "supply_pins" / "l1d_release.lef"


def check(lef, reference=RELEASE):
    return subprocess.run([sys.executable, str(SCRIPT), str(lef), str(reference)],
                          capture_output=True, text=True, check=False)


def edited(tmp_path, old, new):
    text = RELEASE.read_text()
    assert text.count(old) == 1
    lef = tmp_path / "l1d.lef"
    lef.write_text(text.replace(old, new))
    return lef


def test_unchanged_copy_passes(tmp_path):
    lef = tmp_path / "l1d.lef"
    shutil.copy(RELEASE, lef)
    result = check(lef)
    assert result.returncode == 0, result.stdout
    assert "PASS: 2 supply pins with 26 shapes" in result.stdout


# the first VDD strap 2 um east, as if the grid were still laid out from a moved tag column
def test_moved_strap_fails(tmp_path):
    lef = edited(tmp_path, "RECT  6.502 2.151 7.302 218.169", "RECT  8.502 2.151 9.302 218.169")
    result = check(lef)
    assert result.returncode == 1
    assert "pin VDD M9: shape (6.5020 2.1510 7.3020 218.1690) moved to (8.5020 2.1510 9.3020 218.1690)" \
        in result.stdout


def test_added_strap_fails(tmp_path):
    lef = edited(tmp_path, "RECT  7.702 2.12 8.502 218.2 ;",
                 "RECT  7.702 2.12 8.502 218.2 ;\n        RECT  2.302 2.12 3.102 218.2 ;")
    result = check(lef)
    assert result.returncode == 1
    assert "pin VSS M9: shape (2.3020 2.1200 3.1020 218.2000) added" in result.stdout


def test_resized_strap_fails(tmp_path):
    lef = edited(tmp_path, "RECT  50.902 2.12 51.702 218.2", "RECT  50.902 2.151 51.702 218.169")
    result = check(lef)
    assert result.returncode == 1
    assert "pin VSS M9: shape (50.9020 2.1200 51.7020 218.2000) resized to" in result.stdout


def test_signal_pins_are_not_compared(tmp_path):
    lef = edited(tmp_path, "RECT  0 110.448 0.24 110.472", "RECT  0 110.496 0.24 110.520")
    assert check(lef).returncode == 0


def test_missing_file_fails(tmp_path):
    result = check(tmp_path / "absent.lef")
    assert result.returncode == 1
    assert re.search(r"FAIL: missing file .*absent\.lef", result.stdout)


def test_lef_without_supply_pins_fails(tmp_path):
    text = RELEASE.read_text()
    lef = tmp_path / "l1d.lef"
    lef.write_text(re.sub(r"USE (POWER|GROUND)", "USE SIGNAL", text))
    result = check(lef)
    assert result.returncode == 1
    assert "has no POWER or GROUND pin" in result.stdout


def test_cut_lef_fails(tmp_path):
    text = RELEASE.read_text()
    lef = tmp_path / "l1d.lef"
    lef.write_text(text[:text.index("END VDD")])
    result = check(lef)
    assert result.returncode == 1
    assert "FAIL: " in result.stdout
