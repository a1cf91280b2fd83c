#!/usr/bin/env python3
"""Run the directed cases of the design review on the design and on their bad inputs.

Usage: run_cases.py CASES OUT

The simulator command comes from the environment (SIM, with the file list and top already given) and the
clock period from PERIOD_NS. Each case runs on the sources as they stand, where the bench must end with
BENCH PASS and print no ERROR line, and on its bad input, where the bench must end with BENCH FAIL and print
the case's message. A bad input that does not apply, a run that ends without a verdict and a run that fails
for another reason all fail the case. The result of every run is written to OUT/results.txt.
"""
import os
import re
import shutil
import subprocess
import sys

ROOT = os.getcwd()
SOURCES = ["rtl", "tb", "models"]


def run(folder, plusargs, log):
    command = "%s %s +period_ns=%s" % (os.environ["SIM"], plusargs, os.environ["PERIOD_NS"])
    with open(log, "w") as out:
        try:
            subprocess.run(command, shell=True, cwd=folder, stdout=out, stderr=subprocess.STDOUT,
                           timeout=int(os.environ.get("CASE_TIMEOUT", "600")))
        except subprocess.TimeoutExpired:
            out.write("\nTIMEOUT\n")
    return open(log, errors="replace").read()


def verdict(text):
    passed = "BENCH PASS" in text
    failed = "BENCH FAIL" in text
    if passed == failed:
        return None
    return passed


def main():
    cases, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    results = []
    status = 0
    lines = [l.strip() for l in open(cases) if l.strip() and not l.startswith("#")]
    for number, line in enumerate(lines, 1):
        fields = [f.strip() for f in line.split(" | ")]
        if len(fields) != 4:
            print("cannot parse line: %s" % line)
            return 1
        case, plusargs, bad, message = fields
        kind, _, what = bad.partition(" ")
        name = "%02d_%s" % (number, case)

        # the design as it stands
        text = run(ROOT, plusargs, os.path.join(out, name + "_design.log"))
        good = verdict(text) is True and not re.search(r"^ERROR", text, re.M)
        results.append("%s design  %s  %s" % (case, plusargs, "pass" if good else "FAIL"))

        # the bad input
        folder = os.path.join(out, name)
        shutil.rmtree(folder, ignore_errors=True)
        for source in SOURCES:
            shutil.copytree(source, os.path.join(folder, source))
        extra = ""
        applied = True
        if kind == "patch":
            patch = os.path.join(ROOT, "tests", "cases", "review", what)
            applied = subprocess.run(["patch", "-p1", "--forward", "--batch", "-i", patch], cwd=folder,
                                     stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode == 0
        elif kind == "plusargs":
            extra = " " + what
        else:
            print("unknown bad input: %s" % bad)
            return 1
        if applied:
            text = run(folder, plusargs + extra, os.path.join(out, name + "_bad.log"))
            caught = verdict(text) is False and re.search(message, text) is not None
            detail = "caught" if caught else "NOT CAUGHT"
        else:
            caught = False
            detail = "BAD INPUT DOES NOT APPLY"
        results.append("%s bad     %s  %s  %s" % (case, plusargs + extra, bad, detail))
        if not (good and caught):
            status = 1
    with open(os.path.join(out, "results.txt"), "w") as f:
        f.write("\n".join(results) + "\n")
    print("\n".join(results))
    print("REVIEW CASES %s" % ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
