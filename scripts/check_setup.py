# ------------------------------------------------------------------
# check_setup.py  Scratch copies and tool runs for simulation checks
# ------------------------------------------------------------------

import shutil
import subprocess
from pathlib import Path

REPO_ROOT = Path(__file__).resolve().parent.parent


class CheckError(Exception):
    pass


def require_tools(*names):
    paths = {}
    for name in names:
        path = shutil.which(name)
        if path is None:
            raise CheckError(f"{name} not found on PATH")
        paths[name] = path
    return paths


def fresh_copy(work, paths):
    """Copy repository paths into an emptied work folder, keeping their layout."""
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for relative in paths:
        source = REPO_ROOT / relative
        target = work / relative
        if not source.exists():
            raise CheckError(f"missing {relative}")
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)


class FaultError(CheckError):
    """A fault patch that is missing or does not apply."""


def apply_fault(work, patch):
    # Paths in the patch start with a/ and b/, as in the repository.
    patch = patch.resolve()
    if not patch.is_file():
        raise FaultError(f"fault patch {patch} not found")
    require_tools("patch")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(work), "-i", str(patch)],
                            capture_output=True, text=True)
    print(result.stdout.rstrip())
    if result.returncode != 0:
        raise FaultError(f"fault patch does not apply: {result.stderr.strip() or result.stdout.strip()}")


def run_logged(command, log, timeout, cwd=REPO_ROOT):
    """Run a command with its output in a log file, and return the exit code."""
    print("$ " + " ".join(str(part) for part in command[:8]) + (" ..." if len(command) > 8 else ""))
    with open(log, "w") as stream:
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} passed its {timeout} s limit, see {log}")
    return result.returncode


def log_tail(log, count=15):
    lines = Path(log).read_text(errors="replace").splitlines()
    return "\n".join(lines[-count:])
