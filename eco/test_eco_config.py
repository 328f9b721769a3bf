import copy
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# tables that the ECO's configuration sets for itself
ECO_OWN = {"name", "design", "files", "frozen", "goal"}


def load(name):
    with open(ROOT / "signoff" / name, "rb") as handle:
        return tomllib.load(handle)


def differences(base, eco):
    found = []
    for key in sorted(set(base) | set(eco)):
        if key in ECO_OWN:
            continue
        if base.get(key) != eco.get(key):
            found.append(key)
    return found


def test_eco_keeps_release_1_0_tables():
    assert differences(load("wss_top.toml"), load("wss_top_eco1.toml")) == []


def test_eco_includes_the_locked_limits():
    eco = load("wss_top_eco1.toml")
    assert eco["include"] == "signoff/wss_top.limits.toml"
    assert eco["files"]["odb"] != load("wss_top.toml")["files"]["odb"]
    assert eco["frozen"]["start"] == load("wss_top.toml")["files"]["odb"]


def test_a_changed_table_is_found():
    base = load("wss_top.toml")
    eco = copy.deepcopy(load("wss_top_eco1.toml"))
    eco["timing"]["port"][0]["input_pct"] = [0.0, 70.0]
    eco["crossing"].pop()
    assert differences(base, eco) == ["crossing", "timing"]
