#!/usr/bin/env python3
# Scan shift simulation

import argparse
import hashlib
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

TESTBENCH = Path(__file__).resolve().parent.parent / "tb" / "scan"
TOPS = {"lane": "scan_shift_lane_tb", "cluster": "scan_shift_cluster_tb"}
MODULES = {"lane": "dict_lane", "cluster": "dict_cluster"}
LANE_CHAINS_PER_LANE = 2
MARGIN = 256
SEEDS = (1, 2)


class CannotRun(Exception):
    pass


def say(message):
    print(message, flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} {path} not found")
    return path


def read_order(path):
    chains = {}
    seen = set()
    for number, line in enumerate(require(path, "order file").read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            raise CannotRun(f"{path}:{number}: line not understood: {line.strip()}")
        name = unescape(fields[2])
        if name in seen:
            raise CannotRun(f"{path}:{number}: {name} is named twice")
        seen.add(name)
        chains.setdefault(int(fields[0]), []).append(name)
    return chains


def read_netlist(path, module):
    """Scan port width, scan flop names, lane count and module names of one netlist."""
    header = re.compile(r"^\s*module\s+(\S+?)\s*[(;]")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    port = re.compile(r"^\s*output\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?scan_out\s*[;,]")
    modules = []
    width = None
    flops = set()
    lanes = 0
    current = None
    with open(require(path, "netlist")) as netlist:
        for line in netlist:
            match = header.match(line)
            if match:
                current = match.group(1)
                modules.append(current)
                continue
            if current != module:
                continue
            match = port.match(line)
            if match:
                width = 1 if match.group(1) is None else abs(int(match.group(1)) - int(match.group(2))) + 1
                continue
            match = instance.match(line)
            if match and match.group(1).startswith("SDFH"):
                flops.add(match.group(2).lstrip("\\"))
            elif match and match.group(1) == "dict_lane":
                lanes += 1
    if module not in modules:
        raise CannotRun(f"{path} has no module {module}")
    if width is None:
        raise CannotRun(f"{path}: module {module} has no scan_out output")
    return width, flops, lanes, modules


def verilog_of(path, build, name):
    """Netlist of an .odb written by OpenROAD, or the given Verilog file."""
    path = require(path, "netlist")
    if path.suffix != ".odb":
        return path
    if shutil.which("openroad") is None:
        raise CannotRun("openroad not found, so the .odb cannot be written out")
    output = build / name
    output.unlink(missing_ok=True)
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {output}\n")
    say(f"writing {output} from {path}")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not output.is_file():
        raise CannotRun(f"openroad could not write {output}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return output


def check_flops(level, chains, flops, netlist):
    named = {name for names in chains.values() for name in names}
    missing = sorted(named - flops)
    if missing:
        raise CannotRun(f"{len(missing)} {level} flops of the order file are no scan flop of {netlist}, "
                        f"first {missing[0]}")
    unchained = sorted(flops - named)
    if unchained:
        raise CannotRun(f"{len(unchained)} scan flops of {netlist} are on no chain of the order file, "
                        f"first {unchained[0]}")


def chain_lengths(arguments, build):
    """Netlists to compile and the expected length of each chain."""
    module = MODULES[arguments.level]
    netlist = verilog_of(arguments.netlist, build, f"{module}.v")
    order = read_order(arguments.chains)
    width, flops, lanes, modules = read_netlist(netlist, module)
    check_flops(arguments.level, order, flops, netlist)
    say(f"{module}: {width} chains at scan_out, {len(flops)} scan flops in {netlist}")
    netlists = [netlist]
    lengths = {chain: len(order.get(chain, [])) for chain in range(width)}

    # Add the lane chain that each cluster chain passes through
    if arguments.level == "cluster":
        if "dict_lane" in modules:
            raise CannotRun(f"{netlist} defines dict_lane itself; give the lane netlist with --lane-netlist")
        if not arguments.lane_netlist or not arguments.lane_chains:
            raise CannotRun("the cluster needs --lane-netlist and --lane-chains")
        lane_netlist = verilog_of(arguments.lane_netlist, build, "dict_lane.v")
        lane_order = read_order(arguments.lane_chains)
        lane_width, lane_flops, _, _ = read_netlist(lane_netlist, "dict_lane")
        check_flops("lane", lane_order, lane_flops, lane_netlist)
        say(f"dict_lane: {lane_width} chains at scan_out, {len(lane_flops)} scan flops in {lane_netlist}")
        if lane_width != LANE_CHAINS_PER_LANE:
            raise CannotRun(f"dict_lane has {lane_width} scan outputs, the testbench expects {LANE_CHAINS_PER_LANE}")
        if lanes == 0 or lanes * LANE_CHAINS_PER_LANE > width:
            raise CannotRun(f"{netlist} has {lanes} dict_lane instances for {width} scan outputs")
        say(f"dict_cluster: chains 0 to {lanes * LANE_CHAINS_PER_LANE - 1} pass through {lanes} lanes")
        for chain in range(lanes * LANE_CHAINS_PER_LANE):
            lengths[chain] += len(lane_order.get(chain % LANE_CHAINS_PER_LANE, []))
        netlists.append(lane_netlist)

    extra = sorted(set(order) - set(lengths))
    if extra:
        raise CannotRun(f"order file {arguments.chains} names chain {extra[0]}, which has no scan_out bit")
    return netlists, lengths, lanes


def write_pattern(path, lengths, seed):
    """Random scan_in bits and the scan_out bits that they give."""
    chains = sorted(lengths)
    cycles = max(lengths.values()) + MARGIN
    generator = random.Random(seed)
    stimulus = {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in chains}
    with open(path, "w") as pattern:
        for cycle in range(cycles):
            scan_in = []
            filled = []
            expected = []
            for chain in reversed(chains):
                length = lengths[chain]
                scan_in.append(str(stimulus[chain][cycle]))
                if 0 < length <= cycle:
                    filled.append("1")
                    expected.append(str(stimulus[chain][cycle - length] ^ (length & 1)))
                else:
                    filled.append("0")
                    expected.append("0")
            pattern.write(f"{''.join(scan_in)} {''.join(filled)} {''.join(expected)}\n")
    return cycles


def compile_simulation(arguments, netlists, build):
    """Verilate the testbench with the netlists, unless nothing has changed."""
    if shutil.which("verilator") is None:
        raise CannotRun("verilator not found")
    sources = [TESTBENCH / "scan_shift_checker.sv", TESTBENCH / f"{TOPS[arguments.level]}.sv"]
    sources += [require(model, "model") for model in arguments.models] + list(netlists)
    objects = build / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads),
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-SPECIFYIGN", "-Wwarn-UNDRIVEN",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", TOPS[arguments.level], "-Mdir", str(objects), "-o", "scan_shift"]

    # Verilate the lane once for all its instances in the cluster
    if arguments.level == "cluster":
        hierarchy = build / "hierarchy.vlt"
        hierarchy.write_text("// Generated by scripts/scan_shift.py\n"
                             "`verilator_config\n"
                             "hier_block -module \"dict_lane\"\n")
        command += ["--hierarchical", str(hierarchy)]
    command += [str(source) for source in sources]

    # Skip the build when the sources and the command are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = objects / "sources.sha256"
    binary = objects / "scan_shift"
    log = build / "verilate.log"
    if binary.is_file() and stamp.is_file() and log.is_file() and stamp.read_text() == digest.hexdigest():
        say(f"simulation {binary} is up to date")
        return binary, log.read_text()

    say(f"verilating {TOPS[arguments.level]} with {len(netlists)} netlists on {arguments.threads} threads")
    if objects.exists():
        shutil.rmtree(objects)
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=arguments.compile_timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"verilator ran past {arguments.compile_timeout} s, see {log}")
    text = log.read_text()
    if process.returncode != 0 or not binary.is_file():
        errors = [line for line in text.splitlines() if line.startswith("%Error")]
        raise CannotRun(f"verilator failed, see {log}:\n" + "\n".join(errors[:10]))

    # Refuse warnings that point at the testbench, such as a port of another width
    own = [line for line in text.splitlines() if line.startswith("%Warning") and str(TESTBENCH) in line]
    if own:
        raise CannotRun(f"the testbench does not fit the netlist, see {log}:\n" + "\n".join(own[:10]))
    stamp.write_text(digest.hexdigest())
    say(f"verilated in {time.time() - start:.0f} s")
    return binary, text


