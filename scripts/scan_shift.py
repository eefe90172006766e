#!/usr/bin/env python3
"""Scan shift simulation of a level's final netlist through every chain."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

STDCELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$")
PERIOD_NS = 10
CLOCK_PORTS = ("clk", "hclk")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class ScanError(Exception):
    pass


def read_chains(path):
    """Chain number to (clock, flop names), as the layout flow wrote them."""
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+) clock (\S+) flops (\d+)", line)
        if header:
            current = int(header.group(1))
            if current in chains:
                raise ScanError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = (header.group(2), int(header.group(3)), [])
            continue
        if current is None or not line.startswith("  "):
            raise ScanError(f"{path}:{number}: cannot parse '{line}'")
        chains[current][2].append(line.strip().replace("\\", ""))
    for chain, (clock, count, flops) in chains.items():
        if count != len(flops):
            raise ScanError(f"{path}: chain {chain} says {count} flops and lists {len(flops)}")
    return {chain: (clock, flops) for chain, (clock, count, flops) in chains.items()}


def read_netlist(path):
    """Module name, ports as (direction, width, name), and instance name to cell."""
    text = Path(path).read_text()
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise ScanError(f"{path}: expected one module, found {len(modules)}")
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        if msb and int(lsb) != 0:
            raise ScanError(f"{path}: port {name} does not start at bit 0")
        ports.append((direction, width, name))
    cells = {}
    for cell, name in re.findall(r"^ (\w+) +(\\\S+|\w+) +\(", text, re.M):
        cells[name.lstrip("\\")] = cell
    return modules[0], ports, cells, text


def check_scan_flops(label, chains, cells):
    """Every chain flop is a scan flop of the netlist, and every scan flop is on one chain."""
    seen = {}
    for chain, (clock, flops) in chains.items():
        for flop in flops:
            cell = cells.get(flop)
            if cell is None:
                raise ScanError(f"{label}: chain {chain} flop {flop} is not in the netlist")
            if not SCAN_FLOP.match(cell):
                raise ScanError(f"{label}: chain {chain} flop {flop} is a {cell}, not a scan flop")
            if flop in seen:
                raise ScanError(f"{label}: flop {flop} is on chains {seen[flop]} and {chain}")
            seen[flop] = chain
    loose = sorted(name for name, cell in cells.items() if SCAN_FLOP.match(cell) and name not in seen)
    if loose:
        raise ScanError(f"{label}: {len(loose)} scan flops on no chain, first {loose[0]}")


def expected_chains(level, layout, slice_layout, netlists):
    """Chain number to (clock, flops from scan_in to scan_out), each flop as its instance path below the level.

    SDFH has only QN, so every flop inverts and the parity of the length is the inversion.
    """
    slice_chains = read_chains(Path(slice_layout) / "scan_chains.txt")
    check_scan_flops("prc_slice", slice_chains, netlists["prc_slice"][2])
    if sorted(slice_chains) != [0, 1, 2, 3]:
        raise ScanError(f"prc_slice: chains {sorted(slice_chains)}, expected 0 to 3")
    if level == "prc_slice":
        return {chain: (clock, [(flop,) for flop in flops]) for chain, (clock, flops) in slice_chains.items()}

    top_chains = read_chains(Path(layout) / "scan_chains.txt")
    top_cells = netlists["prc_top"][2]
    check_scan_flops("prc_top", top_chains, top_cells)
    if sorted(top_chains) != [16, 17, 18, 19]:
        raise ScanError(f"prc_top: chains {sorted(top_chains)}, expected 16 to 19")
    slices = sorted(name for name, cell in top_cells.items() if cell == "prc_slice")
    if slices != [f"u_slice{index}" for index in range(8)]:
        raise ScanError(f"prc_top: slice instances {slices}, expected u_slice0 to u_slice7")

    # Chain 4c+k runs through chain k of slice c and then of slice c+4
    chains = {}
    for column in range(4):
        for k in range(4):
            clock, flops = slice_chains[k]
            chains[4 * column + k] = (clock, [(f"u_slice{index}", flop)
                                              for index in (column, column + 4) for flop in flops])
    for chain, (clock, flops) in top_chains.items():
        chains[chain] = (clock, [(flop,) for flop in flops])
    return chains


def break_chain(text, chains, kind, chain, positions, label):
    """A copy of the netlist text with one link of a chain cut, two links swapped or two flops exchanged."""
    flops = chains[chain][1]
    for position in positions:
        if not 0 < position < len(flops) - 1:
            raise ScanError(f"break: chain {chain} has no inner flop {position}")
    if len(positions) != (2 if kind == "exchange" else 1):
        raise ScanError(f"break: {kind} takes {2 if kind == 'exchange' else 1} positions, not {len(positions)}")

    def scan_input(name):
        written = "\\" + name if re.search(r"\W", name) else name
        block = re.compile(r"(^ SDFHx[1-4]_ASAP7_75t_\w+ +" + re.escape(written)
                           + r" +\([^;]*?\.SI\()([^)]*)(\))", re.M | re.S)
        found = list(block.finditer(text))
        if len(found) != 1:
            raise ScanError(f"break: found {len(found)} instances of {name}")
        return found[0]

    def reconnect(nets):
        edited = text
        matches = {position: scan_input(flops[position]) for position in nets}
        for position in sorted(nets, key=lambda position: matches[position].start(2), reverse=True):
            match = matches[position]
            edited = edited[:match.start(2)] + nets[position] + edited[match.end(2):]
        return edited

    position = positions[0]
    if kind == "cut":
        match = scan_input(flops[position])
        print(f"break: {label} chain {chain} flop {position} ({flops[position]}) "
              f"has its scan input {match.group(2)} cut")
        return text[:match.start(2)] + text[match.end(2):]
    if kind == "swap":
        first = scan_input(flops[position]).group(2)
        second = scan_input(flops[position + 1]).group(2)
        print(f"break: {label} chain {chain} flops {position} and {position + 1} swap their scan inputs "
              f"{first} and {second}")
        return reconnect({position: second, position + 1: first})
    if kind == "exchange":
        # Only scan inputs are moved, so the two flops change places in the
        # chain and its length and inversion stay as they were
        first, second = sorted(positions)
        if first == second:
            raise ScanError(f"break: chain {chain} cannot exchange flop {first} with itself")
        link = {index: scan_input(flops[index]).group(2) for index in (first, first + 1, second, second + 1)}
        if second == first + 1:
            nets = {second: link[first], first: link[second + 1], second + 1: link[first + 1]}
        else:
            nets = {second: link[first], first + 1: link[second + 1],
                    first: link[second], second + 1: link[first + 1]}
        print(f"break: {label} chain {chain} flops {first} ({flops[first]}) and {second} ({flops[second]}) "
              f"exchange places")
        return reconnect(nets)
    raise ScanError(f"break: unknown kind {kind}")


def write_cell_models(kit, work, netlists):
    """Model files for the run: the kit's RVT models in place, and wrappers for the L and SL cells."""
    stdcell = Path(kit) / "verilog" / "stdcell"
    files = [stdcell / name for name in STDCELL_FILES]
    ports = {}
    for path in files:
        if not path.is_file():
            raise ScanError(f"no cell model {path}")
        for name, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", path.read_text(), re.M | re.S):
            pins = []
            for direction, names in re.findall(r"^\s*(input|output)\s+([\w\s,]+);", body, re.M):
                pins.extend((direction, pin.strip()) for pin in names.split(","))
            ports[name] = pins
    used = set()
    for text in netlists:
        used.update(re.findall(r"^ (\w+_ASAP7_75t_(?:L|SL)) ", text, re.M))
    lines = ["// Wrappers that give the L and SL cells their RVT function"]
    for cell in sorted(used):
        rvt = CELL_SUFFIX.sub(r"\1_ASAP7_75t_R", cell)
        if rvt not in ports:
            raise ScanError(f"no model of {rvt} for {cell}")
        pins = ports[rvt]
        if not pins:
            lines.append(f"module {cell};")
            lines.append("endmodule")
            continue
        lines.append(f"module {cell} ({', '.join(pin for direction, pin in pins)});")
        for direction, pin in pins:
            lines.append(f"    {direction} {pin};")
        lines.append(f"    {rvt} base ({', '.join(f'.{pin}({pin})' for direction, pin in pins)});")
        lines.append("endmodule")
    wrappers = Path(work) / "cell_wrappers.v"
    wrappers.write_text("\n".join(lines) + "\n")
    return [str(path) for path in files] + [str(wrappers)]


