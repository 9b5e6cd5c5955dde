#!/usr/bin/env python3
import argparse
import re
import statistics

from figures import CannotRun, figure, run, verdict

WORST_COUNT = 1000
MAX_OPTIMISM_PS = 25.0
SETUP_ROLES = ("recovery", "clock gating setup")


def plain(name):
    return name.replace("\\", "")


# ENDPOINT SLACK
# Sign-off's own table holds 'slack max ROLE AT_PORT NS END START' among rows
# of other kinds. The stage runs write 'END ROLE PS' and nothing else.
def read_slacks(path):
    slacks = {}
    own = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if own is None:
                own = len(fields) == 3 and fields[0] != "slack"
            try:
                if own:
                    if len(fields) != 3:
                        raise ValueError
                    end, role, value = fields[0], fields[1], float(fields[2])
                elif fields[0] == "slack":
                    if len(fields) != 7:
                        raise ValueError
                    if fields[1] != "max":
                        continue
                    end, role, value = fields[5], fields[2], 1000.0 * float(fields[4])
                else:
                    continue
            except ValueError:
                raise CannotRun(f"unreadable line {number} in {path}: {line.strip()[:100]}")
            if role in SETUP_ROLES or "hold" in role or "removal" in role:
                continue
            end = plain(end)
            slacks[end] = min(value, slacks.get(end, value))
    if not slacks:
        raise CannotRun(f"{path} holds no setup endpoint")
    return slacks


def stage_margins(path):
    with open(path) as handle:
        found = dict(re.findall(r"^set tech_setup_margin\((\w+)\)\s+([-\d.]+)", handle.read(), re.M))
    return {stage: float(value) for stage, value in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv at the slow corner, or an own route run")
    parser.add_argument("--stage", action="append", required=True, help="NAME=TSV of endpoint slack at that stage")
    parser.add_argument("--tech-vars", required=True, help="the technology set-up with the stage margins")
    parser.add_argument("--count", type=int, default=WORST_COUNT)
    args = parser.parse_args()

    signoff = read_slacks(args.signoff)
    margins = stage_margins(args.tech_vars)
    worst = sorted(signoff, key=signoff.get)[:args.count]
    print(f"sign-off: {len(signoff)} setup endpoints, the {len(worst)} worst from "
          f"{signoff[worst[0]]:.1f} to {signoff[worst[-1]]:.1f} ps")
    if len(worst) < args.count:
        print(f"note: the design has fewer than {args.count} setup endpoints")

    misses = []
    for item in args.stage:
        stage, _, path = item.partition("=")
        if stage not in margins:
            raise CannotRun(f"{args.tech_vars} gives no setup margin for stage {stage}")
        slacks = read_slacks(path)
        missing = [end for end in worst if end not in slacks]
        if missing:
            raise CannotRun(f"{stage}: {len(missing)} of the worst endpoints are not timed at this stage, "
                            f"for example {missing[0]}")

        # A positive optimism means the stage, with its margin, promised more
        # slack than sign-off found.
        optimism = sorted(slacks[end] - margins[stage] - signoff[end] for end in worst)
        worst_end = max(worst, key=lambda end: slacks[end] - signoff[end])
        print(f"{stage}: margin {margins[stage]:.0f} ps, optimism median {statistics.median(optimism):.1f} ps, "
              f"99th percentile {optimism[int(0.99 * (len(optimism) - 1))]:.1f} ps, worst {optimism[-1]:.1f} ps "
              f"at {worst_end} ({slacks[worst_end]:.1f} ps at the stage, {signoff[worst_end]:.1f} ps at sign-off)")
        figure(f"slack_optimism_ps_{stage}", optimism[-1])
        if optimism[-1] > MAX_OPTIMISM_PS:
            over = sum(1 for value in optimism if value > MAX_OPTIMISM_PS)
            misses.append(f"slack_optimism_ps_{stage} {optimism[-1]:.1f} over {MAX_OPTIMISM_PS:.0f} "
                          f"({over} of {len(worst)} endpoints)")
    return verdict("slack_compare", misses)


run("slack_compare", main)
