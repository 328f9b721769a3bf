import hashlib
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import handoff  # noqa: E402

WRITTEN = """###############################################################################
# Created by write_sdc
###############################################################################
current_design wss_top
create_clock -name core_clk -period 1111.0000 [get_ports {core_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_spine/q_reg/CLK}] [get_ports {cls_desc_valid}]
set_max_delay -ignore_clock_latency\\
    -from [get_ports {core_rst_n}] 1111.0000
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64_SS/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64_FF/fakeregfile_128x64}]
"""

SOURCE = """set outside [at_mean_arrival core_clk]
# functional mode: scan off
set_case_analysis 0 [get_ports scan_en]
# asynchronous reset pins, bounded
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
"""


def session(tmp_path):
    tree = tmp_path / "tree"
    (tree / "constraints").mkdir(parents=True)
    source = tree / "constraints" / "wss_top.func.sdc"
    source.write_text(SOURCE)
    prefix = tmp_path / "wss_top.func.repository"
    Path(f"{prefix}.sourced").write_text(f"{source}\n")
    Path(f"{prefix}.reasons").write_text(
        f"{source}\t3\tset_case_analysis 0 [get_ports {{scan_en}}]\n"
        f"{source}\t5\tset_max_delay -ignore_clock_latency -from [get_ports {{core_rst_n}}] 1111.0000\n")
    Path(f"{prefix}.raw.sdc").write_text(WRITTEN)
    return tree, prefix, source


def no_session(monkeypatch):
    """check_sdc without its timing session, which the manifest step runs on a real package."""
    monkeypatch.setattr(handoff, "load_folder", lambda folder, files: {key: path.name for key, path in files.items()})
    monkeypatch.setattr(handoff, "sta_session", lambda *args, **kwargs: [])


def package_with(tmp_path, text):
    package = tmp_path / "package"
    (package / "wss_top").mkdir(parents=True)
    (package / "wss_top" / "wss_top.mbist.sdc").write_text(text)
    entry = next(entry for entry in handoff.entries() if entry.path == "wss_top/wss_top.mbist.sdc")
    return package, entry


def test_written_sdc_names_its_sources_and_keeps_reasons(tmp_path):
    tree, prefix, source = session(tmp_path)
    text = handoff.assemble_sdc("wss_top", "func", prefix, tree)
    lines = text.splitlines()
    digest = hashlib.sha256(source.read_bytes()).hexdigest()
    assert f"# source constraints/wss_top.func.sdc sha256 {digest}" in lines
    assert "set_units -time ps -capacitance fF" in lines
    assert not any(line.startswith("###") for line in lines)
    assert lines[lines.index("set_case_analysis 0 [get_ports {scan_en}]") - 1] == \
        "# constraints/wss_top.func.sdc line 3: functional mode: scan off"
    assert lines[lines.index("set_max_delay -ignore_clock_latency\\") - 1] == \
        "# constraints/wss_top.func.sdc line 5: asynchronous reset pins, bounded"
    derates = [line for line in lines if "get_lib_cells" in line]
    assert derates == ["set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {*/fakeregfile_128x64}]"]
    body = text.split("\n", [index for index, line in enumerate(lines) if line.startswith("# body")][0] + 1)[-1]
    assert f"# body sha256 {hashlib.sha256(body.encode()).hexdigest()}" in lines


def test_sdc_that_sources_a_file_is_refused(tmp_path, monkeypatch):
    no_session(monkeypatch)
    text = (ROOT / "constraints" / "wss_top.mbist.sdc").read_text()
    package, entry = package_with(tmp_path, text)
    problems = handoff.check_sdc(package, entry, tmp_path, tmp_path)
    assert "wss_top/wss_top.mbist.sdc: sources a file or runs a script: source constraints/wss_top.func.sdc" \
        in problems


def test_edited_sdc_is_refused(tmp_path, monkeypatch):
    no_session(monkeypatch)
    tree, prefix, _ = session(tmp_path)
    written = handoff.assemble_sdc("wss_top", "mbist", prefix, tree)
    package, entry = package_with(tmp_path, written)
    assert handoff.check_sdc(package, entry, tmp_path, tmp_path) == []
    package, entry = package_with(tmp_path / "edited", written + "set_false_path -from [get_ports scan_en]\n")
    assert handoff.check_sdc(package, entry, tmp_path, tmp_path) == \
        ["wss_top/wss_top.mbist.sdc: edited after scripts/handoff.py wrote it"]
