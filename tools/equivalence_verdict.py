#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equivalence_verdict.py  Verdict of an eqcheck report
# ----------------------------------------------------------------------------

"""Print the verdict of an eqcheck report.json as equal, different,
undecided or error, and exit 0 only if it is one of the accepted words.

    equivalence_verdict.py REPORT [ACCEPTED ...]

eqcheck ends a search without an answer, a run killed by a signal and an
internal error alike as INCONCLUSIVE with exit code 2, and a run that never
ends leaves the report it wrote at the start, with no exit code.  Only the
reasons of a search that ran out of ideas or budget count as undecided.
"""

import json
import sys

UNDECIDED_REASONS = {"no-proof", "budget-exhausted"}


def verdict(report):
    code = report.get("exit_code")
    name = report.get("verdict")
    differences = report.get("comparison", {}).get("differences_found", 0)
    reasons = {reason.get("code") for reason in report.get("reasons", [])}
    if code == 0 and name == "EQUIVALENT" and not differences:
        return "equal"
    if code == 1 or differences:
        return "different"
    if code == 2 and name == "INCONCLUSIVE" and reasons and reasons <= UNDECIDED_REASONS:
        return "undecided"
    return "error"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    path, accepted = sys.argv[1], sys.argv[2:]

    try:
        with open(path) as file:
            report = json.load(file)
        word = verdict(report)
    except (OSError, ValueError, AttributeError) as error:
        print(f"equivalence: error, no readable report ({error})")
        sys.exit(1)

    why = report.get("why", "")
    resources = report.get("resources", {})
    budgets = report.get("budgets", {})
    spent = ""
    if resources.get("wall_s") is not None and budgets.get("wall_s") is not None:
        spent = f" after {resources['wall_s']:.0f} s of {budgets['wall_s']} s"
    codes = ", ".join(str(reason.get("code")) for reason in report.get("reasons", []))
    print(f"equivalence: {word}{spent} (eqcheck {report.get('verdict')}, "
          f"exit {report.get('exit_code')}, {codes or 'no reason'}: {why})")
    sys.exit(0 if word in accepted else 1)


if __name__ == "__main__":
    main()