def reference(path):
    """Hierarchical name of a flop's QN pin below the testbench."""
    parts = ["dut"] + [part if SIMPLE_NAME.match(part) else "\\" + part + " " for part in path] + ["QN"]
    return ".".join(parts)


def write_testbench(work, module, ports, chains, cycles, samples, seed):
    """Testbench and pattern file. Each line of the pattern is one cycle, scan_in[N-1] first."""
    scan_in = [width for direction, width, name in ports if name == "scan_in"]
    scan_out = [width for direction, width, name in ports if name == "scan_out"]
    names = {name for direction, width, name in ports}
    if not scan_in or not scan_out or scan_in != scan_out or "scan_en" not in names or "clk" not in names:
        raise ScanError(f"{module}: no matching scan_in, scan_out, scan_en and clk ports")
    width = scan_in[0]
    if sorted(chains) != list(range(width)):
        raise ScanError(f"{module}: {width} scan ports but chains {sorted(chains)}")

    generator = random.Random(seed)
    pattern = [[generator.randrange(2) for chain in range(width)] for cycle in range(cycles)]
    pattern_file = Path(work) / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bits[chain]) for chain in reversed(range(width))) + "\n"
                                    for bits in pattern))

    connections = []
    for direction, port_width, name in ports:
        if name in CLOCK_PORTS:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({port_width}'d0)")

    # One vector of QN values per chain, scan_in side in the most significant bit
    states = []
    displays = []
    for chain in sorted(chains):
        flops = chains[chain][1]
        names = (",\n" + " " * 8).join(reference(path) for path in flops)
        states.append(f"    wire [{len(flops) - 1}:0] state_{chain} = {{\n        {names}\n    }};\n")
        displays.append(f'                $display("STATE %0d {chain} %b", cycle, state_{chain});')

    text = f"""`timescale 1ns/1ps
module scan_shift_tb;

    localparam CYCLES = {cycles};
    localparam SAMPLES = {samples};

    reg              clock = 1'b0;
    reg  [{width - 1}:0]      scan_in = {width}'d0;
    wire [{width - 1}:0]      scan_out;
    reg  [{width - 1}:0]      pattern [0:CYCLES-1];
    integer          cycle;

    {module} dut (
        {(','+chr(10)+'        ').join(connections)}
    );

{chr(10).join(states)}
    // Both clocks rise at 5 ns in every 10 ns. The output and, in the last
    // cycles, every flop are read and the next bit is driven while the clock
    // is low.
    initial begin
        $readmemb("{pattern_file.resolve()}", pattern);
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            #{PERIOD_NS / 4};
            $display("OUT %0d %b", cycle, scan_out);
            if (cycle >= CYCLES - SAMPLES) begin
{chr(10).join(displays)}
            end
            scan_in = pattern[cycle];
            #{PERIOD_NS / 4};
            clock = 1'b1;
            #{PERIOD_NS / 2};
            clock = 1'b0;
        end
        $display("SHIFT DONE %0d", CYCLES);
        $finish;
    end

endmodule
"""
    testbench = Path(work) / "scan_shift_tb.v"
    testbench.write_text(text)
    return str(testbench), pattern


def read_outputs(log, chains, cycles, samples):
    """Scan outputs by cycle, scan_out[0] first, and flop states by (cycle, chain), scan_in side first."""
    width = len(chains)
    outputs = {}
    states = {}
    done = False
    for line in Path(log).read_text().splitlines():
        match = re.match(r"OUT (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            bits = match.group(2).lower()
            if len(bits) != width:
                raise ScanError(f"{log}: line '{line.strip()}' has {len(bits)} bits, expected {width}")
            outputs[int(match.group(1))] = bits[::-1]
            continue
        match = re.match(r"STATE (\d+) (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            cycle, chain, bits = int(match.group(1)), int(match.group(2)), match.group(3).lower()
            if chain not in chains or len(bits) != len(chains[chain][1]):
                raise ScanError(f"{log}: state of chain {chain} in cycle {cycle} has {len(bits)} bits")
            states[cycle, chain] = bits
        elif line.strip() == f"SHIFT DONE {cycles}":
            done = True
        elif line.startswith(("OUT", "STATE")):
            raise ScanError(f"{log}: cannot parse '{line.strip()[:80]}'")
    if not done:
        raise ScanError(f"{log}: the simulation did not reach its end")
    if sorted(outputs) != list(range(cycles)):
        raise ScanError(f"{log}: {len(outputs)} output lines for {cycles} cycles")
    expected = {(cycle, chain) for cycle in range(cycles - samples, cycles) for chain in chains}
    if set(states) != expected:
        raise ScanError(f"{log}: {len(states)} state lines, expected {len(expected)}")
    return [outputs[cycle] for cycle in range(cycles)], states


def find_delay(pattern, outputs, chain, source, margin):
    """Delay and inversion at which scan_out[chain] repeats scan_in[source], or None."""
    cycles = len(outputs)
    for delay in range(1, cycles - margin + 1):
        for inversion in (0, 1):
            if all(outputs[cycle][chain] == str(pattern[cycle - delay][source] ^ inversion)
                   for cycle in range(delay, cycles)):
                return delay, inversion
    return None


def judge(chains, pattern, outputs, margin):
    """Chains whose scan output is not their scan input, delayed by the length and inverted by its parity."""
    failures = []
    cycles = len(outputs)
    for chain in sorted(chains):
        clock, length = chains[chain][0], len(chains[chain][1])
        inversion = length % 2
        unknown = [cycle for cycle in range(length, cycles) if outputs[cycle][chain] not in "01"]
        wrong = [cycle for cycle in range(length, cycles) if outputs[cycle][chain] in "01"
                 and int(outputs[cycle][chain]) != pattern[cycle - length][chain] ^ inversion]
        if not unknown and not wrong:
            print(f"chain {chain:2d} {clock:4s} length {length:4d} inversion {inversion}: pass")
            continue
        if unknown:
            reason = (f"{len(unknown)} unknown values from cycle {unknown[0]} "
                      f"('{outputs[unknown[0]][chain]}')")
        else:
            reason = f"{len(wrong)} wrong bits from cycle {wrong[0]}"
        found = None
        if not unknown:
            for source in [chain] + [other for other in sorted(chains) if other != chain]:
                found = find_delay(pattern, outputs, chain, source, margin)
                if found:
                    reason += (f", and the output repeats scan_in[{source}] after {found[0]} cycles"
                               f" with inversion {found[1]}")
                    break
            if not found:
                reason += ", and the output repeats no scan input at any delay"
        print(f"chain {chain:2d} {clock:4s} length {length:4d} inversion {inversion}: FAIL, {reason}")
        failures.append(chain)
    return failures


def judge_order(chains, pattern, states):
    """Chains on which a flop does not hold the bits of its own position.

    Flop p from scan_in has captured scan_in p cycles before the last edge,
    through p + 1 inverting stages. Its bits over the sampled cycles are its
    signature, and each position needs one of its own, or an exchange of two
    flops could hold the same bits.
    """
    sampled = sorted({cycle for cycle, chain in states})
    failures = []
    for chain in sorted(chains):
        flops = chains[chain][1]
        signatures = ["".join(str(pattern[cycle - 1 - position][chain] ^ (position + 1) % 2) for cycle in sampled)
                      for position in range(len(flops))]
        owner = {signature: position for position, signature in enumerate(signatures)}
        if len(owner) != len(flops):
            raise ScanError(f"chain {chain}: {len(flops) - len(owner)} positions share a signature over "
                            f"{len(sampled)} cycles, so the order check cannot decide. Give more --samples.")

        unknown = []
        misplaced = []
        for position in range(len(flops)):
            seen = "".join(states[cycle, chain][position] for cycle in sampled)
            if seen == signatures[position]:
                continue
            if set(seen) - set("01"):
                unknown.append(position)
            else:
                misplaced.append((position, owner.get(seen)))

        if not unknown and not misplaced:
            print(f"chain {chain:2d} order of {len(flops):4d} flops: pass")
            continue
        reasons = []
        if misplaced:
            reasons.append(f"{count_flops(len(misplaced))} out of place")
        if unknown:
            reasons.append(f"{count_flops(len(unknown))} unknown from position {unknown[0]} "
                           f"({'/'.join(flops[unknown[0]])})")
        print(f"chain {chain:2d} order of {len(flops):4d} flops: FAIL, {' and '.join(reasons)}")
        for position, source in misplaced[:4]:
            held = f"position {source}" if source is not None else "no position"
            print(f"    flop {position} ({'/'.join(flops[position])}) holds the bits of {held}")
        failures.append(chain)
    return failures


def count_flops(count):
    return f"{count} flop" if count == 1 else f"{count} flops"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a final netlist")
    parser.add_argument("--level", required=True, choices=["prc_slice", "prc_top"])
    parser.add_argument("--layout", required=True, help="layout folder of the level")
    parser.add_argument("--slice-layout", help="layout folder of the slice, for the top")
    parser.add_argument("--kit", required=True, help="the kit's platform folder")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--work", required=True, help="build folder of the run")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, in which @FILES@, @TOP@ and @SEED@ are replaced")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond the longest chain")
    parser.add_argument("--samples", type=int, default=48,
                        help="last cycles in which every flop is read, at most the margin")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--break", dest="breaks", default=None,
                        help="file of links to break in a copy of the level's netlist")
    options = parser.parse_args()

    begin = time.time()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    slice_layout = options.slice_layout or options.layout

    try:
        paths = {options.level: Path(options.layout) / f"{options.level}.v"}
        if options.level == "prc_top":
            paths["prc_slice"] = Path(slice_layout) / "prc_slice.v"
        netlists = {level: read_netlist(path) for level, path in paths.items()}
        chains = expected_chains(options.level, options.layout, slice_layout, netlists)
        module, ports, cells, text = netlists[options.level]

        # Broken copy of the level's own netlist
        if options.breaks:
            level_chains = read_chains(Path(options.layout) / "scan_chains.txt")
            for line in Path(options.breaks).read_text().splitlines():
                fields = line.split("#")[0].split()
                if not fields:
                    continue
                if len(fields) not in (3, 4) or not all(field.isdigit() for field in fields[1:]):
                    raise ScanError(f"{options.breaks}: cannot parse '{line}'")
                text = break_chain(text, level_chains, fields[0], int(fields[1]),
                                   [int(field) for field in fields[2:]], options.level)
            paths[options.level] = work / f"{options.level}_broken.v"
            paths[options.level].write_text(text)
            netlists[options.level] = (module, ports, cells, text)

        if not 0 < options.samples <= options.margin:
            raise ScanError(f"--samples {options.samples} must be from 1 to the margin, {options.margin}")
        longest = max(len(flops) for clock, flops in chains.values())
        cycles = longest + options.margin
        models = write_cell_models(options.kit, work, [netlist[3] for netlist in netlists.values()])
        testbench, pattern = write_testbench(work, module, ports, chains, cycles, options.samples, options.seed)
        files = work / "files.f"
        files.write_text("\n".join([testbench] + [str(path) for path in paths.values()] + models
                                   + [options.sram_model]) + "\n")

        fields = {"@FILES@": str(files), "@TOP@": "scan_shift_tb", "@SEED@": str(options.seed)}
        command = [fields.get(word, word) for word in shlex.split(options.simulate)]
        log = work / "simulation.log"
        print(f"scan shift: {options.level}, {len(chains)} chains, {cycles} cycles, log in {log}")
        start = time.time()
        with open(log, "w") as handle:
            try:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=options.timeout).returncode
            except subprocess.TimeoutExpired:
                raise ScanError(f"the simulation ran past {options.timeout} s")
        print(f"scan shift: simulation took {time.time() - start:.0f} s and exited {status}")
        if status != 0:
            print("".join(log.read_text().splitlines(keepends=True)[-20:]), end="")
            raise ScanError(f"the simulator exited {status}")

        outputs, states = read_outputs(log, chains, cycles, options.samples)
        shift_failures = judge(chains, pattern, outputs, options.margin)
        order_failures = judge_order(chains, pattern, states)
    except (ScanError, OSError) as error:
        print(f"scan shift: {error}")
        print(f"scan shift: took {time.time() - begin:.0f} s")
        print(f"SCAN FAIL {options.level}")
        return 1

    print(f"scan shift: took {time.time() - begin:.0f} s")

    for label, failing in (("shift through", shift_failures), ("flop order", order_failures)):
        listed = " ".join(str(chain) for chain in failing) or "none"
        print(f"scan shift: {label} fails on chains {listed}")

    failures = sorted(set(shift_failures) | set(order_failures))
    lengths = " ".join(f"{chain}:{len(chains[chain][1])}" for chain in sorted(chains))
    if failures:
        failing = " ".join(str(chain) for chain in failures)
        print(f"SCAN FAIL {options.level}: {len(failures)} of {len(chains)} chains fail ({failing})")
        return 1
    print(f"SCAN PASS {options.level}: {len(chains)} chains with every flop in its place, lengths {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
