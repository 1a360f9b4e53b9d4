#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import netlist

CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGFILE_OUTPUTS = re.compile(r"rdata_out")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
EXTRA_CYCLES = 64


class ChainError(Exception):
    pass


def output_test(blocks):
    def is_output(master, pin):
        if master in blocks:
            return blocks[master].ports.get(pin.split("[")[0], ("",))[0] == "output"
        if master.startswith("fakeregfile"):
            return bool(REGFILE_OUTPUTS.match(pin))
        return pin in CELL_OUTPUTS
    return is_output


def next_element(module, net, blocks, end_port):
    """Follows buffers and inverters from a net to the one shift input or
    scan output that it reaches. Returns (kind, instance, pin, inversions)."""
    found = []
    stack = [(net, 0, 0)]
    while stack:
        current, inversions, depth = stack.pop()
        if current == end_port:
            found.append(("port", None, end_port, inversions))
        for name, pin in module.loads.get(current, []):
            master = module.instances[name][0]
            if master in blocks and pin.startswith("scan_in["):
                found.append(("block", name, pin, inversions))
            elif master.startswith("SDF") and pin == "SI":
                found.append(("flop", name, pin, inversions))
            elif depth < 64 and pin == "A" and (PASS_THROUGH.match(master) or INVERTING.match(master)):
                output = module.instances[name][1].get("Y")
                if output:
                    stack.append((output, inversions + bool(INVERTING.match(master)), depth + 1))
    if len(found) != 1:
        raise ChainError(f"net {net} reaches {len(found)} shift inputs: {found[:4]}")
    return found[0]


def trace(module, scan_in, scan_out, blocks, block_chains):
    """Flop count and inversion count of the chain from one port to another."""
    net = scan_in
    flops = []
    inversions = 0
    for _ in range(100000):
        kind, name, pin, steps = next_element(module, net, blocks, scan_out)
        inversions += steps
        if kind == "port":
            return flops, inversions
        connections = module.instances[name][1]
        if kind == "flop":
            flops.append(name)
            inversions += 1
            net = connections.get("QN")
        else:
            master = module.instances[name][0]
            inner_flops, inner_inversions = block_chains[master][pin]
            flops.extend(f"{name}/{flop}" for flop in inner_flops)
            inversions += inner_inversions
            net = connections.get(pin.replace("scan_in", "scan_out"))
        if net is None:
            raise ChainError(f"{name} has no output on the chain from {scan_in}")
    raise ChainError(f"the chain from {scan_in} does not end")


def chains_of(module, blocks, block_chains):
    module.index(output_test(blocks))
    chains = {}
    for scan_in, scan_out in zip(module.port_bits("scan_in"), module.port_bits("scan_out")):
        chains[scan_in] = trace(module, scan_in, scan_out, blocks, block_chains)

    # full scan: each of the level's own flops on exactly one chain, spare flops aside
    own = {name for name, (master, _) in module.instances.items()
           if master.startswith(("SDF", "DFF")) and not name.startswith("spare_")}
    stitched = [flop for flops, _ in chains.values() for flop in flops if "/" not in flop]
    if len(stitched) != len(set(stitched)) or set(stitched) != own:
        raise ChainError(f"{module.name}: {len(own)} flops, {len(set(stitched))} on chains, "
                         f"{len(stitched) - len(set(stitched))} twice")
    return chains


