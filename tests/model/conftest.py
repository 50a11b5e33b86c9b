# =============================================================================
# conftest.py  Model import path for the model tests
# =============================================================================
import os
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# LTF_MODEL_DIR points the suite at another copy of the model, which is how
# planted faults are run against it.
MODEL_DIR = pathlib.Path(os.environ.get("LTF_MODEL_DIR", ROOT / "model")).resolve()

sys.path.insert(0, str(MODEL_DIR))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))


def pytest_report_header(config):
    return f"model under test: {MODEL_DIR}"
