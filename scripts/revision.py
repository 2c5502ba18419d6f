# Source revision of a generated record

import subprocess

from simcheck import ROOT


def revision():
    """Commit of the work tree, with "-dirty" when a tracked file differs from it, or None outside git.

    The run records under runs/ are left out of that comparison, because a recording sign-off run rewrites
    runs/signoff.csv in the checkout that it judges, and the records are written from that checkout.
    """
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                                capture_output=True, text=True)
    except OSError:
        return None
    if commit.returncode != 0 or status.returncode != 0:
        return None
    changed = [line[3:] for line in status.stdout.splitlines() if line.strip()]
    changed = [path for path in changed if not path.startswith("runs/")]
    return commit.stdout.strip() + ("-dirty" if changed else "")
