#!/usr/bin/env python3
"""Scan shift simulation of every chain, on the tile netlist and on the top netlist with the tiles linked in."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

LEVELS = {"signal_tile": 4, "signal_array": 17}
CELL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SEQUENTIAL = re.compile(r"^\s*(SDF\w+|DFF\w+)_ASAP7_75t_\w+\s", re.M)
TILE_INSTANCE = re.compile(r"^\s*signal_tile\s+\S+\s*\(", re.M)


def default_database(level):
    build = Path("build/flow") / level
    final = build / "final.odb"
    return final if final.exists() else build / "5_place.odb"


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.stdout.write(Path(log).read_text()[-3000:])
        raise SystemExit(f"FAIL {' '.join(map(str, command))} exited with {result.returncode}")


def write_netlist(level, database, scratch):
    if not Path(database).exists():
        raise SystemExit(f"FAIL {level}: database {database} is missing")
    prefix = scratch / level
    env = dict(os.environ, DB=str(database), OUT=str(prefix))
    with open(scratch / f"{level}_netlist.log", "w") as out:
        result = subprocess.run(["openroad", "-no_init", "-exit", "scripts/scan_shift.tcl"],
                                stdout=out, stderr=subprocess.STDOUT, env=env)
    if result.returncode:
        raise SystemExit(f"FAIL {level}: writing the netlist from {database} failed")
    return prefix.with_suffix(".v")


# The kit has RVT models only, and the other flavours have the same function and pins.
def simulation_netlist(netlist, scratch, level):
    text = Path(netlist).read_text()
    text = re.sub(r"^(\s*\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text, flags=re.M)
    path = scratch / f"{level}.sim.v"
    path.write_text(text)
    return path, len(SEQUENTIAL.findall(text)), len(TILE_INSTANCE.findall(text))


# Chain lengths as stitched, from the flow's chain report
def stitched_chains(report):
    chains = {}
    chain = None
    for line in Path(report).read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+)", line)
        if match:
            chain = int(match.group(1))
            chains[chain] = []
        elif line.strip():
            chains[chain].append(line.split())
    return chains


def expected_lengths(report, tile_lengths):
    lengths = {}
    for chain, elements in stitched_chains(report).items():
        total = 0
        for inst, input_pin, output_pin in elements:
            tile_chain = re.match(r"scan_in\[(\d+)\]", input_pin)
            total += tile_lengths[int(tile_chain.group(1))] if tile_chain else 1
        lengths[chain] = total
    return lengths


# Pattern: chain number and its complement, walking one with growing gaps, alternating
# bits, then walking zero, so that no shift of it matches itself or another chain's.
def pattern(chain, length):
    bits = [int(b) for b in f"{chain:08b}"]
    bits += [1 - b for b in bits]
    gap = 1
    while len(bits) < length // 2:
        bits += [1] + [0] * gap
        gap += 1
    bits += [1, 0] * 32
    gap = 1
    while len(bits) < length:
        bits += [0] + [1] * gap
        gap += 1
    return bits[:length]


def measure(stimulus, response):
    """Every (delay, inversion) at which the whole stimulus comes out unknown-free."""
    found = []
    for delay in range(len(response) - len(stimulus) + 1):
        window = response[delay:delay + len(stimulus)]
        if any(bit not in "01" for bit in window):
            continue
        inversion = int(window[0]) ^ stimulus[0]
        if all(int(out) ^ inversion == bit for out, bit in zip(window, stimulus)):
            found.append((delay, inversion))
    return found


def simulate(level, netlist, extra_netlists, chains, expected, scratch):
    pattern_length = max(expected.values()) + 64
    cycles = pattern_length + max(expected.values()) + 16
    stimuli = [pattern(chain, pattern_length) for chain in range(chains)]

    stimulus_file = scratch / f"{level}.stimulus"
    with open(stimulus_file, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(stimuli[chain][cycle]) if cycle < pattern_length else "0"
                              for chain in reversed(range(chains))) + "\n")

    response_file = scratch / f"{level}.response"
    response_file.unlink(missing_ok=True)
    binary = scratch / f"{level}.vvp"
    defines = [f"-DCHAINS={chains}", f"-DCYCLES={cycles}", f"-DDUT={level}",
               f'-DSTIMULUS="{stimulus_file}"', f'-DRESPONSE="{response_file}"']
    if level == "signal_array":
        defines.append("-DAXI_CLOCK")
    run(["iverilog", "-g2012", "-o", binary, *defines, "-s", "scan_shift_tb",
         "tests/scan_shift_tb.sv", netlist, *extra_netlists, *[CELL_DIR / f for f in CELL_MODELS]],
        scratch / f"{level}.compile.log")
    run(["vvp", "-n", binary], scratch / f"{level}.run.log")

    lines = response_file.read_text().split()
    if len(lines) != cycles:
        raise SystemExit(f"FAIL {level}: {len(lines)} response lines for {cycles} cycles")
    results = {}
    for chain in range(chains):
        response = "".join(line[chains - 1 - chain] for line in lines)
        results[chain] = measure(stimuli[chain], response)
    return results


def check_level(level, netlist, extra_netlists, tile_lengths, scratch, report):
    chains = LEVELS[level]
    sim_netlist, flops, tiles = simulation_netlist(netlist, scratch, level)
    extra = []
    for other in extra_netlists:
        path, tile_flops, _ = simulation_netlist(other, scratch, "signal_tile_linked")
        extra.append(path)
        flops += tiles * tile_flops

    if not report.exists():
        print(f"FAIL {level}: chain report {report} is missing")
        return False
    expected = expected_lengths(report, tile_lengths)
    results = simulate(level, sim_netlist, extra, chains, expected, scratch)

    passed = sorted(expected) == list(range(chains))
    if not passed:
        print(f"FAIL {level}: chain report lists chains {sorted(expected)}, expected 0 to {chains - 1}")
    measured_lengths = {}
    print(f"{level}: {chains} chains, {flops} flops in the netlist" + (f" with {tiles} tiles" if extra else ""))
    print(f"  {'chain':>5} {'expected':>8} {'measured':>8} {'inverted':>8}  verdict")
    for chain in range(chains):
        found = results[chain]
        want = expected.get(chain)
        if len(found) == 1:
            delay, inversion = found[0]
            measured_lengths[chain] = delay
            ok = delay == want and inversion == delay % 2
            verdict = "pass" if ok else "FAIL"
            print(f"  {chain:>5} {want!s:>8} {delay:>8} {('yes' if inversion else 'no'):>8}  {verdict}")
        else:
            ok = False
            reason = "pattern never comes out" if not found else f"{len(found)} alignments"
            print(f"  {chain:>5} {want!s:>8} {'-':>8} {'-':>8}  FAIL ({reason})")
        passed &= ok
    total = sum(measured_lengths.values())
    if total != flops:
        print(f"FAIL {level}: chains hold {total} flops, the netlist has {flops}")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-db", default=os.environ.get("TILE_DB"))
    parser.add_argument("--array-db", default=os.environ.get("ARRAY_DB"))
    parser.add_argument("--tile-netlist", help="use this netlist instead of writing one from the database")
    parser.add_argument("--array-netlist", help="use this netlist instead of writing one from the database")
    parser.add_argument("--levels", default="signal_tile,signal_array")
    parser.add_argument("--scratch", default="build/scan")
    args = parser.parse_args()

    scratch = Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    levels = args.levels.split(",")

    tile_netlist = args.tile_netlist
    if not tile_netlist:
        database = args.tile_db or default_database("signal_tile")
        print(f"signal_tile: database {database}")
        tile_netlist = write_netlist("signal_tile", database, scratch)

    passed = check_level("signal_tile", tile_netlist, [], {}, scratch,
                         Path("build/flow/signal_tile/scan_chains.txt"))

    if "signal_array" in levels:
        # The chain report lies beside the database: the flow's, or an ECO's own
        database = args.array_db or default_database("signal_array")
        report = Path(database).parent / "scan_chains.txt"
        array_netlist = args.array_netlist
        if not array_netlist:
            print(f"signal_array: database {database}")
            array_netlist = write_netlist("signal_array", database, scratch)
        tile_report = Path("build/flow/signal_tile/scan_chains.txt")
        if not tile_report.exists():
            raise SystemExit(f"FAIL signal_array: tile chain report {tile_report} is missing")
        tile_lengths = expected_lengths(tile_report, {})
        array_passed = check_level("signal_array", array_netlist, [tile_netlist], tile_lengths, scratch, report)
        passed &= array_passed

    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
