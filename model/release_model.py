"""The release 1.0 fixed-point model, loaded from git for comparison."""

import subprocess
import sys
import types
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RELEASE = "d488905"
SOURCE = "model/kinabalu_model/fixed.py"


def load(revision=RELEASE):
    text = subprocess.run(["git", "show", f"{revision}:{SOURCE}"], cwd=ROOT, capture_output=True,
                          text=True, check=True).stdout
    name = f"release_fixed_{revision}"
    module = types.ModuleType(name)
    # The package path is taken relative to the module file, so give it the real one.
    module.__file__ = str(ROOT / SOURCE)
    sys.modules[name] = module
    exec(compile(text, f"{revision}:{SOURCE}", "exec"), module.__dict__)
    return module
