"""Fails when a hand-off view is missing or was written before its inputs last changed."""

import argparse
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"handoff: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sum", nargs="+", action="append", default=[], metavar="FILE",
                        help="a content sum of make views, then the inputs that it sums")
    parser.add_argument("--view", nargs="+", action="append", default=[], metavar="FILE",
                        help="a view, then the sums and files that it is written from")
    args = parser.parse_args()
    if not args.sum or not args.view:
        fail("no sums or no views given")

    # Sums against the inputs as they are now
    # make views keeps each sum as sha256sum prints it, with /dev/null last.
    for record, *inputs in args.sum:
        record = Path(record)
        if not record.is_file():
            fail(f"{record} is missing, so make views has not run on these inputs")
        for name in inputs:
            if not Path(name).is_file():
                fail(f"{name} is missing, so the views cannot be judged current")
        run = subprocess.run(["sha256sum", *inputs, "/dev/null"], capture_output=True, text=True)
        if run.returncode != 0:
            fail(f"sha256sum stopped (exit {run.returncode}): {run.stderr.strip()}")
        if run.stdout != record.read_text():
            changed = [line.split(None, 1)[1] for line in run.stdout.splitlines()
                       if line not in record.read_text().splitlines()]
            fail(f"{', '.join(changed) or 'the list of inputs'} changed since make views wrote {record}, "
                 "so the views are stale")

    # Each view newer than what it is written from
    for view, *sources in args.view:
        view = Path(view)
        if not view.is_file():
            fail(f"{view} is missing (make views writes it)")
        for source in map(Path, sources):
            if not source.is_file():
                fail(f"{source} is missing, so {view.name} cannot be judged current")
            if view.stat().st_mtime_ns <= source.stat().st_mtime_ns:
                fail(f"{view} is older than {source}, so it is stale (make views writes it again)")
    print(f"handoff: {len(args.view)} views newer than their inputs, "
          f"{len(args.sum)} sums equal to their inputs' contents")


if __name__ == "__main__":
    main()
