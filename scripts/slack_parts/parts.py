#!/usr/bin/env python3
import argparse
import statistics
import sys

SKIPPED_ROLES = ("recovery", "clock gating setup")


# ENDPOINT SLACK
# Sign-off's table holds 'slack max ROLE AT_PORT NS END START' among rows of
# other kinds. The sessions of time_endpoints.tcl write 'END ROLE PS'.
def read_slacks(path):
    slacks = {}
    own = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if own is None:
                own = len(fields) == 3 and fields[0] != "slack"
            if own:
                end, role, value = fields[0], fields[1], float(fields[2])
            elif len(fields) == 7 and fields[0] == "slack" and fields[1] == "max":
                end, role, value = fields[5], fields[2], 1000.0 * float(fields[4])
            else:
                continue
            if role in SKIPPED_ROLES or "hold" in role or "removal" in role:
                continue
            end = end.replace("\\", "")
            slacks[end] = min(value, slacks.get(end, value))
    if not slacks:
        sys.exit(f"{path} holds no setup endpoint")
    return slacks


def read_sinks(path):
    sinks = {}
    with open(path) as handle:
        for line in handle:
            name, kind, late, early = line.rstrip("\n").split("\t")[:4]
            sinks[name] = (kind, float(late), float(early))
    return sinks


# SINK LATENCIES
# From the sink arrivals of a routed session: each sink at its own
# insertion, and each sink at the mean of its kind. Kinds may come from
# another session's file, such as the placed database's. The core clock
# takes the mean register, and the other clocks the mean of their registers.
def latencies(args):
    sinks = read_sinks(args.sinks)
    kinds = {name: kind for name, (kind, _, _) in read_sinks(args.kinds).items()} if args.kinds else {}
    groups = {}
    for name, (kind, late, early) in sinks.items():
        kind = kinds.get(name, "register" if kind == "port_register" else kind)
        groups.setdefault(kind, []).append((name, late, early))
    means = {kind: (statistics.mean(item[1] for item in items), statistics.mean(item[2] for item in items))
             for kind, items in groups.items()}
    clocks = [(args.clock, *means["register"])]
    clocks += [(clock, *means["other_register"]) for clock in args.other_clock]
    for path, own in ((args.actual, True), (args.means, False)):
        with open(path, "w") as out:
            for kind, items in groups.items():
                for name, late, early in items:
                    if not own:
                        late, early = means[kind]
                    out.write(f"{name}\t{kind}\t{late:.3f}\t{early:.3f}\n")
            for clock, late, early in clocks:
                out.write(f"{clock}\tclock\t{late:.3f}\t{early:.3f}\n")
    for kind, (late, early) in sorted(means.items()):
        print(f"{kind}: {len(groups[kind])} sinks, late {late:.1f} ps, early {early:.1f} ps ({early / late:.3f})")


# PARTS
# Each part is the slack difference of two neighbours in the chain, on the
# worst sign-off endpoints. The chain runs from the stage to sign-off, so
# the parts add up to the stage's excess.
def parts(args):
    signoff = read_slacks(args.signoff)
    worst = sorted(signoff, key=signoff.get)[:args.count]
    chain = [item.partition("=") for item in args.chain] + [("signoff", "=", args.signoff)]
    tables = [(name, read_slacks(path) if name != "signoff" else signoff) for name, _, path in chain]
    for name, table in tables:
        missing = [end for end in worst if end not in table]
        if missing:
            sys.exit(f"{name}: {len(missing)} of the worst endpoints are not timed, for example {missing[0]}")

    def summary(values):
        values = sorted(values)
        return (f"median {statistics.median(values):7.1f} 99th {values[int(0.99 * (len(values) - 1))]:7.1f} "
                f"worst {values[-1]:7.1f}")

    total = {end: tables[0][1][end] - signoff[end] for end in worst}
    print(f"{tables[0][0]} against sign-off: {summary(total.values())}")
    steps = list(zip(tables, tables[1:]))
    for (upper, upper_table), (lower, lower_table) in steps:
        print(f"  {upper} - {lower}: {summary(upper_table[end] - lower_table[end] for end in worst)}")
    print("worst endpoints: excess, then each part")
    for end in sorted(worst, key=total.get, reverse=True)[:args.show]:
        values = " ".join(f"{upper_table[end] - lower_table[end]:6.1f}" for (_, upper_table), (_, lower_table) in steps)
        print(f"  {total[end]:6.1f} | {values} | {end}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    latency = commands.add_parser("latencies")
    latency.add_argument("--sinks", required=True, help="sink arrivals of a routed, propagated session")
    latency.add_argument("--kinds", help="sink arrivals of another session, for the kinds")
    latency.add_argument("--actual", required=True)
    latency.add_argument("--means", required=True)
    latency.add_argument("--clock", required=True, help="the core clock")
    latency.add_argument("--other-clock", action="append", default=[])
    compare = commands.add_parser("parts")
    compare.add_argument("--signoff", required=True)
    compare.add_argument("--chain", nargs="+", required=True, help="NAME=TSV from the stage towards sign-off")
    compare.add_argument("--count", type=int, default=1000)
    compare.add_argument("--show", type=int, default=10)
    args = parser.parse_args()
    latencies(args) if args.command == "latencies" else parts(args)


main()
