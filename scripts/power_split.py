#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_split.py  Power by group, floor and ceiling of both levels
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import target_check as target
from target_check import REPO_ROOT, CannotRun

sys.path.insert(0, str(REPO_ROOT / "model"))
import gen_vectors  # noqa: E402

TILES     = 8
PERIOD_NS = 1.111
LEVELS    = ("kvd_tile", "kvd_top")
RUNS      = ("workload", "virus", "constant")
GROUPS    = ("clock", "sequential", "combinational")
TIMEOUT   = 3600

# Every bench run on the workload's activity, the virus's and the
# constant operands', and the two stand-in activities on the workload's
CASES = [(run, "bench") for run in RUNS] + [("workload", "zero"), ("workload", "toggle")]


# ==================================================================
# Constant operands
# ==================================================================

def constant_runs(out):
    """Power check runs of both levels with the virus data replaced by constant operands."""
    copy = out / "constant_copy"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for entry in REPO_ROOT.iterdir():
        if entry.name in (".git", "build"):
            continue
        if entry.is_dir():
            shutil.copytree(entry, copy / entry.name, symlinks=True)
        else:
            shutil.copy2(entry, copy / entry.name)
    (copy / "build").symlink_to((REPO_ROOT / "build").resolve())

    # The bench's virus run reads its data from tb/data/virus
    files = gen_vectors.case_files(gen_vectors.case_constant(gen_vectors.COLUMNS), gen_vectors.COLUMNS)
    for name, lines in files.items():
        (copy / "tb" / "data" / "virus" / name).write_text(gen_vectors.HEADER + "".join(lines))

    for level in LEVELS:
        folder = (out / f"{level}_constant").resolve()
        target.run_tool(["signoff", "run", f"signoff/{level}.toml", "--only", "power", "-j", "2", "--out", folder],
                        out / f"{level}_constant.log", TIMEOUT, cwd=copy)


# ==================================================================
# Groups
# ==================================================================

def split(level, run, variant, folder, out):
    """Group power in mW (clock, sequential, combinational, macro), each as (internal, switching, leakage, total)."""
    power = target.need(Path(folder) / "power" / "power.tcl", f"{level} {run} power script").parent
    activity = target.need(Path(folder) / "activity" / "activity.tcl", f"{level} {run} activity")
    environment = dict(os.environ, POWER_DIR=str(power.resolve()), ACTIVITY=str(activity.resolve()),
                       VARIANT=variant, PERIOD_NS=str(PERIOD_NS))
    log = out / f"{level}_{run}_{variant}.log"
    text = target.run_tool(["openroad", "-no_init", "-exit", REPO_ROOT / "scripts" / "power_split.tcl"],
                           log, TIMEOUT, env=environment)
    if "SCRIPT FINISHED" not in text:
        raise CannotRun(f"{log} does not end with SCRIPT FINISHED")
    groups = {}
    for line in text.splitlines():
        match = re.match(r"GROUP (\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$", line)
        if match:
            groups[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
    missing = [group for group in GROUPS + ("macro",) if group not in groups]
    if missing:
        raise CannotRun(f"{log} gives no group {', '.join(missing)}")
    return groups


def cells(groups):
    return sum(groups[group][3] for group in GROUPS)


def report(folders, out, jobs):
    with ThreadPoolExecutor(jobs) as pool:
        futures = {(level, run, variant): pool.submit(split, level, run, variant, folders[level][run], out)
                   for level in LEVELS for run, variant in CASES}
        results = {key: future.result() for key, future in futures.items()}

    for level in LEVELS:
        print(f"\n{level}: standard-cell power in mW, internal + switching + leakage")
        print(f"{'activity':20s} {'clock':>9s} {'sequential':>11s} {'combin.':>9s} {'leakage':>9s} {'total':>9s}")
        for run, variant in CASES:
            groups = results[(level, run, variant)]
            leakage = sum(groups[group][2] for group in GROUPS)
            print(f"{run + ' ' + variant:20s} {groups['clock'][3]:9.3f} {groups['sequential'][3]:11.3f} "
                  f"{groups['combinational'][3]:9.3f} {leakage:9.3f} {cells(groups):9.3f}")
        workload = cells(results[(level, "workload", "bench")])
        floor = results[(level, "workload", "zero")]
        print(f"ratio virus/workload {cells(results[(level, 'virus', 'bench')]) / workload:.3f}, "
              f"ceiling {cells(results[(level, 'workload', 'toggle')]) / workload:.3f}; floor {cells(floor):.3f} mW "
              f"({100 * cells(floor) / workload:.1f}% of the workload): clock buffers and gates {floor['clock'][0]:.3f}, "
              f"clock wires and pins {floor['clock'][1]:.3f}, flip-flop clock pins {floor['sequential'][3]:.3f}")

    def engine(run, variant):
        return cells(results[("kvd_top", run, variant)]) + TILES * cells(results[("kvd_tile", run, variant)])
    print(f"\nengine: workload {engine('workload', 'bench'):.3f} mW, virus {engine('virus', 'bench'):.3f} mW, "
          f"ratio {engine('virus', 'bench') / engine('workload', 'bench'):.3f}, "
          f"ceiling {engine('workload', 'toggle') / engine('workload', 'bench'):.3f}")


def main():
    parser = argparse.ArgumentParser(description="Power by group of both levels, with the floor and the ceiling.")
    parser.add_argument("--out", type=Path, default=REPO_ROOT / "build" / "power_split")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--keep-constant", action="store_true",
                        help="take the constant-operand runs already in --out instead of running them again")
    for level in ("tile", "top"):
        parser.add_argument(f"--{level}-virus", type=Path, required=True)
        parser.add_argument(f"--{level}-workload", type=Path, required=True)
    arguments = parser.parse_args()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    try:
        if not arguments.keep_constant:
            constant_runs(out)
        folders = {}
        for level, name in zip(LEVELS, ("tile", "top")):
            folders[level] = {"virus": getattr(arguments, f"{name}_virus"),
                              "workload": getattr(arguments, f"{name}_workload"),
                              "constant": out / f"{level}_constant"}
        report(folders, out, arguments.jobs)
    except CannotRun as error:
        print(f"FAIL  cannot run: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
