# ==============================================================================
# checklib.py
# Verdicts and pending rows for the project's own checks
# ==============================================================================

import sys
from pathlib import Path

PENDING_FILE = Path(__file__).resolve().parent.parent / "signoff" / "pending"


def pending_rows(path=PENDING_FILE):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        rows[key] = reason.strip()
    return rows


class Verdict:
    """Collects the items of one check and prints one closing line."""

    # A self-test case takes no pending rows, since a row of the project's
    # own would turn the case's expected failure into an open item.
    def __init__(self, name, use_pending=True):
        self.name = name
        self.failed = []
        self.opened = []
        self.passed = 0
        self.pending = pending_rows() if use_pending else {}

    def item(self, key, ok, detail):
        # Own keys carry no colon, so they never collide with the sign-off tool's rows
        if ":" in key:
            raise ValueError(f"own check key {key} must not contain a colon")
        if key in self.pending and ok:
            self.failed.append(key)
            print(f"FAIL {key}: passes now, remove its row from signoff/pending ({detail})")
        elif ok:
            self.passed += 1
            print(f"pass {key}: {detail}")
        elif key in self.pending:
            self.opened.append(key)
            print(f"OPEN {key}: {detail} (pending: {self.pending[key]})")
        else:
            self.failed.append(key)
            print(f"FAIL {key}: {detail}")

    def error(self, message):
        print(f"FAIL {self.name}: {message}")
        print(f"{self.name}: cannot run")
        sys.exit(1)

    def finish(self):
        total = self.passed + len(self.failed) + len(self.opened)
        if total == 0:
            self.error("no item was checked")
        if self.opened:
            print(f"{self.name}: {len(self.opened)} open on signoff/pending")
        print(f"{self.name}: {self.passed} passed, {len(self.failed)} failed")
        sys.exit(1 if self.failed else 0)
