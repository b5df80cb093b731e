#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# own_result.py
# One-line verdict of a project check from its log
# ----------------------------------------------------------------------------

"""Write the one-line summary of a check from its exit status and log."""

import argparse
import re
import sys


def result_line(path, prefix):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError:
        return None, []
    found = None
    for line in lines:
        match = re.match(rf"^{re.escape(prefix)}: (PASS|FAIL)\b\s*(.*)$", line)
        if match:
            found = (match.group(1), match.group(2))
    return found, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True, help="word before the colon of the result line")
    parser.add_argument("--status", type=int, required=True, help="exit status of the check")
    parser.add_argument("--log", required=True)
    parser.add_argument("--summary", required=True, help="file for the one-line summary")
    parser.add_argument("--expect-fail", metavar="REASON",
                        help="the input is bad: the check must fail with a log line matching REASON")
    args = parser.parse_args()

    found, lines = result_line(args.log, args.prefix)

    # A check passes only on exit 0 with a PASS line, so a missing log or
    # result line is a failure. A bad input must end non-zero with a FAIL
    # line and the expected reason, so that a crash does not count.
    if args.expect_fail is None:
        if found is None:
            last = next((line.strip() for line in reversed(lines) if line.strip()), "empty log")
            passed, detail = False, f"no result line (exit {args.status}), log ends: {last[:160]}"
        elif args.status != 0:
            passed, detail = False, f"{found[1]} (exit {args.status})" if found[0] == "PASS" else found[1]
        else:
            passed, detail = found[0] == "PASS", found[1]
    else:
        reason = next((line for line in lines if re.search(args.expect_fail, line)), None)
        if found is None or found[0] != "FAIL" or args.status == 0:
            passed, detail = False, f"bad input not caught (exit {args.status}, result {found})"
        elif reason is None:
            passed, detail = False, f"bad input failed without the reason /{args.expect_fail}/"
        else:
            passed, detail = True, f"bad input caught: {reason.strip()}"

    line = f"{'PASS' if passed else 'FAIL'} {detail}"
    with open(args.summary, "w") as handle:
        handle.write(line + "\n")
    print(f"{args.prefix}: {line}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
