#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
python3 -m unittest discover -s tests/eco -p 'test_*.py' -v
