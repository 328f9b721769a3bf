import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "sram_corner_views.py"
SRAM = "fakeregfile_128x64"
TYPICAL_READ_NS = 0.218


def unpack(source, folder):
    name = os.path.basename(source)
    if name.endswith(".gz"):
        with gzip.open(source, "rb") as packed, open(folder / name[:-3], "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copy(source, folder / name)


@pytest.fixture(scope="module")
def kit(tmp_path_factory):
    assert "FLOW_HOME" in os.environ, "FLOW_HOME is not set: the ASAP7 kit cannot be found"
    nldm = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    folder = tmp_path_factory.mktemp("kit")
    for flavour in ("LVT", "RVT", "SLVT"):
        for corner in ("SS", "TT", "FF"):
            found = glob.glob(str(nldm / f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_*.lib*"))
            assert len(found) == 1, f"{nldm}: SEQ library of {flavour} at {corner}: {found}"
            unpack(found[0], folder)
    found = glob.glob(str(nldm / f"{SRAM}.lib*"))
    assert len(found) == 1, f"{nldm}: no typical view of {SRAM}"
    unpack(found[0], folder)
    return folder


def run(typical, kit_folder, out):
    return subprocess.run([sys.executable, str(SCRIPT), str(typical), str(kit_folder), str(out)],
                          capture_output=True, text=True)


@pytest.fixture(scope="module")
def views(kit, tmp_path_factory):
    out = tmp_path_factory.mktemp("views")
    result = run(kit / f"{SRAM}.lib", kit, out)
    assert result.returncode == 0, result.stderr
    return out, result.stdout


def ratio(report, kind):
    match = re.search(rf"^SS/TT {kind}\s+points\s+\d+ range \S+ to \S+ chosen (\S+)", report, re.M)
    assert match, f"no SS/TT {kind} ratio in the report"
    return float(match.group(1))


TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(")


def tables(path, timing_type):
    """(table, values) of every table in the timing groups of one type"""
    found = []
    current_type = table = values = None
    for line in path.read_text().splitlines():
        if re.match(r"^\s*timing\s*\(", line):
            current_type = None
        kind = re.match(r"^\s*timing_type\s*:\s*(\w+)", line)
        if kind:
            current_type = kind.group(1)
        start = TABLE.match(line)
        if start:
            table, values = start.group(1), None
            continue
        if table and re.match(r"^\s*values\s*\(", line):
            values = []
            line = line.split("(", 1)[1]
        if table and values is not None:
            for quoted in re.findall(r'"([^"]*)"', line):
                values.extend(float(number) for number in quoted.split(","))
            if ")" in re.sub(r'"[^"]*"', "", line):
                if current_type == timing_type:
                    found.append((table, values))
                table = values = None
    assert found, f"no {timing_type} table in {path}"
    return found


def read_delays(path):
    return [value for kind, numbers in tables(path, "rising_edge") if kind.startswith("cell_")
            for value in numbers]


def test_typical_read_delay(kit):
    delays = read_delays(kit / f"{SRAM}.lib")
    assert delays and all(delay == pytest.approx(TYPICAL_READ_NS) for delay in delays)


def test_slow_read_delay_is_typical_times_ratio(views):
    out, report = views
    delay_ratio = ratio(report, "delay")
    assert 1.0 < delay_ratio < 2.0
    delays = read_delays(out / f"{SRAM}_SS.lib")
    # the report gives the ratio to four places and the view its delays to four places of a ns
    for delay in delays:
        assert delay == pytest.approx(TYPICAL_READ_NS * delay_ratio, abs=1e-4)


def test_fast_read_delay_is_below_typical(views):
    out, _ = views
    delays = read_delays(out / f"{SRAM}_FF.lib")
    assert delays and all(delay < TYPICAL_READ_NS for delay in delays)


@pytest.mark.parametrize("corner", ["SS", "FF"])
def test_hold_constraints_unchanged(kit, views, corner):
    out, _ = views
    typical = tables(kit / f"{SRAM}.lib", "hold_rising")
    derived = tables(out / f"{SRAM}_{corner}.lib", "hold_rising")
    assert len(derived) == len(typical)
    for (kind, values), (derived_kind, derived_values) in zip(typical, derived):
        assert derived_kind == kind
        assert derived_values == pytest.approx(values, abs=1e-9)


def test_unscaled_timing_type_is_refused(kit, tmp_path):
    text = (kit / f"{SRAM}.lib").read_text()
    changed, count = re.subn(r"(timing_type\s*:\s*)setup_rising", r"\1setup_falling", text, count=1)
    assert count == 1
    typical = tmp_path / f"{SRAM}.lib"
    typical.write_text(changed)
    out = tmp_path / "views"
    result = run(typical, kit, out)
    assert result.returncode != 0
    assert "timing types that this script does not scale: ['setup_falling']" in result.stderr
    assert not (out / f"{SRAM}_SS.lib").exists()


def test_kit_without_seq_libraries_is_refused(kit, tmp_path):
    bare = tmp_path / "kit"
    bare.mkdir()
    shutil.copy(kit / f"{SRAM}.lib", bare)
    result = run(bare / f"{SRAM}.lib", bare, tmp_path / "views")
    assert result.returncode != 0
    assert "expected one SEQ LVT library at TT and at SS" in result.stderr
