"""Port slacks of two timing runs, port group by port group.

compare_slacks.py REFERENCE CANDIDATE TOLERANCE_PS LABEL [--model PORT_PATTERN ...]
Fails when a port is missing on one side, constrained on one side only, or
off by more than the tolerance in setup or hold. With --model, the candidate
is a timing model: output hold is shown but not judged, since the model has
one clock-to-output arc, the late one, and the ports named after it are shown
only, since the SDC's exceptions bound them and a model cannot carry these.
"""
import fnmatch
import re
import sys
from collections import defaultdict

UNCONSTRAINED = 1e20


def slacks(path):
    found = {}
    for line in open(path):
        port, direction, setup, hold = line.split()
        found[port] = (direction, value(setup), value(hold))
    return found


def value(text):
    try:
        number = float(text)
    except ValueError:
        return None
    return None if abs(number) >= UNCONSTRAINED else number


reference_path, candidate_path, tolerance, label = sys.argv[1:5]
tolerance = float(tolerance)
model = "--model" in sys.argv
excepted = sys.argv[sys.argv.index("--model") + 1:] if model else []
reference = slacks(reference_path)
candidate = slacks(candidate_path)
failures = []
for port in sorted(set(reference) ^ set(candidate)):
    failures.append(f"{port}: only in {'the reference' if port in reference else 'the candidate'}")

groups = defaultdict(lambda: {"ports": 0, "direction": "", "setup": [None, None, 0.0], "hold": [None, None, 0.0]})
for port in sorted(set(reference) & set(candidate)):
    group = groups[re.sub(r"\[\d+\]$", "", port)]
    group["ports"] += 1
    group["direction"] = reference[port][0]
    if reference[port][0] != candidate[port][0]:
        failures.append(f"{port}: {reference[port][0]} against {candidate[port][0]}")
    shown_only = model and any(fnmatch.fnmatchcase(port, pattern) for pattern in excepted)
    group["judged"] = not shown_only
    for index, check in ((1, "setup"), (2, "hold")):
        ours, theirs = reference[port][index], candidate[port][index]
        worst = group[check]
        judged = not shown_only and not (model and check == "hold" and reference[port][0] == "output")
        if not judged:
            for place, number in ((0, ours), (1, theirs)):
                if number is not None:
                    worst[place] = number if worst[place] is None else min(worst[place], number)
            if ours is not None and theirs is not None:
                worst[2] = max(worst[2], abs(ours - theirs))
            continue
        if (ours is None) != (theirs is None):
            failures.append(f"{port}: {check} constrained in {'the reference' if theirs is None else 'the candidate'} only")
            continue
        if ours is None:
            continue
        worst[0] = ours if worst[0] is None else min(worst[0], ours)
        worst[1] = theirs if worst[1] is None else min(worst[1], theirs)
        worst[2] = max(worst[2], abs(ours - theirs))
        if abs(ours - theirs) > tolerance:
            failures.append(f"{port}: {check} slack {ours:.1f} against {theirs:.1f} ps")


def judgement(name, group):
    if not group.get("judged", True):
        return "no, bound by an exception"
    if model and group["direction"] == "output":
        return "setup only"
    return "yes"


def shown(number):
    return "-" if number is None else f"{number:.1f}"


print(f"{label}: worst slack in ps, reference / candidate, and the largest difference at one port")
print(f"{'group':<16}{'dir':<7}{'ports':>6}  {'setup':>18} {'diff':>6}  {'hold':>18} {'diff':>6}  judged")
for name, group in sorted(groups.items()):
    setup, hold = group["setup"], group["hold"]
    print(f"{name:<16}{group['direction']:<7}{group['ports']:>6}  "
          f"{shown(setup[0]):>8} / {shown(setup[1]):>7} {setup[2]:>6.1f}  "
          f"{shown(hold[0]):>8} / {shown(hold[1]):>7} {hold[2]:>6.1f}  "
          f"{judgement(name, group)}")
if failures:
    print(f"{label}: FAIL, {len(failures)} differences over {tolerance} ps or unmatched")
    for failure in failures[:40]:
        print("  " + failure)
    sys.exit(1)
print(f"{label}: PASS, {len(reference)} ports within {tolerance} ps")