def undriven_chains(text, netlists, lengths, lanes):
    """Chains whose scan_out bit Verilator finds undriven in a netlist."""
    warning = re.compile(r"^%Warning-UNDRIVEN: ([^:]+):\d+:\d+: .*not driven: 'scan_out'(\S*)")
    found = set()
    for line in text.splitlines():
        match = warning.match(line)
        if not match:
            continue
        bits = set()
        for first, last in re.findall(r"\[(\d+)(?::(\d+))?\]", match.group(2)):
            low, high = sorted((int(first), int(last or first)))
            bits.update(range(low, high + 1))
        if Path(match.group(1)) == Path(netlists[0]):
            found.update(bits or set(lengths))
        elif len(netlists) > 1 and Path(match.group(1)) == Path(netlists[1]):
            lane_bits = bits or set(range(LANE_CHAINS_PER_LANE))
            found.update(chain for chain in range(lanes * LANE_CHAINS_PER_LANE)
                         if chain % LANE_CHAINS_PER_LANE in lane_bits)
    return found


def run_seed(binary, build, pattern, seed, timeout, echo, results):
    log = build / f"run_{seed}.log"
    samples = build / f"samples_{seed}.txt"
    command = [str(binary), f"+pattern={pattern}", f"+samples={samples}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    timed_out = threading.Event()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

        def stop():
            timed_out.set()
            process.kill()

        timer = threading.Timer(timeout, stop)
        timer.start()
        for line in process.stdout:
            output.write(line)
            if echo and line.startswith("cycle "):
                say(f"  {line.rstrip()}")
        process.wait()
        timer.cancel()
    results[seed] = (process.returncode, log, samples, timed_out.is_set())


def parse_run(log, chains):
    results = {}
    ended = False
    pattern = re.compile(r"RESULT chain (\d+) compared (\d+) mismatches (\d+) first (-?\d+) expected (\S+) got (\S+)$")
    for line in log.read_text().splitlines():
        match = pattern.match(line)
        if match:
            chain, compared, mismatches, first = (int(value) for value in match.groups()[:4])
            results[chain] = (compared, mismatches, first, match.group(5), match.group(6))
        elif line.startswith("END cycles"):
            ended = True
    if not ended or sorted(results) != chains:
        raise CannotRun(f"{log} has no complete result, see its last lines")
    return results


def first_disagreement(samples, chains, width, lengths):
    """First filled cycle of each chain at which two runs sample different bits."""
    runs = [path.read_text().split() for path in samples]
    if len(runs[0]) != len(runs[1]):
        raise CannotRun(f"{samples[0]} and {samples[1]} differ in length")
    found = {}
    for cycle, (first, second) in enumerate(zip(*runs)):
        if len(first) != width or len(second) != width:
            raise CannotRun(f"sample line {cycle + 1} is not {width} bits wide")
        for chain in chains:
            position = width - 1 - chain
            if chain not in found and 0 < lengths[chain] <= cycle and first[position] != second[position]:
                found[chain] = cycle
    return found


def run(arguments):
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Chains and pattern
    netlists, lengths, lanes = chain_lengths(arguments, build)
    pattern = build / "pattern.txt"
    cycles = write_pattern(pattern, lengths, arguments.seed)
    say(f"pattern of {cycles} cycles in {pattern}")

    # Build, then two runs from different random initial states
    binary, messages = compile_simulation(arguments, netlists, build)
    undriven = undriven_chains(messages, netlists, lengths, lanes)
    say(f"shifting {cycles} cycles, seeds {SEEDS[0]} and {SEEDS[1]}")
    shift_start = time.time()
    results = {}
    threads = [threading.Thread(target=run_seed,
                                args=(binary, build, pattern, seed, arguments.timeout, seed == SEEDS[0], results))
               for seed in SEEDS]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    for seed in SEEDS:
        if seed not in results:
            raise CannotRun(f"seed {seed} could not be started, see {build / f'run_{seed}.log'}")
        returncode, log, _, timed_out = results[seed]
        if timed_out:
            raise CannotRun(f"seed {seed} ran past {arguments.timeout} s, see {log}")
        if returncode != 0:
            raise CannotRun(f"seed {seed} stopped with code {returncode}, see {log}")
    say(f"shifted in {time.time() - shift_start:.0f} s")

    # Report each chain
    # The simulation has two states only, so an unknown value shows as a
    # difference between the two runs, whose initial states are random.
    chains = sorted(lengths)
    outcomes = [parse_run(results[seed][1], chains) for seed in SEEDS]
    unknown = first_disagreement([results[seed][2] for seed in SEEDS], chains, len(chains), lengths)
    failed = 0
    lines = []
    for chain in chains:
        length = lengths[chain]
        compared, mismatches, first, expected, got = outcomes[0][chain]
        if length == 0:
            verdict = f"FAIL chain {chain}: no flops in the order file"
        elif chain in undriven:
            verdict = f"FAIL chain {chain}: length {length}, scan_out is not driven (Z)"
        elif chain in unknown:
            verdict = (f"FAIL chain {chain}: length {length}, unknown at cycle {unknown[chain]} "
                       f"(bit {unknown[chain] - length}), the two runs sample different values")
        elif mismatches:
            verdict = (f"FAIL chain {chain}: length {length}, first mismatch at bit {first - length} "
                       f"(cycle {first}), expected {expected} got {got}, {mismatches} of {compared} bits wrong")
        elif compared < cycles - length:
            verdict = f"FAIL chain {chain}: length {length}, only {compared} of {cycles - length} bits compared"
        else:
            verdict = f"PASS chain {chain}: length {length}, {compared} bits compared"
        if verdict.startswith("FAIL"):
            failed += 1
        lines.append(verdict)
        say(verdict)
    summary = (f"scan shift {arguments.level}: {len(chains)} chains, {len(chains) - failed} passed, {failed} failed "
               f"in {time.time() - start:.0f} s")
    say(summary)
    (build / "report.txt").write_text("# Generated by scripts/scan_shift.py\n" + "\n".join(lines + [summary]) + "\n")
    return 1 if failed else 0


def cut(arguments):
    """Copy a netlist with the scan input of one chain flop tied low."""
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    settings = {}
    for number, line in enumerate(require(arguments.case, "case").read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("chain", "position"):
            raise CannotRun(f"{arguments.case}:{number}: line not understood: {line}")
        settings[fields[0]] = fields[1]
    if set(settings) != {"chain", "position"} or not settings["chain"].isdigit():
        raise CannotRun(f"{arguments.case} must give chain and position")

    # Find the flop
    chain = int(settings["chain"])
    names = read_order(arguments.chains).get(chain)
    if not names:
        raise CannotRun(f"chain {chain} is not in {arguments.chains}")
    position = len(names) // 2 if settings["position"] == "middle" else int(settings["position"])
    if not 0 < position < len(names):
        raise CannotRun(f"position {position} is not inside chain {chain} of {len(names)} flops")
    name = names[position]

    # Tie its scan input low in a copy of the netlist
    netlist = verilog_of(arguments.netlist, build, "dict_lane.v")
    lines = netlist.read_text().splitlines(keepends=True)
    header = re.compile(r"^\s*SDFH\w+\s+\\?" + re.escape(name) + r"\s+\(")
    starts = [index for index, line in enumerate(lines) if header.match(line)]
    if len(starts) != 1:
        raise CannotRun(f"flop {name} found {len(starts)} times in {netlist}")
    index = starts[0]
    while True:
        if index >= len(lines):
            raise CannotRun(f"flop {name} has no SI connection in {netlist}")
        lines[index], count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", lines[index])
        if count or lines[index].rstrip().endswith(");"):
            break
        index += 1
    if not count:
        raise CannotRun(f"flop {name} has no SI connection in {netlist}")
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w") as copy:
        copy.write(f"// Generated by scripts/scan_shift.py from {netlist}: chain {chain} cut at flop {position}\n")
        copy.writelines(lines)
    say(f"cut chain {chain} at flop {position} of {len(names)} ({name}): scan input tied low in {output}")
    return 0


def ports(arguments):
    """Elaborate a testbench against the RTL and refuse any finding in it."""
    if shutil.which("verilator") is None:
        raise CannotRun("verilator not found")
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    testbench = require(arguments.testbench or TESTBENCH / f"{TOPS[arguments.level]}.sv", "testbench")
    sources = [require(TESTBENCH / "scan_shift_checker.sv", "checker"), testbench]
    sources += [require(source, "source") for source in dict.fromkeys(arguments.models + arguments.rtl)]
    log = build / f"ports_{arguments.level}.log"
    command = ["verilator", "--lint-only", "-Wall", "-Wno-fatal", "-Wno-PINCONNECTEMPTY",
               "--top-module", TOPS[arguments.level]] + [str(source) for source in sources]
    say(f"elaborating {testbench} against the {MODULES[arguments.level]} RTL")
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=600)
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith("%Error")]
    findings = [line for line in text.splitlines() if line.startswith("%Warning") and str(testbench) in line]
    if result.returncode != 0 and not errors:
        raise CannotRun(f"verilator stopped with code {result.returncode}, see {log}")
    for line in errors + findings:
        say(f"  {line}")
    if errors or findings:
        say(f"FAIL ports {arguments.level}: {len(errors)} errors and {len(findings)} findings "
            f"in the testbench, see {log}")
        return 1
    say(f"PASS ports {arguments.level}: {testbench.name} fits the ports of {MODULES[arguments.level]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain")
    commands = parser.add_subparsers(dest="command", required=True)

    simulate = commands.add_parser("run", help="shift a random pattern through every chain")
    simulate.add_argument("--level", choices=sorted(TOPS), required=True)
    simulate.add_argument("--netlist", required=True, help="netlist of the level (.v, or .odb to write one)")
    simulate.add_argument("--chains", required=True, help="order file of the level")
    simulate.add_argument("--lane-netlist", help="lane netlist, for the cluster")
    simulate.add_argument("--lane-chains", help="lane order file, for the cluster")
    simulate.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    simulate.add_argument("--build", required=True)
    simulate.add_argument("--threads", type=int, default=4)
    simulate.add_argument("--seed", type=int, default=1, help="seed of the pattern")
    simulate.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    simulate.add_argument("--compile-timeout", type=int, default=3600)

    broken = commands.add_parser("cut", help="copy a netlist with one chain cut")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chains", required=True)
    broken.add_argument("--case", required=True, help="file giving the chain and position of the cut")
    broken.add_argument("--output", required=True)
    broken.add_argument("--build", required=True)

    elaborate = commands.add_parser("ports", help="elaborate a testbench against the RTL")
    elaborate.add_argument("--level", choices=sorted(TOPS), required=True)
    elaborate.add_argument("--testbench", help="testbench file in place of the committed one")
    elaborate.add_argument("--rtl", nargs="+", required=True)
    elaborate.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    elaborate.add_argument("--build", required=True)

    arguments = parser.parse_args()
    actions = {"run": run, "cut": cut, "ports": ports}
    try:
        return actions[arguments.command](arguments)
    except CannotRun as error:
        say(f"FAIL scan shift cannot run: {error}")
        return 2
    except (OSError, subprocess.SubprocessError) as error:
        say(f"FAIL scan shift cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
