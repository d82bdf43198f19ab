#!/bin/sh
# Address generation unit benches: AGUs of one partition, preprocessing and reload
set -e
cd "$(dirname "$0")/../../.."
python3 tests/unit/agu/run_agu.py "$@"
python3 tests/unit/agu/run_preproc.py
