#!/usr/bin/env python3
# ------------------------------------------------------------------
# xprop_check.py  Four-state reset check of kvd_top in Icarus
# ------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import check_setup as setup
from check_setup import REPO_ROOT, CheckError

COPIED_PATHS    = ["rtl", "tests/models", "tests/xprop_tb.sv"]
COMPILE_TIMEOUT = 600
RUN_TIMEOUT     = 600


def sources(work):
    # The testbench comes first, so its timescale covers the RTL files.
    rtl = sorted((work / "rtl").glob("*.sv"))
    package = work / "rtl" / "kvd_pkg.sv"
    models = sorted((work / "tests" / "models").glob("*.sv"))
    return [work / "tests" / "xprop_tb.sv", package] + [path for path in rtl if path != package] + models


def check(arguments):
    work = arguments.work.resolve()
    setup.require_tools("iverilog", "vvp")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(f"tool    : {version[0] if version else 'iverilog, version unknown'}")
    print(f"work    : {work}")

    # Scratch copy
    setup.fresh_copy(work, COPIED_PATHS)
    if arguments.fault:
        print(f"fault   : {arguments.fault}")
        setup.apply_fault(work, arguments.fault)

    # Compile
    start = time.monotonic()
    image = work / "xprop.vvp"
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-gno-assertions", "-s", "xprop_tb", "-o", image] + sources(work)
    if setup.run_logged(command, compile_log, COMPILE_TIMEOUT) != 0 or not image.exists():
        print(setup.log_tail(compile_log))
        raise CheckError(f"iverilog failed, see {compile_log}")
    print(f"compile : {time.monotonic() - start:.0f} s, concurrent assertions off")

    # Simulate
    start = time.monotonic()
    run_log = work / "run.log"
    code = setup.run_logged(["vvp", "-n", image], run_log, RUN_TIMEOUT, cwd=work)
    text = run_log.read_text(errors="replace")
    print(text.rstrip())
    print(f"run     : {time.monotonic() - start:.0f} s, exit code {code}")

    counts = re.search(r"core outputs : (\d+) samples.*?(\d+) unknown\n"
                       r"ring_out     : (\d+) samples.*?(\d+) unknown", text)
    passed = code == 0 and counts is not None and "xprop_tb: PASS" in text
    if counts is None:
        return passed, "no summary from the testbench"
    core_samples, core_unknown, ring_samples, ring_unknown = (int(value) for value in counts.groups())
    return passed, (f"{core_unknown} of {core_samples} core and {ring_unknown} of {ring_samples} "
                    f"ring samples unknown")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of kvd_top in Icarus Verilog.")
    parser.add_argument("--fault", type=Path, help="patch applied to the scratch copy before compiling")
    parser.add_argument("--work", type=Path, default=REPO_ROOT / "build" / "checks" / "xprop",
                        help="scratch folder, emptied first")
    arguments = parser.parse_args()

    # A fault that cannot be planted exits with 2, so that a run meant to fail
    # on the fault cannot pass without it.
    try:
        passed, detail = check(arguments)
    except setup.FaultError as error:
        print(f"xprop_check: FAIL, {error}")
        return 2
    except CheckError as error:
        passed, detail = False, str(error)
    print(f"xprop_check: {'PASS' if passed else 'FAIL'}, {detail}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
