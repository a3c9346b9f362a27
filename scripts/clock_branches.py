#!/usr/bin/env python3
"""Our clock arrivals against sign-off's, branch by branch."""

import argparse
import collections
import statistics
import sys


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if value != value or abs(value) == float("inf"):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def read_signoff(path):
    sinks = {}
    ended = False
    with open(path, encoding="utf-8") as facts:
        for line_number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if fields[0] == "end":
                ended = True
            if fields[0] != "sink":
                continue
            if len(fields) != 4:
                raise InputError(f"{where}: a sink row has {len(fields)} fields, not 4")
            _, clock, pin, latency = fields
            if (clock, pin) in sinks:
                raise InputError(f"{where}: {pin} of {clock} is listed twice")
            sinks[(clock, pin)] = number(latency, where)
    if not ended:
        raise InputError(f"{path}: no end row, so the file is cut short")
    if not sinks:
        raise InputError(f"{path}: no sink rows")
    return sinks


def read_ours(path):
    sinks = {}
    places = {}
    with open(path, encoding="utf-8") as arrivals:
        for line_number, line in enumerate(arrivals, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] != "sink":
                raise InputError(f"{where}: expected 'sink clock pin latency net region', got '{line.strip()}'")
            _, clock, pin, latency, net, region = fields
            if (clock, pin) in sinks:
                raise InputError(f"{where}: {pin} of {clock} is listed twice")
            sinks[(clock, pin)] = number(latency, where)
            places[(clock, pin)] = (net, region)
    if not sinks:
        raise InputError(f"{path}: no sinks")
    return sinks, places


def skew_ps(latencies):
    return 1000.0 * (max(latencies) - min(latencies))


def groups(keys, differences, places, index):
    found = collections.defaultdict(list)
    for key in keys:
        found[(key[0], places[key][index])].append(differences[key])
    return found


def worst(values):
    return max(values, key=abs)


def print_groups(title, found, count):
    ranked = sorted(found.items(), key=lambda item: -abs(worst(item[1])))
    if count is not None:
        ranked = ranked[:count]
    print(f"\n{title}")
    print(f"{'clock':<8} {'sinks':>6} {'mean ps':>8} {'worst ps':>9}  name")
    for (clock, name), values in ranked:
        print(f"{clock:<8} {len(values):>6} {statistics.mean(values):>+8.2f} {worst(values):>+9.2f}  {name}")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="A branch is the leaf net above a sink. Exits 1 when a branch is off by more than the threshold "
               "or a sink is missing on either side, and 2 when an input cannot be read.")
    parser.add_argument("signoff", help="sign-off's timing facts (sta.tsv) of one corner and mode")
    parser.add_argument("ours", help="our arrivals of the same corner and mode")
    parser.add_argument("--threshold", type=float, default=2.0, help="largest branch difference allowed, ps (2)")
    parser.add_argument("--clock", action="append", help="compare this clock only; may be repeated")
    parser.add_argument("--worst", type=int, default=10, help="branches listed, worst first (10)")
    parser.add_argument("--all", action="store_true", help="list every branch")
    parser.add_argument("--regions", action="store_true", help="also list the tap regions")
    options = parser.parse_args()

    try:
        signoff = read_signoff(options.signoff)
        ours, places = read_ours(options.ours)
    except (OSError, UnicodeDecodeError, InputError) as error:
        print(f"clock_branches: cannot run: {error}")
        return 2

    clocks = set(options.clock) if options.clock else {key[0] for key in signoff} | {key[0] for key in ours}
    signoff = {key: value for key, value in signoff.items() if key[0] in clocks}
    ours = {key: value for key, value in ours.items() if key[0] in clocks}
    if not signoff and not ours:
        print(f"clock_branches: cannot run: no sink of {', '.join(sorted(clocks))} on either side")
        return 2

    status = 0
    only_signoff = sorted(set(signoff) - set(ours))
    only_ours = sorted(set(ours) - set(signoff))
    for side, missing in (("our", only_signoff), ("sign-off's", only_ours)):
        if missing:
            status = 1
            print(f"clock_branches: FAIL {len(missing)} sinks missing from {side} file, first {missing[0][1]} ({missing[0][0]})")

    common = sorted(set(signoff) & set(ours))
    if not common:
        print("clock_branches: FAIL no sink is on both sides")
        return 1
    differences = {key: 1000.0 * (ours[key] - signoff[key]) for key in common}
    branches = groups(common, differences, places, 0)
    regions = groups(common, differences, places, 1)

    # Summary by clock
    print(f"{'clock':<8} {'sinks':>6} {'branches':>8} {'mean ps':>8} {'worst ps':>9} {'over':>5}"
          f" {'skew sign-off':>14} {'skew ours':>10}")
    for clock in sorted({key[0] for key in common}):
        keys = [key for key in common if key[0] == clock]
        own = {name: values for (owner, name), values in branches.items() if owner == clock}
        worst_branch = worst([worst(values) for values in own.values()])
        over = sum(abs(worst(values)) > options.threshold for values in own.values())
        print(f"{clock:<8} {len(keys):>6} {len(own):>8} {statistics.mean(differences[key] for key in keys):>+8.2f}"
              f" {worst_branch:>+9.2f} {over:>5} {skew_ps([signoff[key] for key in keys]):>14.2f}"
              f" {skew_ps([ours[key] for key in keys]):>10.2f}")
        if over:
            status = 1

    print_groups("Branches (leaf nets), worst first", branches, None if options.all else options.worst)
    if options.regions:
        print_groups("Tap regions", regions, None)

    means = [statistics.mean(values) for values in branches.values()]
    print(f"\n{len(branches)} branches: branch means {min(means):+.2f} to {max(means):+.2f} ps, "
          f"sinks {min(differences.values()):+.2f} to {max(differences.values()):+.2f} ps (ours less sign-off's)")
    over = [name for (clock, name), values in branches.items() if abs(worst(values)) > options.threshold]
    if over:
        print(f"clock_branches: FAIL {len(over)} branches differ by more than {options.threshold:g} ps")
    elif status == 0:
        print(f"clock_branches: PASS every branch within {options.threshold:g} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
