"""Result table and pending list of the own measurements"""

import os
import re

import check_layout

PLAIN_LANE = re.compile(r"\bu_lane_(\d+)/")


def lane_name(text):
    """A name of the flat sessions, with its lane as the design names it."""
    return PLAIN_LANE.sub(r"u_lane[\1]/", text)


class Results:
    """Targets of one script: each passes, fails, or stays open under its pending key.

    A target that passes under a pending key fails, as the sign-off command
    fails a row under which nothing fails. Rows of targets that a run does not
    judge are left alone.
    """

    def __init__(self, tool, pending_path):
        self.tool = tool
        self.pending = check_layout.read_pending(pending_path)
        self.rows = []
        self.failed = 0
        self.open = 0
        self.passed = 0
        if not os.path.exists(pending_path):
            self.progress(f"no pending list at {pending_path}")

    def progress(self, text):
        print(f"{self.tool}: {text}", flush=True)

    def judge(self, key, good, figure, limit, source, detail=""):
        """A measured target; a miss whose key is pending stays open, and a pass whose key is pending fails."""
        if good and key in self.pending:
            verdict = "FAIL"
            self.failed += 1
            self.progress(f"FAIL pending row {key} is no longer needed: the target passes ({figure}, limit {limit})")
            stale = f"pending row {key} is no longer needed, since the target passes; remove it"
            detail = f"{detail}; {stale}" if detail else stale
        elif good:
            verdict = "PASS"
            self.passed += 1
        elif key in self.pending:
            verdict = "PENDING"
            self.open += 1
            detail = f"{detail}; pending as {key}: {self.pending[key]}" if detail else f"pending as {key}: {self.pending[key]}"
        else:
            verdict = "FAIL"
            self.failed += 1
        self.rows.append((key, figure, limit, source, verdict, detail))

    def unreadable(self, key, source, reason):
        """A target that could not be measured fails, whatever the pending list says."""
        self.failed += 1
        self.rows.append((key, "-", "-", source, "FAIL", f"cannot measure: {reason}"))

    def finish(self):
        headings = ("Target", "Figure", "Limit", "Source", "Result")
        widths = [max(len(str(row[index])) for row in self.rows + [headings]) for index in range(len(headings))]
        line = "  ".join("-" * width for width in widths)
        print(line)
        print("  ".join(heading.ljust(width) for heading, width in zip(headings, widths)))
        print(line)
        for row in self.rows:
            print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
        print(line)
        for key, _, _, _, verdict, detail in self.rows:
            if detail:
                print(f"{verdict} {key}: {detail}")
        print(f"{self.tool}: {self.passed} passed, {self.failed} failed, {self.open} pending", flush=True)
        return 1 if self.failed or not self.rows else 0
