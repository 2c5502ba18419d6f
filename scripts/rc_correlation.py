#!/usr/bin/env python3
"""Wire parasitics against sign-off's extraction"""

import argparse
import os
import sys

ESTIMATES = ("placement", "grt")


class Failure(Exception):
    pass


def read_spef(path):
    """Each net's total capacitance (fF) and summed resistance (ohm)."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"no SPEF {path}")
    names = {}
    nets = {}
    scale = None
    ohms = None
    section = None
    net = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif head == "*R_UNIT":
                ohms = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                if scale is None or ohms is None:
                    raise Failure(f"{path}:{number}: net before *C_UNIT and *R_UNIT")
                name = names.get(words[1], words[1]).replace("\\", "")
                net = [float(words[2]) * scale, 0.0]
                nets[name] = net
                section = "net"
            elif net is not None and head in ("*CONN", "*CAP"):
                section = "net"
            elif net is not None and head == "*RES":
                section = "res"
            elif head == "*END":
                net = None
                section = None
            elif section == "map" and len(words) == 2 and head.startswith("*"):
                names[head] = words[1]
            elif section == "res":
                if len(words) != 4:
                    raise Failure(f"{path}:{number}: unread resistor line: {line.strip()}")
                net[1] += float(words[3]) * ohms
    if not nets:
        raise Failure(f"no nets in {path}")
    return nets


def read_timing(path):
    """Worst slack per scene, mean clock arrivals, and the listed paths by check and scene."""
    if not os.path.isfile(path):
        raise Failure(f"no timing file {path}")
    worst = {}
    clocks = {}
    paths = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if words[0] == "worst" and len(words) == 4:
                worst[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "clock" and len(words) == 4:
                clocks[(words[1], words[2])] = float(words[3])
            elif words[0] == "path" and len(words) == 7:
                check, scene, arrival, slack, endpoint, startpoint = words[1:]
                paths.setdefault((check, scene), []).append((endpoint, startpoint, float(arrival), float(slack)))
            else:
                raise Failure(f"{path}:{number}: unread line: {line.strip()}")
    if not worst or not paths or not clocks:
        raise Failure(f"no slack or clock arrival in {path}")
    return worst, clocks, paths


def percentile(values, share):
    ordered = sorted(values)
    return ordered[round(share * (len(ordered) - 1))]


def compare_nets(nets, reference):
    common = [name for name in reference if name in nets]
    if not common:
        raise Failure("no net in common with sign-off")
    cap = sum(nets[name][0] for name in common)
    reference_cap = sum(reference[name][0] for name in common)
    res = sum(nets[name][1] for name in common)
    reference_res = sum(reference[name][1] for name in common)
    ratios = [nets[name][0] / reference[name][0] for name in common if reference[name][0] >= 0.1]
    return {
        "nets": len(common),
        "missing": len(reference) - len(common),
        "cap_pf": cap / 1e3,
        "cap_pct": 100.0 * (cap / reference_cap - 1.0),
        "res_pct": 100.0 * (res / reference_res - 1.0),
        "spread": [percentile(ratios, share) for share in (0.01, 0.1, 0.5, 0.9, 0.99)],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="folder of the sessions' files")
    parser.add_argument("--cap-pct", type=float, default=2.0)
    parser.add_argument("--net-pct", type=float, default=5.0)
    parser.add_argument("--slack-ps", type=float, default=5.0)
    parser.add_argument("--estimate-cap-pct", type=float, default=5.0)
    parser.add_argument("--estimate-slack-ps", type=float, default=15.0)
    parser.add_argument("--judge-estimates", action="store_true",
                        help="fail on estimates out of their tolerance too, rather than only mark them")
    args = parser.parse_args()

    failures = []
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def judge(ok, text, binding=True):
        say(("ok    " if ok else "FAIL  " if binding else "over  ") + text)
        if not ok and binding:
            failures.append(text)

    # read every source
    try:
        reference = read_spef(os.path.join(args.dir, "signoff.spef"))
        reference_worst, reference_clocks, reference_paths = read_timing(os.path.join(args.dir, "signoff.timing"))
        sources = {}
        for source in ("flow",) + ESTIMATES:
            spef = os.path.join(args.dir, f"{source}.spef")
            if source in ESTIMATES:
                spef = os.path.join(args.dir, f"{source}_slow.spef")
            sources[source] = (read_spef(spef), *read_timing(os.path.join(args.dir, f"{source}.timing")))
    except Failure as failure:
        print(f"rc-correlation: {args.level}: {failure}")
        return 1

    # wire capacitance and resistance
    say(f"{args.level}: {len(reference)} nets extracted as sign-off does, {sum(v[0] for v in reference.values()) / 1e3:.1f} pF")
    say(f"{'source':<10} {'nets':>6} {'C (pF)':>8} {'C':>7} {'R':>7}   C ratio per net: 1%   10%   50%   90%   99%")
    figures = {}
    for source, (nets, _, _, _) in sources.items():
        figure = compare_nets(nets, reference)
        figures[source] = figure
        say(f"{source:<10} {figure['nets']:>6} {figure['cap_pf']:>8.1f} {figure['cap_pct']:>+6.1f}% {figure['res_pct']:>+6.1f}%"
            f"   {'  '.join(f'{value:.3f}' for value in figure['spread'])}")
    say()

    # worst slack of every scene
    say(f"{'scene':<12} {'sign-off':>17}" + "".join(f" {source:>17}" for source in sources))
    for scene, (setup, hold) in reference_worst.items():
        row = f"{scene:<12} {setup:>8.1f} {hold:>8.1f}"
        for source, (_, worst, _, _) in sources.items():
            if scene not in worst:
                failures.append(f"{source}: no scene {scene}")
                row += f" {'missing':>17}"
                continue
            row += f" {worst[scene][0] - setup:>+8.1f} {worst[scene][1] - hold:>+8.1f}"
        say(row)
    say("(sign-off's setup and hold WNS in ps, then each source's difference)")
    say()

    # mean clock arrivals
    say(f"{'clock':<16} {'sign-off':>8}" + "".join(f" {source:>9}" for source in sources))
    for key, arrival in sorted(reference_clocks.items()):
        row = f"{key[0] + ' ' + key[1]:<16} {arrival:>8.1f}"
        for source, (_, _, clocks, _) in sources.items():
            row += f" {clocks[key] - arrival:>+9.1f}" if key in clocks else f" {'missing':>9}"
        say(row)
    say("(sign-off's mean register clock arrival in ps, then each source's difference)")
    say()

    # worst paths
    for (check, scene), paths in reference_paths.items():
        say(f"{check} at {scene}: 20 worst paths on sign-off's extraction, slack difference of each source (ps)")
        for endpoint, _, arrival, slack in paths:
            row = f"  {slack:>8.1f} {arrival:>8.1f}"
            for source, (_, _, _, other) in sources.items():
                match = [path for path in other.get((check, scene), []) if path[0] == endpoint]
                row += f" {source} {match[0][3] - slack:+6.1f}" if match else f" {source}   none"
            say(row + f"  {endpoint}")
        say()

    # tolerances
    flow = figures["flow"]
    limit = args.net_pct / 100.0
    judge(abs(flow["cap_pct"]) <= args.cap_pct, f"flow extraction: total wire capacitance {flow['cap_pct']:+.2f}% (limit {args.cap_pct}%)")
    judge(abs(flow["res_pct"]) <= args.cap_pct, f"flow extraction: total wire resistance {flow['res_pct']:+.2f}% (limit {args.cap_pct}%)")
    judge(1 - limit <= flow["spread"][0] and flow["spread"][-1] <= 1 + limit,
          f"flow extraction: 98% of nets between {flow['spread'][0]:.3f} and {flow['spread'][-1]:.3f} of sign-off's capacitance (limit {args.net_pct}%)")
    judge(flow["missing"] == 0, f"flow extraction: {flow['missing']} of sign-off's nets missing")
    for source, cap_limit, slack_limit in (("flow", args.cap_pct, args.slack_ps),
                                           ("placement", args.estimate_cap_pct, args.estimate_slack_ps),
                                           ("grt", args.estimate_cap_pct, args.estimate_slack_ps)):
        _, worst, clocks, paths = sources[source]
        binding = source == "flow" or args.judge_estimates
        if source != "flow":
            judge(abs(figures[source]["cap_pct"]) <= cap_limit,
                  f"{source} estimate: total wire capacitance {figures[source]['cap_pct']:+.2f}% (limit {cap_limit}%)", binding)
        for scene, (setup, hold) in reference_worst.items():
            if scene not in worst:
                continue
            if scene.endswith("slow"):
                judge(abs(worst[scene][0] - setup) <= slack_limit,
                      f"{source}: setup WNS at {scene} {worst[scene][0] - setup:+.1f} ps (limit {slack_limit})", binding)
            else:
                judge(abs(worst[scene][1] - hold) <= slack_limit,
                      f"{source}: hold WNS at {scene} {worst[scene][1] - hold:+.1f} ps (limit {slack_limit})", binding)
        for key, arrival in sorted(reference_clocks.items()):
            judge(key in clocks and abs(clocks[key] - arrival) <= slack_limit,
                  f"{source}: mean arrival of {key[0]} at {key[1]} {clocks.get(key, float('nan')) - arrival:+.1f} ps (limit {slack_limit})",
                  binding)
        for (check, scene), reference_list in reference_paths.items():
            by_endpoint = {path[0]: path for path in paths.get((check, scene), [])}
            deltas = [by_endpoint[path[0]][3] - path[3] for path in reference_list if path[0] in by_endpoint]
            if source == "flow":
                judge(len(deltas) == len(reference_list) and max(abs(delta) for delta in deltas) <= slack_limit,
                      f"flow: {check} at {scene}, {len(deltas)} of {len(reference_list)} worst paths found, "
                      f"largest slack difference {max((abs(delta) for delta in deltas), default=0):.1f} ps (limit {slack_limit})")

    with open(os.path.join(args.dir, "report.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    if failures:
        print(f"rc-correlation: {args.level}: {len(failures)} failed")
        return 1
    print(f"rc-correlation: {args.level}: every figure within its tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
