#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.abspath(os.environ.get("BUILD_DIR", os.path.join(ROOT, "build", "window_parity")))
WINDOWS = (12, 13)
TOLERANCE = 0.02


def build_and_run(design, window):
    work = os.path.join(BUILD, "w%d" % window)
    if os.path.isdir(work):
        shutil.rmtree(work)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(work, "rtl"))

    package = os.path.join(work, "rtl", "pbc_pkg.sv")
    text = open(package).read()
    text, count = re.subn(r"(localparam\s+int\s+STRIP_WINDOW\s*=\s*)\d+", r"\g<1>%d" % window, text)
    if count != 1:
        sys.exit("STRIP_WINDOW not found in the copied pbc_pkg")
    open(package, "w").write(text)

    sources = [os.path.join(work, f) if f.startswith("rtl/") else os.path.join(ROOT, f) for f in design["files"]]
    bench = design["bench"]
    sources += [os.path.join(ROOT, f) for f in bench["files"]]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", os.path.join(work, "obj"), "-o", "bench"] + sources
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        sys.exit("build with STRIP_WINDOW = %d failed" % window)

    run = subprocess.run([os.path.join(work, "obj", "bench"), "+test=workload", "+period_ns=1.25"],
                         cwd=ROOT, capture_output=True, text=True, timeout=600)
    log = run.stdout + run.stderr
    open(os.path.join(work, "workload.log"), "w").write(log)
    figure = re.search(r"^FIGURE strip_cycles_per_triangle (\S+)", log, re.M)
    if run.returncode != 0 or "BENCH PASS" not in log or "BENCH FAIL" in log or not figure:
        print(log[-3000:])
        sys.exit("workload with STRIP_WINDOW = %d failed" % window)
    return float(figure.group(1))


def main():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    rates = {w: build_and_run(design, w) for w in WINDOWS}
    for w in WINDOWS:
        print("STRIP_WINDOW %d: strip_cycles_per_triangle %.4f" % (w, rates[w]))
    low, high = min(rates.values()), max(rates.values())
    if high > low * (1.0 + TOLERANCE):
        print("WINDOW PARITY FAIL: rates differ by more than 2 %")
        return 1
    print("WINDOW PARITY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
