#!/usr/bin/env python3
"""Counts one step log against the listed misses.

usage: tally.py LIST LOG EXIT_CODE [PREFIX]
       tally.py --self-test LIST CASE_DIR
"""
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^(?:[A-Za-z]+: )?(\d+) passed, (\d+) failed")
CHECK = r"[a-z0-9_]+(?:=\d+)?"
FAIL = re.compile(rf"^FAIL (?P<test>.+?)(?: \[(?P<checks>{CHECK}(?:,{CHECK})*)\])?(?: \((?P<reason>.*)\))?$")


def read_list(path):
    listed = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) not in (2, 3) or (len(words) == 3 and not words[2].isdigit()):
            raise ValueError(f"{path}:{number}: expected 'test check [limit]', got '{line}'")
        listed.setdefault(words[0], {})[words[1]] = int(words[2]) if len(words) == 3 else None
    return listed


# A check with a listed limit is waived only with its figure, at or below the limit.
def waived_check(check, allowed):
    name, _, figure = check.partition("=")
    if name not in allowed:
        return False
    limit = allowed[name]
    return limit is None or (figure != "" and int(figure) <= limit)


# A FAIL line is a listed miss only when it names its failed checks and every one of them is
# waived for its test. A line without check names (a crash, a time-out, a script's own failure)
# never is.
def judge(line, listed, prefix=""):
    match = FAIL.match(line)
    test = prefix + (match.group("test") if match else line[5:])
    checks = match.group("checks").split(",") if match and match.group("checks") else []
    shown = f"{test} [{','.join(checks)}]" if checks else test
    if test not in listed:
        return False, shown
    if not checks:
        return False, f"{shown} (no check names)"
    refused = []
    for check in checks:
        name = check.partition("=")[0]
        if name not in listed[test]:
            refused.append(f"{check} not listed")
        elif not waived_check(check, listed[test]):
            refused.append(f"{check} against {listed[test][name]} listed")
    if refused:
        return False, f"{shown} ({', '.join(refused)})"
    return True, shown


# Known misses are waived only when the step's result line counts exactly its FAIL lines, because
# a failure without a line of its own (a unit bench that stops early, say) could otherwise be
# covered by a listed miss.
def tally(lines, code, listed, prefix=""):
    summary = None
    fails = []
    for line in lines:
        if SUMMARY.match(line):
            summary = line
        if line.startswith("FAIL "):
            fails.append(line)

    output = []
    if summary:
        passed, failed = map(int, SUMMARY.match(summary).groups())
        if code != 0 and failed == 0:
            failed = 1
            output.append(f"failed: exit {code} with no failure counted")
    else:
        passed, failed = (1, 0) if code == 0 else (0, 1)
        if code != 0:
            output.append(f"failed: exit {code} with no result line")

    judged = [judge(line, listed, prefix) for line in fails]
    known = sum(1 for waived, _ in judged if waived)
    if known and (not summary or len(fails) != failed):
        output.append(f"failed: {failed} failures against {len(fails)} FAIL lines, none waived")
        known = 0
        judged = [(False, shown) for _, shown in judged]
    for waived, shown in judged:
        output.append(("known miss: " if waived else "failed: ") + shown)
    output.append(f"{passed} passed, {failed - known} failed, {known} known")
    return output


def self_test(list_path, case_dir):
    listed = read_list(list_path)
    expect = re.compile(r"^# expect exit (\d+): (\d+ passed, \d+ failed, \d+ known)$")
    passed = failed = 0
    cases = sorted(Path(case_dir).glob("tally_*.log"))
    for case in cases:
        lines = case.read_text().splitlines()
        wanted = expect.match(lines[0]) if lines else None
        if not wanted:
            print(f"FAIL {case.stem} (first line is not '# expect exit N: ...')")
            failed += 1
            continue
        got = tally(lines[1:], int(wanted.group(1)), listed)
        if got[-1] == wanted.group(2):
            print(f"PASS {case.stem} ({got[-1]})")
            passed += 1
        else:
            print(f"FAIL {case.stem} (got '{got[-1]}', expected '{wanted.group(2)}')")
            print("\n".join("  " + line for line in got[:-1]))
            failed += 1
    if not cases:
        print(f"FAIL tally_cases (none in {case_dir})")
        failed += 1

    try:
        read_list(Path(case_dir) / "tally_list_bad.txt")
        verdict = "FAIL tally_list_bad (accepted)"
    except ValueError as error:
        verdict = f"PASS tally_list_bad ({error})"
    except OSError as error:
        verdict = f"FAIL tally_list_bad ({error})"
    print(verdict)
    passed += verdict.startswith("PASS")
    failed += verdict.startswith("FAIL")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main(argv):
    if len(argv) == 4 and argv[1] == "--self-test":
        return self_test(argv[2], argv[3])
    if len(argv) not in (4, 5):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    listed = read_list(argv[1])
    lines = Path(argv[2]).read_text(errors="replace").splitlines()
    prefix = argv[4] if len(argv) == 5 else ""
    print("\n".join(tally(lines, int(argv[3]), listed, prefix)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
