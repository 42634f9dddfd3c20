#!/usr/bin/env python3
# ------------------------------------------------------------------
# columns_check.py  Engine at COLUMNS = 4 against model data
# ------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import check_setup as setup
from check_setup import REPO_ROOT, CheckError

COLUMNS       = 4
CASES         = ["basic", "special"]
CASE_ROOT     = f"tests/cases/columns{COLUMNS}"
CASE_FILES    = ["count.hex", "wgt.hex", "lat.hex", "out.hex"]
COPIED_PATHS  = ["rtl", "tests/models", "tests/columns_tb.sv", CASE_ROOT]
BUILD_TIMEOUT = 900
RUN_TIMEOUT   = 120
BUILD_JOBS    = 3


def set_columns(package):
    text = package.read_text()
    text, count = re.subn(r"(localparam\s+int\s+COLUMNS\s*=\s*)\d+(\s*;)", rf"\g<1>{COLUMNS}\g<2>", text)
    if count != 1:
        raise CheckError(f"expected one COLUMNS setting in {package}, found {count}")
    package.write_text(text)


def build(work):
    rtl = sorted((work / "rtl").glob("*.sv"))
    package = work / "rtl" / "kvd_pkg.sv"
    models = sorted((work / "tests" / "models").glob("*.sv"))
    sources = [work / "tests" / "columns_tb.sv", package] + [path for path in rtl if path != package] + models

    # Lint warnings stay in the log and do not stop the build, since lint is
    # not what this check is for.
    start = time.monotonic()
    binary = work / "obj" / "Vcolumns_tb"
    build_log = work / "build.log"
    command = ["verilator", "--binary", "--timing", "--assert", "-O1", "-j", BUILD_JOBS, "-Wno-fatal",
               "--top-module", "columns_tb", "-Mdir", work / "obj"] + sources
    if setup.run_logged(command, build_log, BUILD_TIMEOUT, cwd=work) != 0 or not binary.exists():
        print(setup.log_tail(build_log))
        raise CheckError(f"verilator failed, see {build_log}")
    warnings = build_log.read_text(errors="replace").count("%Warning")
    print(f"build   : {time.monotonic() - start:.0f} s, {warnings} warnings, assertions on")
    return binary


def run_case(work, binary, name):
    case_dir = work / CASE_ROOT / name
    missing = [file for file in CASE_FILES if not (case_dir / file).is_file()]
    if missing:
        print(f"{name:8}: FAIL, missing {', '.join(missing)} in {CASE_ROOT}/{name}")
        return False

    log = work / f"{name}.log"
    code = setup.run_logged([binary, f"+case_dir={case_dir}"], log, RUN_TIMEOUT, cwd=work)
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("streams", "outputs", "ERROR", "%Error", "columns_tb")):
            print(f"  {line}")
    passed = code == 0 and "columns_tb: PASS" in lines
    print(f"{name:8}: {'PASS' if passed else 'FAIL'}, exit code {code}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=f"Engine at COLUMNS = {COLUMNS} against the model's data.")
    parser.add_argument("--fault", type=Path, help="patch applied to the scratch copy before building")
    parser.add_argument("--work", type=Path, default=REPO_ROOT / "build" / "checks" / f"columns{COLUMNS}",
                        help="scratch folder, emptied first")
    arguments = parser.parse_args()
    work = arguments.work.resolve()

    results = {}
    try:
        setup.require_tools("verilator")
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
        print(f"tool    : {version}")
        print(f"work    : {work}")

        # Scratch copy at the other setting
        setup.fresh_copy(work, COPIED_PATHS)
        if arguments.fault:
            print(f"fault   : {arguments.fault}")
            setup.apply_fault(work, arguments.fault)
        set_columns(work / "rtl" / "kvd_pkg.sv")
        print(f"package : COLUMNS = {COLUMNS} in the scratch copy of rtl/kvd_pkg.sv")

        binary = build(work)
        for name in CASES:
            results[name] = run_case(work, binary, name)
    except setup.FaultError as error:
        print(f"columns_check: {error}")
        return 2
    except CheckError as error:
        print(f"columns_check: {error}")

    # A case that never ran counts as failed.
    passed = sum(results.get(name, False) for name in CASES)
    failed = len(CASES) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
