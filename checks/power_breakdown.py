#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

TOLERANCE_PCT = 0.5
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class PowerError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise PowerError(f"no activity in {path}")
    return activity


def measure(run, master, clock_port, work, threads):
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "power_breakdown.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
    environment = dict(os.environ, FRT_POWER_RUN=run, FRT_MACRO_MASTER=master, FRT_CLOCK_PORT=clock_port)
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                                stdout=output, stderr=subprocess.STDOUT, env=environment)
    with open(log) as output:
        lines = output.read().splitlines()
    if result.returncode != 0 or "done" not in lines:
        raise PowerError(f"the power session stopped, see {log}")

    groups = {}
    macros = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["power"] and len(fields) == 6:
            groups[fields[1]] = {"count": int(fields[2]), "internal": float(fields[3]) * 1e3,
                                 "switching": float(fields[4]) * 1e3, "leakage": float(fields[5]) * 1e3}
        elif fields[:1] == ["macro"] and len(fields) == 9:
            macros[fields[1]] = {"rclk": float(fields[2]) * 1e3, "wclk": float(fields[3]) * 1e3,
                                 "rest": float(fields[4]) * 1e3, "nets": fields[5:9]}
        elif fields[:1] == ["tree"] and len(fields) == 4:
            groups["tree"] = {"buffers": int(fields[2]), "gates": int(fields[3])}
        elif fields[:1] in (["power"], ["macro"], ["tree"]):
            raise PowerError(f"unreadable line in {log}: {line}")
    if "macro" not in groups or "tree" not in groups or len(macros) != groups["macro"]["count"]:
        raise PowerError(f"the macros' lines in {log} do not add up")
    return groups, macros, log


def instances_total(path):
    total = 0.0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        column = header.index("total_w")
        for line in table:
            total += float(line.split("\t")[column])
    return total * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", metavar="RUN", help="a slice's sign-off run folder")
    parser.add_argument("--limits", default="signoff/frt_slice.limits.toml")
    parser.add_argument("--master", default="fakeregfile_128x64")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        for name in ("report.json", "power/power.tcl", "power/ports.sdc", "power/instances.tsv", "activity/activity.tcl"):
            if not os.path.isfile(os.path.join(args.run, name)):
                raise PowerError(f"missing {os.path.join(args.run, name)}")
        with open(os.path.join(args.run, "report.json")) as handle:
            figures = json.load(handle)["figures"]
        with open(args.limits, "rb") as handle:
            macro_mw = tomllib.load(handle)["power"]["macro_mw"][args.master]
        activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
        groups, macros, log = measure(os.path.abspath(args.run), args.master, args.clock, args.work, args.threads)
        listed = instances_total(os.path.join(args.run, "power", "instances.tsv"))
        period_ns = figures["period_ns"]
        signed_off = figures["power_mw"]
    except (OSError, KeyError, ValueError, PowerError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1

    macro = groups["macro"]
    rclk = sum(entry["rclk"] for entry in macros.values())
    wclk = sum(entry["wclk"] for entry in macros.values())
    rest = sum(entry["rest"] for entry in macros.values())
    rows = [
        ("macro rclk pins", rclk),
        ("macro wclk pins", wclk),
        ("macro other pins", rest + macro["switching"]),
        (f"macro allowance ({len(macros)} x {macro_mw:g} mW)", len(macros) * macro_mw),
    ]
    tree = groups.pop("tree")
    labels = {"register": "registers ({count} cells)",
              "clock_tree": f"clock tree ({tree['buffers']} buffers, {tree['gates']} gates)",
              "logic": "combinational logic ({count} cells)",
              "physical": "fill, decap and tap cells ({count})"}
    for group, label in labels.items():
        entry = groups.get(group, {"internal": 0.0, "switching": 0.0, "count": 0})
        rows.append((label.format(count=entry["count"]), entry["internal"] + entry["switching"]))
    leakage = sum(entry["leakage"] for entry in groups.values())
    rows.append(("leakage, all cells and macros", leakage))
    total = sum(value for _, value in rows)
    session = sum(entry["internal"] + entry["switching"] + entry["leakage"] for entry in groups.values())
    off_pct = 100.0 * (total - signed_off) / signed_off

    print(f"power of {args.run} on its workload (mW)")
    for label, value in rows:
        print(f"  {label:<40} {value:9.3f}  {100.0 * value / total:5.1f}%")
    print(f"  {'sum':<40} {total:9.3f}")
    print(f"  {'report.json power_mw':<40} {signed_off:9.3f}  ({off_pct:+.3f}%)")
    print(f"  cells and macros: {session:.3f} mW in this session, {listed:.3f} mW in the run's instances.tsv")
    print()

    print(f"macro clock and enable activity (rate in toggles per {period_ns} ns cycle, duty as a share of time high)")
    print(f"  {'macro':<28} {'rclk net':<26} {'rate':>5} {'duty':>5} {'mW':>6}  {'wclk net':<26} {'rate':>5} {'duty':>5} "
          f"{'mW':>6}  {'wen_in':>6} {'ren_in':>6}")
    missing = []
    for name in sorted(macros):
        entry = macros[name]
        pins = {}
        for pin in ("rclk", "wclk", "wen_in", "ren_in"):
            key = f"{name}.{pin}"
            if key not in activity:
                missing.append(key)
                pins[pin] = (float("nan"), float("nan"))
            else:
                pins[pin] = activity[key]
        cycles = {pin: rate * period_ns * 1e-9 for pin, (rate, _) in pins.items()}
        print(f"  {name:<28} {entry['nets'][0]:<26} {cycles['rclk']:5.3f} {pins['rclk'][1]:5.3f} {entry['rclk']:6.3f}  "
              f"{entry['nets'][1]:<26} {cycles['wclk']:5.3f} {pins['wclk'][1]:5.3f} {entry['wclk']:6.3f}  "
              f"{pins['wen_in'][1]:6.4f} {pins['ren_in'][1]:6.4f}")
    print(f"  session log {log}")

    if missing:
        print(f"FAIL power breakdown: no activity for {', '.join(missing)}")
        return 1
    verdict = "PASS" if abs(off_pct) <= TOLERANCE_PCT else "FAIL"
    bound = "within" if verdict == "PASS" else "beyond"
    print(f"{verdict} power breakdown: {total:.3f} mW against report.json's {signed_off:.3f} mW ({off_pct:+.3f}%, "
          f"{bound} {TOLERANCE_PCT}%), macro clock pins {rclk + wclk:.3f} mW (rclk {rclk:.3f}, wclk {wclk:.3f})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
