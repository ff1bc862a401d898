#!/usr/bin/env python3
"""Testbench run check"""

import subprocess
import sys


def main():
    name = sys.argv[1]
    command = sys.argv[2:]
    print(f"{name}: running", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print(f"{name}: FAIL (time-out)", flush=True)
        return 1
    except OSError as error:
        print(f"{name}: FAIL ({error})", flush=True)
        return 1
    lines = result.stdout.splitlines() + result.stderr.splitlines()
    failures = [line for line in lines if "ERROR" in line or "Error" in line or "RESULT FAIL" in line]
    passed = result.returncode == 0 and not failures and "RESULT PASS" in lines
    for line in lines:
        if line.startswith(("regs_tb", "registers", "apply", "status", "resets")) or line in failures[:20]:
            print("  " + line, flush=True)
    print(f"{name}: {'PASS' if passed else 'FAIL'}", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
