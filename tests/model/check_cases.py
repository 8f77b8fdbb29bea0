#!/usr/bin/env python3
import argparse
import filecmp
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
GENERATOR = os.path.join(ROOT, "model", "generate_cases.py")
FILES = ("samples.hex", "decisions.hex", "writes.hex", "reads.hex", "params.txt")


def main():
    parser = argparse.ArgumentParser(description="The committed cases are what the generator writes now.")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"), help="folder to compare")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        result = subprocess.run([sys.executable, GENERATOR, "--output", scratch], capture_output=True, text=True)
        if result.returncode:
            print(result.stdout + result.stderr)
            print("FAIL: the generator stopped")
            return 1
        names = sorted(os.listdir(scratch))
        failures = []
        for name in names:
            for file in FILES:
                committed = os.path.join(arguments.cases, name, file)
                if not os.path.exists(committed):
                    failures.append("%s/%s is missing" % (name, file))
                elif not filecmp.cmp(committed, os.path.join(scratch, name, file), shallow=False):
                    failures.append("%s/%s differs from the generator's output" % (name, file))
    print("cases compared: %s" % " ".join(names))
    for failure in failures:
        print("FAIL: " + failure)
    print("case files " + ("FAILED" if failures else "are current"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
