#!/usr/bin/env python3
# ============================================================================
# ci_steps.py : run the landing checks and count the results
# ============================================================================

import subprocess
import sys
import time

STEPS = [
    ("lock",               "signoff lock"),
    ("top function",       "make --no-print-directory top-function"),
    ("tile function",      "make --no-print-directory tile-function"),
    ("bench depth 2",      "make --no-print-directory bench-depth2"),
    ("bench depth 2 bad",  "make --no-print-directory bench-depth2-fails"),
    ("tile place",         "make --no-print-directory tile-place"),
    ("tile early",         "make --no-print-directory tile-early"),
    ("top synth",          "make --no-print-directory top-synth"),
    ("top early",          "make --no-print-directory top-early"),
    ("floorplan check",    "make --no-print-directory check-floorplan"),
    ("floorplan bad case", "make --no-print-directory check-floorplan-fails"),
    ("view merge",         "make --no-print-directory check-view-merge"),
    ("formal proofs",      "make --no-print-directory formal"),
]


def main():
    only = sys.argv[1:]
    passed = 0
    failed = 0

    for name, command in STEPS:
        if only and name.split()[0] not in only:
            continue
        start = time.time()
        print(f"==> {name}: {command}", flush=True)
        result = subprocess.run(command, shell=True)
        seconds = time.time() - start
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        print(f"<== {name}: {verdict} ({seconds:.0f} s)", flush=True)
        if result.returncode == 0:
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
