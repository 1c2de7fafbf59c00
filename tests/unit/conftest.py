import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

CASES = ROOT / "tests" / "cases" / "unit"
LIBERTY = CASES / "liberty"
FLAVORS = ("R", "L", "SL")


@pytest.fixture
def cases():
    return CASES


@pytest.fixture(scope="session")
def flavor_libraries():
    from strathspey.liberty import read_liberty

    return {flavor: read_liberty(str(LIBERTY / f"cells_{flavor}.lib")) for flavor in FLAVORS}


# Parallel runs
# A module fixture that routes or starts workers is built once per process, so every test that uses a
# module fixture goes to the process of its module's other such tests. The rest spread over all processes.
def pytest_collection_modifyitems(config, items):
    if not config.pluginmanager.hasplugin("xdist"):
        return
    for item in items:
        definitions = item._fixtureinfo.name2fixturedefs
        if any(fixture.scope == "module" for name in item.fixturenames for fixture in definitions.get(name, ())):
            item.add_marker(pytest.mark.xdist_group(item.module.__name__))