def write_bench(folder, module, chains, cycles, seed):
    width = len(chains)
    generator = random.Random(seed)
    stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(folder, "stimulus.mem"), "w") as memory:
        for row in stimulus:
            memory.write("".join(str(bit) for bit in reversed(row)) + "\n")

    clocks = [port for port in ("clk", "ref_clk") if port in module.ports]
    connections = []
    for port, (direction, port_width) in module.ports.items():
        if port in clocks or port in ("scan_in", "scan_out"):
            continue
        if direction == "input":
            held = "1'b1" if port in ("rst_n", "ref_rst_n", "scan_en") else "'0"
            connections.append(f"    .{port}({held})")
        else:
            connections.append(f"    .{port}()")
    connections += [f"    .{clock}(clock)" for clock in clocks]
    connections += ["    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    ports = ",\n".join(connections)

    bench = f"""`timescale 1ns/10ps
module scan_bench;
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [{cycles}];
  integer response;

  always #5 clock = ~clock;

  {module.name} dut (
{ports}
  );

  // sample and drive at the falling edge, half a period from either rising edge
  initial begin
    $readmemb("stimulus.mem", stimulus);
    response = $fopen("response.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      $fwrite(response, "%b\\n", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(response);
    $finish;
  end
endmodule
"""
    with open(os.path.join(folder, "scan_bench.sv"), "w") as file:
        file.write(bench)
    return stimulus


def judge(folder, chains, stimulus):
    """Per chain: expected length and polarity against the simulated response."""
    path = os.path.join(folder, "response.txt")
    with open(path) as file:
        rows = [line.strip()[::-1] for line in file if line.strip()]
    if len(rows) != len(stimulus):
        raise ChainError(f"{len(rows)} response rows for {len(stimulus)} cycles")
    results = []
    for index, (port, (flops, inversions)) in enumerate(chains.items()):
        length = len(flops)
        invert = inversions % 2
        errors = 0
        for cycle in range(length, len(rows)):
            expected = str(stimulus[cycle - length][index] ^ invert)
            if rows[cycle][index] != expected:
                errors += 1
        measured = None
        for delay in range(0, len(rows) - EXTRA_CYCLES // 2):
            for polarity in (0, 1):
                if all(rows[cycle][index] == str(stimulus[cycle - delay][index] ^ polarity)
                       for cycle in range(delay, len(rows))):
                    measured = (delay, polarity)
                    break
            if measured:
                break
        results.append((port, length, invert, errors, measured))
    return results


def run_level(level, path, blocks, block_chains, work, simulator, cells, extra_sources):
    modules = netlist.read_modules(path)
    module = modules[level]
    chains = chains_of(module, blocks, block_chains)
    folder = os.path.join(work, level)
    os.makedirs(folder, exist_ok=True)
    cycles = max(len(flops) for flops, _ in chains.values()) + EXTRA_CYCLES
    stimulus = write_bench(folder, module, chains, cycles, seed=len(level))
    sources = [cells] + [os.path.abspath(source) for source in extra_sources] + [os.path.abspath(path), "scan_bench.sv"]
    with open(os.path.join(folder, "files.f"), "w") as file:
        file.write("\n".join(sources) + "\n")
    command = shlex.split(simulator) + ["-f", "files.f", "--top", "scan_bench"]
    with open(os.path.join(folder, "simulation.log"), "w") as log:
        status = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise ChainError(f"the simulator stopped with {status}, see {folder}/simulation.log")
    return module, chains, judge(folder, chains, stimulus)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/frt_slice/finish.v")
    parser.add_argument("--top", default="build/frt_top/finish.v")
    parser.add_argument("--regfile", default="model/fakeregfile_128x64.sv")
    parser.add_argument("--work", default="build/checks/scan")
    args = parser.parse_args()

    simulator = os.environ.get("GATE_SIMULATOR", "")
    failures = []
    summary = []
    try:
        if not simulator:
            raise ChainError("GATE_SIMULATOR is not set")
        for path in (args.slice, args.top, args.regfile):
            if not os.path.isfile(path):
                raise ChainError(f"missing {path}")
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        cells = cell_models.write(os.path.join(work, "cells.v"))

        slice_module, slice_chains, slice_results = run_level(
            "frt_slice", args.slice, {}, {}, work, simulator, cells, [args.regfile])
        blocks = {"frt_slice": slice_module}
        block_chains = {"frt_slice": slice_chains}
        _, top_chains, top_results = run_level(
            "frt_top", args.top, blocks, block_chains, work, simulator, cells, [args.regfile, args.slice])
    except (ChainError, OSError, KeyError, ValueError) as error:
        print(f"FAIL scan shift: {error}")
        return 1

    for level, results in (("frt_slice", slice_results), ("frt_top", top_results)):
        for port, length, invert, errors, measured in results:
            polarity = "inverted" if invert else "true"
            seen = f"{measured[0]} flops, {'inverted' if measured[1] else 'true'}" if measured else "no match"
            print(f"{level} {port}: traced {length} flops, {polarity}; simulated {seen}; {errors} wrong bits")
            if errors or measured != (length, invert):
                failures.append(f"{level} {port}")
        lengths = [length for _, length, _, _, _ in results]
        summary.append(f"{level} {len(results)} chains of {min(lengths)} to {max(lengths)} flops")

    verdict = "FAIL" if failures else "PASS"
    detail = "; ".join(summary)
    if failures:
        detail += f"; wrong: {', '.join(failures)}"
    print(f"{verdict} scan shift: {detail}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
