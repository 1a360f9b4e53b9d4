#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "checks/write_gate"
LANES = 64


def fail(message):
    print(f"FAIL write gate: {message}")
    sys.exit(1)


def strip_macro(text):
    # The model's bookkeeping for the testbench cannot be elaborated for a
    # proof, so only the memory, its declaration and its two processes are
    # kept, word for word. The rest may read the memory but never drive it.
    start = text.find("module fakeregfile_128x64")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        raise ValueError("no module fakeregfile_128x64 in the model")
    lines = text[start:end].splitlines()
    header_end = next(i for i, line in enumerate(lines) if line.strip() == ");")
    kept = lines[:header_end + 1]
    dropped = []
    blocks = 0
    declarations = 0
    body = lines[header_end + 1:]
    i = 0
    while i < len(body):
        line = body[i]
        if line.strip() == "logic [63:0] memory [128];":
            kept += ["", line]
            declarations += 1
        elif line.strip().startswith("always_ff"):
            indent = len(line) - len(line.lstrip())
            j = i + 1
            while not (body[j].strip() == "end" and len(body[j]) - len(body[j].lstrip()) == indent):
                j += 1
            kept += [""] + body[i:j + 1]
            blocks += 1
            i = j
        else:
            dropped.append(line)
        i += 1
    if blocks != 2 or declarations != 1:
        raise ValueError(f"expected one memory and two processes, found {declarations} and {blocks}")
    driver = re.compile(r"\b(memory|rdata_out)\b(\s*\[[^\]]*\])*\s*(<=|=(?!=))")
    for line in dropped:
        if driver.search(line) or "always_ff" in line:
            raise ValueError(f"the dropped part drives the memory: {line.strip()}")
    return "\n".join(kept + ["", "endmodule", ""])


def assemble(source, cell):
    source.mkdir(parents=True)
    for name in ("start_state.v", "miter.sv", "frt_sram_ungated.sv"):
        shutil.copy(HERE / name, source / name)
    shutil.copy(cell, source / "icg_cell.sv")
    shutil.copy(ROOT / "rtl/frt_clock_gate.sv", source / "frt_clock_gate.sv")

    wrapper, count = re.subn(r"^module frt_sram\b", "module frt_sram_gated",
                             (ROOT / "rtl/frt_sram.sv").read_text(), flags=re.M)
    if count != 1:
        raise ValueError("rtl/frt_sram.sv does not hold one module frt_sram")
    (source / "frt_sram_gated.sv").write_text(wrapper)
    (source / "macro.sv").write_text(strip_macro((ROOT / "model/fakeregfile_128x64.sv").read_text()))


def prove_lane(work, lane, timeout):
    log = work / "lanes" / f"lane_{lane:02d}.log"
    script = f"&r miter.aig; &cone -O {lane}; &put; print_stats; pdr -T {timeout}"
    try:
        run = subprocess.run(["yosys-abc", "-c", script], cwd=work, capture_output=True, text=True,
                             timeout=timeout + 60)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        output = "stopped after the time limit\n"
    log.write_text(output)
    latches = re.search(r"lat\s*=\s*(\d+)", output)
    if "Property proved." in output and latches and int(latches.group(1)) > 0:
        return lane, "proved", None
    asserted = re.search(r"was asserted in frame (\d+)", output)
    if asserted:
        return lane, "differs", int(asserted.group(1))
    return lane, "undecided", None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", type=pathlib.Path, default=ROOT / "tb/cells/ICGx1_ASAP7_75t_R.sv",
                        help="model of ICGx1_ASAP7_75t_R")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/checks/write_gate")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--lane-timeout", type=int, default=300, help="seconds for each lane")
    args = parser.parse_args()
    begin = time.monotonic()

    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    try:
        assemble(work / "src", args.cell.resolve())
    except (OSError, ValueError, StopIteration, IndexError) as error:
        fail(f"sources not assembled: {error}")
    shutil.copy(HERE / "miter.ys", work / "miter.ys")

    # one model of both wrappers on a global step
    try:
        run = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=work,
                             capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        fail(f"model not built in 900 s, see {work}/miter.log")
    header = (work / "miter.aig").read_bytes()[:80].split(b"\n")[0].split() if run.returncode == 0 else []
    if len(header) < 7 or int(header[6]) != LANES:
        fail(f"model not built, see {work}/miter.log")

    # one proof for each lane
    (work / "lanes").mkdir()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = sorted(pool.map(lambda lane: prove_lane(work, lane, args.lane_timeout), range(LANES)))
    seconds = time.monotonic() - begin

    differs = [(lane, frame) for lane, verdict, frame in results if verdict == "differs"]
    undecided = [lane for lane, verdict, _ in results if verdict == "undecided"]
    if differs:
        frame = min(frame for _, frame in differs)
        listed = "" if len(differs) == LANES else f" ({', '.join(str(lane) for lane, _ in differs)})"
        fail(f"{len(differs)} of {LANES} lanes differ{listed}, in traces from {frame + 1} steps; "
             f"{len(undecided)} undecided; {seconds:.0f} s, see {work}/lanes")
    if undecided:
        listed = "" if len(undecided) == LANES else f" ({', '.join(map(str, undecided))})"
        fail(f"{len(undecided)} of {LANES} lanes undecided{listed}; {seconds:.0f} s, see {work}/lanes")
    print(f"PASS write gate: gated and ungated frt_sram agree in read data and all 128 words, "
          f"{LANES} of {LANES} lanes proved by PDR for every step; {seconds:.0f} s")


if __name__ == "__main__":
    main()
