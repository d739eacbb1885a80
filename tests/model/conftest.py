# ----------------------------------------------------------------------------
# conftest.py  Markers and import paths of the model tests
# ----------------------------------------------------------------------------
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)
HERE = os.path.dirname(os.path.abspath(__file__))
if HERE not in sys.path:
    sys.path.insert(0, HERE)

# ============================================================================
# Slow tests
# ============================================================================
# Tests marked slow run only when the marker expression names them
# (make model-cfo-full passes -m slow), so the default run stays short.

def pytest_configure(config):
    config.addinivalue_line("markers", "slow: long model runs, selected with -m slow")


def pytest_collection_modifyitems(config, items):
    if "slow" in (config.option.markexpr or ""):
        return
    kept, dropped = [], []
    for item in items:
        (dropped if item.get_closest_marker("slow") else kept).append(item)
    if dropped:
        config.hook.pytest_deselected(items=dropped)
        items[:] = kept
