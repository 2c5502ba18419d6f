# Source revision of a generated record

import subprocess

from simcheck import ROOT


def revision():
    """Commit of the work tree, with "-dirty" when a tracked file differs from it, or None outside git."""
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                                capture_output=True, text=True)
    except OSError:
        return None
    if commit.returncode != 0 or status.returncode != 0:
        return None
    return commit.stdout.strip() + ("-dirty" if status.stdout.strip() else "")
