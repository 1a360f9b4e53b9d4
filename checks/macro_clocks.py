#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICES = 8
WAYS = 3
MACROS = ("key_hi", "key_lo", "state_hi", "state_lo")
FIELDS = ("cycles", "write_cycles", "read_cycles", "write_edges", "read_edges", "open_edges", "closed_cycles",
          "unknown_cycles", "unknown_in_run")
HEADER = ["slice", "way", "macro", *FIELDS]


class CheckError(Exception):
    pass


def simulate(simulator, work, test, seed):
    """Runs the bench with the monitor beside it. Returns the counts file, the
    problems of the run and the bench's own cycle count, if it gave one."""
    counts = os.path.join(work, "counts.txt")
    log_path = os.path.join(work, "simulation.log")
    if os.path.exists(counts):
        os.remove(counts)
    command = shlex.split(simulator) + [
        "-f", "tb/frt_tb.f", "checks/macro_clocks.sv", "--top", "frt_tb", "--top", "macro_clocks",
        f"+test={test}", f"+seed={seed}", f"+macro_clocks={counts}"]
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        lines = [line.strip() for line in log if line.strip()]

    problems = []
    if status != 0:
        problems.append(f"the simulator stopped with {status}, see {log_path}")
    if not lines or lines[-1] != "BENCH PASS":
        last = lines[-1] if lines else "nothing"
        problems.append(f"the bench run ended with '{last}', not BENCH PASS, see {log_path}")
    bench_cycles = [int(found.group(1)) for line in lines if (found := re.fullmatch(r"FIGURE cycles (\d+)", line))]
    if len(bench_cycles) > 1:
        problems.append(f"{len(bench_cycles)} 'FIGURE cycles' lines in {log_path}")
    if not bench_cycles and not problems:
        problems.append(f"no 'FIGURE cycles' line in {log_path}")
    return counts, problems, bench_cycles[0] if len(bench_cycles) == 1 else None


def read_counts(path):
    if not os.path.isfile(path):
        raise CheckError(f"the monitor wrote no {path}")
    with open(path) as file:
        rows = [line.split() for line in file if line.strip()]
    if not rows or rows[0] != HEADER:
        raise CheckError(f"{path} does not start with the header {' '.join(HEADER)}")

    counts = {}
    for row in rows[1:]:
        if len(row) != len(HEADER):
            raise CheckError(f"{path}: {len(row)} fields in '{' '.join(row)}'")
        key = (int(row[0]), int(row[1]), row[2])
        if key in counts:
            raise CheckError(f"{path}: slice {key[0]} way {key[1]} {key[2]} twice")
        counts[key] = dict(zip(FIELDS, (int(value) for value in row[3:])))

    expected = {(s, w, m) for s in range(SLICES) for w in range(WAYS) for m in MACROS}
    missing = sorted(expected - counts.keys())
    extra = sorted(counts.keys() - expected)
    if missing or extra:
        raise CheckError(f"{path}: {len(missing)} macros missing, {len(extra)} unknown, such as {(missing + extra)[0]}")
    if any(value < 0 for count in counts.values() for value in count.values()):
        raise CheckError(f"{path}: a negative count")
    return counts


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}%"


def summary(name, rows):
    cycles = rows[0]["cycles"]
    macro_cycles = cycles * len(rows)
    total = {field: sum(row[field] for row in rows) for field in FIELDS[1:]}
    read_edges = sorted({row["read_edges"] for row in rows})
    rclk = f"{read_edges[0]}" if len(read_edges) == 1 else f"{read_edges[0]} to {read_edges[-1]}"
    return (f"{name}: {len(rows)} macros over {cycles} cycles, write duty {percent(total['write_cycles'], macro_cycles)}, "
            f"read duty {percent(total['read_cycles'], macro_cycles)}, {total['write_edges']} wclk edges "
            f"({percent(total['write_edges'], macro_cycles)} of cycles), rclk {rclk} edges a macro, "
            f"{total['open_edges']} open, {total['closed_cycles']} closed, {total['unknown_cycles']} unknown "
            f"({total['unknown_in_run']} after reset)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/checks/macro_clocks")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        simulator = os.environ.get("BENCH_SIMULATOR", "")
        if not simulator:
            raise CheckError("BENCH_SIMULATOR is not set")
        work = os.path.abspath(os.path.join(ROOT, args.work))
        os.makedirs(work, exist_ok=True)
        path, failures, bench_cycles = simulate(simulator, work, args.test, args.seed)
        try:
            counts = read_counts(path)
        except CheckError as error:
            raise CheckError("; ".join(failures + [str(error)]))
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL macro clocks: {error}")
        return 1

    cycles = sorted({count["cycles"] for count in counts.values()})
    if len(cycles) != 1 or cycles[0] == 0:
        print(f"FAIL macro clocks: the monitor counted {cycles} cycles")
        return 1
    cycles = cycles[0]
    if bench_cycles is not None and bench_cycles != cycles:
        failures.append(f"the monitor counted {cycles} cycles, the bench {bench_cycles}")

    print(f"{'slice':>5} {'way':>3} {'macro':<8} {'write':>7} {'read':>7} {'wclk':>5} {'rclk':>5} {'open':>5} "
          f"{'closed':>6} {'unknown':>7}")
    for (s, w, m), count in sorted(counts.items(), key=lambda item: (item[0][0], item[0][1], MACROS.index(item[0][2]))):
        print(f"{s:>5} {w:>3} {m:<8} {percent(count['write_cycles'], cycles):>7} "
              f"{percent(count['read_cycles'], cycles):>7} {count['write_edges']:>5} {count['read_edges']:>5} "
              f"{count['open_edges']:>5} {count['closed_cycles']:>6} {count['unknown_cycles']:>7}")
    print(summary("slice 0", [count for key, count in counts.items() if key[0] == 0]))
    print(summary("all slices", list(counts.values())))

    for field, label in (("open_edges", "open-gate edges"), ("closed_cycles", "closed-gate cycles"),
                         ("unknown_in_run", "unknown write clocks or enables after reset")):
        macros = [count[field] for count in counts.values() if count[field]]
        if macros:
            failures.append(f"{sum(macros)} {label} in {len(macros)} macros")
    writes = sum(count["write_cycles"] for count in counts.values())
    edges = sum(count["write_edges"] for count in counts.values())
    detail = f"{len(counts)} macros over {cycles} cycles, {edges} wclk edges for {writes} write cycles"
    if failures:
        print(f"FAIL macro clocks: {detail}; {'; '.join(failures)}")
        return 1
    print(f"PASS macro clocks: {detail}, no open or closed gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
