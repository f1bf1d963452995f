"""Open items of the project's own checks, a row each in signoff/pending.

A row 'CHECK  reason' holds open a failure of the own check CHECK, the check's make target. Where the
check names its items (the floorplan and outline checks, the clock checks), the reason starts with the
item's name and holds open that item only; elsewhere it holds open the whole check. A row under which
nothing fails fails the check. Rows whose key has a colon are the sign-off's and are skipped; any
other line that is not such a row stops the check.

As a wrapper of a check that names no items:
    python3 scripts/pending.py --pending signoff/pending --check NAME -- COMMAND ...
    python3 scripts/pending.py --pending signoff/pending --check NAME --status N
The first runs the check, the second judges the exit status of a check that was run already. Exit
status 1 is a failure, which a row holds open; any other non-zero status means that the check could
not run, and no row holds that open.
"""

import argparse
import os
import re
import subprocess
import sys

OWN_KEY = re.compile(r"[A-Za-z0-9_]+")


class PendingError(Exception):
    pass


def rows(path, check):
    """The reasons of the rows for check. A missing file holds no row; a garbled one is an error."""
    if not path or not os.path.exists(path):
        return []
    found = []
    for number, line in enumerate(open(path), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        if not OWN_KEY.fullmatch(words[0]) or len(words) < 2 or len(words[1].split()) < 3:
            raise PendingError(f"{path}:{number}: unparsed line {line.strip()!r}: a row of an own check is "
                               f"its make target and a reason of three words or more")
        if words[0] == check:
            found.append(words[1].strip())
    return found


def settle(path, check, failed, items=None, say="pending:"):
    """Print the open items and the rows that stand under nothing; return the items that fail the check.

    failed lists the failing items, items every item that a row may name; with items None the check
    is judged whole, and failed is [check] or [].
    """
    held = {}
    for reason in rows(path, check):
        item = check if items is None else reason.split()[0]
        if items is not None and item not in items:
            raise PendingError(f"{path}: the row {check} {reason.split()[0]} names no item of {check} "
                               f"({', '.join(items)})")
        if item in held:
            raise PendingError(f"{path}: two rows for {check}" + ("" if items is None else f" {item}"))
        held[item] = reason
    failed = list(dict.fromkeys(failed))
    for name in failed:
        if name in held:
            print(f"{say} OPEN {check}  {held[name]}", flush=True)
    stale = [name for name in held if name not in failed]
    for name in stale:
        print(f"{say} {name} passed, but {path} still holds its row {check}  {held[name]}", flush=True)
    return [name for name in failed if name not in held] + stale


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pending", required=True, help="the list of open items (signoff/pending)")
    parser.add_argument("--check", required=True, help="the own check's make target")
    parser.add_argument("--status", type=int, help="exit status of the check, run already")
    # The check's command follows the first --, and may hold -- of its own
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args, command = parser.parse_args(argv[:split]), argv[split + 1:]
    if (args.status is None) == (not command):
        parser.error("give the check's command after --, or --status")
    say = "pending:"
    try:
        rows(args.pending, args.check)
    except PendingError as error:
        print(f"{say} FAIL {args.check}: {error}", flush=True)
        return 2
    status = args.status
    if status is None:
        status = subprocess.run(command).returncode
    if status not in (0, 1):
        print(f"{say} {args.check} could not run (exit {status}); no row holds that open", flush=True)
        return status if status > 0 else 2
    failing = settle(args.pending, args.check, [args.check] if status else [], say=say)
    if failing:
        return 1
    if status:
        print(f"{say} {args.check} failed and stays open under its row in {args.pending}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
