#!/usr/bin/env python3
# ============================================================================
# report.py
# Stand-in for the pack suite's report scripts
# ============================================================================
import os
import sys

name = os.path.splitext(os.path.basename(sys.argv[0]))[0]
if name in os.environ.get("FAKE_FAIL", "").split():
    print(f"{name}: bound exceeded")
    sys.exit(1)
print(f"{name}: within bounds")
