#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")"

export PYTHONPATH="$PWD${PYTHONPATH:+:$PYTHONPATH}"
export PYTHONDONTWRITEBYTECODE=1
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1

# an empty, skipped or timed-out run fails like a failed test
timeout 300 python3 - <<'PYTHON'
import sys
import unittest

suite = unittest.defaultTestLoader.discover("tests", top_level_dir="tests")
if suite.countTestCases() == 0:
    sys.exit("model self-test: no tests found")
result = unittest.TextTestRunner(verbosity=2).run(suite)
if result.skipped:
    sys.exit(f"model self-test: {len(result.skipped)} tests skipped")
sys.exit(0 if result.wasSuccessful() else 1)
PYTHON
