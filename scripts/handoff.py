#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff.py
# Hand-off package of the views and sign-off reports
# ----------------------------------------------------------------------------

"""Copy the views and the sign-off reports into one folder with a manifest.

Every view and every report pattern must be found, every check named must
stand in the run's report.json, and the run must have judged the layout that
the views were written from: each input that report.json lists must still
have the hash recorded there. The checks are also written out as text, since
some (LVS among them) leave no report file of their own. The package is
written afresh, and is removed altogether when anything fails.
"""

import argparse
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def commit_of_tree():
    commit = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain").splitlines() if line]
    if changed:
        return f"{commit[:12]}+changes", f"{commit} with {len(changed)} files changed or added since"
    return commit[:12], commit


def read_run(folder, partial):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise HandoffError(f"no sign-off report {path}")
    with open(path) as stream:
        report = json.load(stream)
    for key in ("verdict", "not_run", "inputs", "checks"):
        if key not in report:
            raise HandoffError(f"{path} has no '{key}'")
    verdict = report["verdict"]
    if verdict == "PASS":
        pass
    elif verdict == "PARTIAL" and partial:
        pass
    elif verdict == "PARTIAL":
        raise HandoffError(f"the sign-off run in {folder} was not whole (not run: {', '.join(report['not_run'])})")
    else:
        raise HandoffError(f"the sign-off run in {folder} ended {verdict}")
    return report


def check_inputs(report, judged):
    """Every input that the run hashed must be unchanged, and the layout among them."""
    inputs = report["inputs"]
    changed = []
    for path, recorded in sorted(inputs.items()):
        if not os.path.isfile(path):
            changed.append(f"{path} (missing)")
        elif sha256(path) != recorded:
            changed.append(path)
    if changed:
        raise HandoffError(f"{len(changed)} inputs changed since the sign-off run, first {changed[0]}")
    unjudged = [path for path in judged if os.path.normpath(path) not in map(os.path.normpath, inputs)]
    if unjudged:
        raise HandoffError(f"the sign-off run did not read {', '.join(unjudged)}")


def check_summary(report, names):
    """Each named check with its items, notes and figures, as text."""
    lines = []
    for name in names:
        check = report["checks"].get(name)
        if check is None:
            raise HandoffError(f"the sign-off run has no check {name}")
        lines.append(f"{name}: {check['status']}, {check.get('seconds', 0):.0f} s")
        for item in check.get("items", []):
            lines.append(f"    {item['status']:<5} {item['name']}: {item['text']}")
        for note in check.get("notes", []):
            lines.append(f"    note: {note}")
        for figure, value in sorted(check.get("figures", {}).items()):
            lines.append(f"    figure {figure} = {value}")
        lines.append("")
    return "\n".join(lines)


def collect(arguments):
    short, commit = commit_of_tree()
    report = read_run(arguments.signoff, arguments.partial)
    check_inputs(report, arguments.judged)
    summary = check_summary(report, arguments.check)

    entries = []
    for view in arguments.view:
        if not os.path.isfile(view) or os.path.getsize(view) == 0:
            raise HandoffError(f"view {view} is missing or empty")
        entries.append((view, os.path.join("views", os.path.basename(view)), "views"))
    for made in arguments.made:
        target, _, path = made.partition("=")
        if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise HandoffError(f"file {path or made} of make {target} is missing or empty")
        entries.append((path, os.path.basename(path), target))
    for pattern in arguments.report:
        found = sorted(path for path in glob.glob(os.path.join(arguments.signoff, pattern)) if os.path.isfile(path))
        if not found:
            raise HandoffError(f"no sign-off report matches {pattern} in {arguments.signoff}")
        for path in found:
            entries.append((path, os.path.join("signoff", os.path.relpath(path, arguments.signoff)), "signoff"))

    staging = arguments.out + ".partial"
    shutil.rmtree(staging, ignore_errors=True)
    rows = []
    for source, name, target in entries:
        destination = os.path.join(staging, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copyfile(source, destination)
        rows.append((name, os.path.getsize(destination), sha256(destination), target))
    checks = os.path.join(staging, "signoff", "checks.txt")
    with open(checks, "w") as out:
        out.write(summary)
    rows.append((os.path.relpath(checks, staging), os.path.getsize(checks), sha256(checks), "signoff"))

    not_run = report["not_run"]
    with open(os.path.join(staging, "MANIFEST.txt"), "w") as out:
        out.write(f"# {arguments.block} hand-off package, written by make handoff\n")
        out.write(f"# commit {commit}\n")
        out.write(f"# sign-off {report.get('version', '?')}, verdict {report['verdict']}"
                  f"{', not run: ' + ', '.join(not_run) if not_run else ', every check run'}\n")
        width = max(len(row[0]) for row in rows)
        out.write(f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  {'target':<12}  commit\n")
        for name, size, digest, target in rows:
            out.write(f"{name:<{width}}  {size:>10}  {digest}  {target:<12}  {short}\n")

    shutil.rmtree(arguments.out, ignore_errors=True)
    os.replace(staging, arguments.out)
    total = sum(row[1] for row in rows)
    print(f"handoff: {len(rows)} files, {total / 1e6:.1f} MB, commit {short}, sign-off {report['verdict']}, in {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--out", required=True, help="package folder, written afresh")
    parser.add_argument("--signoff", required=True, help="folder of the last whole sign-off run")
    parser.add_argument("--view", action="append", default=[], help="view file, from make views")
    parser.add_argument("--made", action="append", default=[], help="TARGET=FILE, another file and the target that made it")
    parser.add_argument("--report", action="append", default=[], help="report pattern within the sign-off folder")
    parser.add_argument("--check", action="append", default=[], help="sign-off check whose items the package lists")
    parser.add_argument("--judged", nargs="+", default=[], help="layout files that the sign-off run must have read")
    parser.add_argument("--partial", action="store_true", help="accept a run that left checks out, and say so")
    arguments = parser.parse_args()

    try:
        collect(arguments)
    except (HandoffError, OSError, ValueError, KeyError) as error:
        shutil.rmtree(arguments.out, ignore_errors=True)
        shutil.rmtree(arguments.out + ".partial", ignore_errors=True)
        print(f"handoff: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
