#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import shlex
import subprocess
import tomllib

import cell_models
import liberty
import netlist as netlist_module
from result import Result


class ScanError(Exception):
    pass


def scan_polarity(cell):
    """Inversion from SI to the output with the scan enable high, or None for a cell that is no scan flop."""
    if "SI" not in cell.pins or "SE" not in cell.pins or len(cell.states) != 1 or cell.states[0]["kind"] != "ff":
        return None
    state = cell.states[0]
    variable, complement = state["variables"][:2]
    next_state = liberty.parse_function(state["next_state"])
    others = sorted(liberty.names(next_state) - {"SI", "SE"})
    stored = set()
    for data in range(2):
        for scan_in in range(2):
            values = dict.fromkeys(others, data)
            values.update(SI=scan_in, SE=1)
            stored.add((scan_in, liberty.evaluate(next_state, values)))
    if stored == {(0, 0), (1, 1)}:
        inversion = 0
    elif stored == {(0, 1), (1, 0)}:
        inversion = 1
    else:
        raise ScanError(f"{cell.name}: with SE high the flop does not take SI")
    if len(cell.outputs) != 1:
        raise ScanError(f"{cell.name}: scan flop with {len(cell.outputs)} outputs")
    output = cell.pins[cell.outputs[0]]["function"]
    tree = liberty.parse_function(output)
    low = liberty.evaluate(tree, {variable: 0, complement: 1})
    high = liberty.evaluate(tree, {variable: 1, complement: 0})
    if (low, high) == (0, 1):
        return cell.outputs[0], inversion
    if (low, high) == (1, 0):
        return cell.outputs[0], 1 - inversion
    raise ScanError(f"{cell.name}: output {output} does not follow the state")


class Design:
    def __init__(self, graph):
        self.graph = graph
        self.polarity = {}
        self.scan = {}
        for master, cell in graph.cells.items():
            self.polarity[master] = netlist_module.single_input_polarity(cell)
            found = scan_polarity(cell)
            if found:
                self.scan[master] = found

    def master(self, inst):
        return self.graph.netlist.instances[inst][0]

    def source(self, net, through_gates=True):
        """Port behind a net, through buffers, inverters and clock gates, with the inversions counted."""
        inversions = 0
        for _ in range(200):
            driver = self.graph.driver.get(net)
            if driver is None:
                return None, inversions
            inst, pin = driver
            if inst == "PORT":
                return pin, inversions
            master = self.master(inst)
            cell = self.graph.cells[master]
            if self.polarity.get(master) is not None:
                inversions += self.polarity[master]
                net = self.graph.pin_net.get((inst, cell.inputs[0]))
            elif through_gates and cell.gating:
                clock = [p for p in cell.inputs if p.upper().startswith("CLK")]
                net = self.graph.pin_net.get((inst, clock[0])) if clock else None
            else:
                return f"{inst}/{pin} ({master})", inversions
        raise ScanError(f"no port within 200 cells of {net}")

    def next_stops(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        reached = []
        frontier = [(net, 0)]
        while frontier:
            current, inversions = frontier.pop()
            for inst, pin in self.graph.loads.get(current, []):
                if inst == "PORT":
                    reached.append((inst, pin, inversions))
                    continue
                master = self.master(inst)
                if master in self.scan and pin == "SI":
                    reached.append((inst, pin, inversions))
                elif self.polarity.get(master) is not None:
                    cell = self.graph.cells[master]
                    frontier.append((self.graph.pin_net[(inst, cell.outputs[0])], inversions + self.polarity[master]))
        return reached

    def trace(self, index):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        net, inversions, flops, domains = start, 0, [], {}
        while True:
            stops = self.next_stops(net)
            ends = [s for s in stops if s[0] == "PORT" and s[1] == end]
            flops_next = [s for s in stops if s[1] == "SI"]
            if ends and not flops_next:
                inversions += ends[0][2]
                break
            if len(flops_next) != 1:
                raise ScanError(f"chain {index} reaches {len(flops_next)} scan inputs after {len(flops)} flops"
                                + (f" ({', '.join(s[0] for s in flops_next[:3])})" if flops_next else ""))
            inst, _, path_inversions = flops_next[0]
            if inst in domains:
                raise ScanError(f"chain {index} loops at {inst}")
            output, flop_inversion = self.scan[self.master(inst)]
            inversions += path_inversions + flop_inversion
            clock, clock_inversions = self.source(self.graph.pin_net.get((inst, "CLK")))
            domains[inst] = (clock, clock_inversions % 2)
            enable, enable_inversions = self.source(self.graph.pin_net.get((inst, "SE")), through_gates=False)
            if enable != "scan_en" or enable_inversions % 2:
                raise ScanError(f"{inst}: SE is driven by {enable} with {enable_inversions} inversions, not scan_en")
            flops.append(inst)
            net = self.graph.pin_net.get((inst, output))
        return flops, inversions % 2, domains


def bench(design, chains, clocks, cycles, patterns):
    ports = design.graph.netlist.ports
    lines = ["`timescale 1ns/1ps", "module lap_scan_tb;"]
    for name, (direction, high, low) in ports.items():
        width = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  logic {width}{name};")
    lines.append(f"  logic [{cycles}:0] pattern [{len(chains)}];")
    lines.append("")
    lines.append(f"  {design.graph.netlist.top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines.append("  );")
    lines.append("")
    lines.append("  // SHIFT MODE")
    lines.append("  initial begin")
    for name, (direction, high, low) in ports.items():
        if direction == "input":
            lines.append(f"    {name} = '0;")
    lines.append("    scan_en = 1'b1;")
    for reset in ("rst_n", "cfg_rst_n"):
        if reset in ports:
            lines.append(f"    {reset} = 1'b1;")
    for index, pattern in enumerate(patterns):
        lines.append(f"    pattern[{index}] = {cycles + 1}'b{''.join(map(str, reversed(pattern)))};")
    lines.append("    for (int chain = 0; chain < %d; chain++) scan_in[chain] = pattern[chain][0];" % len(chains))
    lines.append("  end")
    lines.append("")
    lines.append("  // Every clock at 10 ns with rising edges aligned, as in the shift constraints")
    for clock in clocks:
        lines.append(f"  always #5 {clock} = ~{clock};")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    for (int cycle = 1; cycle <= {cycles}; cycle++) begin")
    lines.append(f"      @(posedge {clocks[0]});")
    lines.append("      #2.5;")
    lines.append('      $display("SHIFT %0d %b", cycle, scan_out);')
    lines.append(f"      for (int chain = 0; chain < {len(chains)}; chain++) scan_in[chain] = pattern[chain][cycle];")
    lines.append("    end")
    lines.append('    $display("SHIFT END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def compare(log, chains, cycles, patterns):
    """Each chain's output is unknown for exactly its length and then repeats its input."""
    outputs = {}
    ended = False
    for line in log.splitlines():
        if line.startswith("SHIFT END"):
            ended = True
        elif line.startswith("SHIFT "):
            match = re.fullmatch(r"SHIFT (\d+) ([01xXzZ]+)", line.strip())
            if not match or len(match.group(2)) != len(chains):
                raise ScanError(f"cannot read simulator line \"{line.strip()}\"")
            outputs[int(match.group(1))] = match.group(2)[::-1].lower()
    if not ended or len(outputs) != cycles:
        raise ScanError(f"the simulation stopped after {len(outputs)} of {cycles} cycles")
    faults = []
    for index, (length, inversion) in enumerate(chains):
        stream = [outputs[cycle][index] for cycle in range(1, cycles + 1)]
        known = next((cycle for cycle, bit in enumerate(stream, 1) if bit in "01"), None)
        if known != length:
            faults.append(f"chain {index}: first known scan_out after {known} cycles, traced length {length}")
            continue
        wrong = [cycle for cycle in range(length, cycles + 1)
                 if stream[cycle - 1] != str(patterns[index][cycle - length] ^ inversion)]
        if wrong:
            faults.append(f"chain {index}: {len(wrong)} of {cycles - length + 1} bits differ, first after {wrong[0]} cycles")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--settings", required=True, help="floorplan settings with the [scan] table")
    parser.add_argument("--work", required=True, help="folder for the cell models, bench, file list and log")
    parser.add_argument("--files", nargs="*", default=[], help="macro models for the simulator")
    parser.add_argument("--simulate", help="command that runs FILES.f with top lap_scan_tb; {files} and {top} are filled in")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--extra", type=int, default=96, help="cycles shifted beyond the longest chain")
    parser.add_argument("--result", required=True)
    args = parser.parse_args()
    result = Result("scan_shift", args.result)

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        settings = pathlib.Path(args.settings)
        if not settings.is_file():
            raise ScanError(f"no settings at {settings}")
        scan = tomllib.loads(settings.read_text()).get("scan")
        if not scan or "chains" not in scan or "clocks" not in scan:
            raise ScanError(f"{settings} has no [scan] chains and clocks")
        design_netlist = netlist_module.Netlist(args.netlist)
        cells = liberty.read_cells(args.liberty, design_netlist.masters())
        graph = netlist_module.Graph(design_netlist, cells, args.black_box)
        physical = design_netlist.physical_only(cells)
        models = [cell_models.model(cells[m]) for m in sorted(design_netlist.masters() - physical - set(args.black_box))]
        models += [f"module {m} ();\nendmodule\n" for m in sorted(physical)]
        (work / "cells.v").write_text("// Cell models from the kit's Liberty functions\n`timescale 1ns/1ps\n" + "".join(models))
        design = Design(graph)
        flops = {i for i, (m, _) in design_netlist.instances.items() if m in design.scan}

        # CHAINS
        chains, clocks, seen, faults = [], [], set(), []
        print("chain  flops  inversions  clock")
        for index in range(scan["chains"]):
            members, inversion, domains = design.trace(index)
            seen.update(members)
            clocks_of_chain = sorted({f"{'~' if inverted else ''}{clock}" for clock, inverted in domains.values()})
            print(f"{index:5}  {len(members):5}  {'odd' if inversion else 'even':>10}  {' '.join(clocks_of_chain)}")
            if len(clocks_of_chain) != 1 or clocks_of_chain[0] not in scan["clocks"]:
                faults.append(f"chain {index} is clocked by {' '.join(clocks_of_chain)}")
            chains.append((len(members), inversion))
            clocks.append(" ".join(clocks_of_chain))
        lost = sorted(flops - seen)
        if lost:
            faults.append(f"{len(lost)} of {len(flops)} scan flops are on no chain ({', '.join(lost[:3])})")
        gates = [i for i, (m, _) in design_netlist.instances.items() if m in cells and cells[m].gating]
        for gate in gates:
            test = [p for p, a in cells[design.master(gate)].pins.items() if p == "SE"]
            enable = design.source(graph.pin_net.get((gate, test[0])), through_gates=False) if test else (None, 0)
            if enable[0] != "scan_en" or enable[1] % 2:
                faults.append(f"clock gate {gate} has its test enable on {enable[0]}")
        print(f"scan flops {len(flops)}, on chains {len(seen)}; clock gates {len(gates)}")
        if faults:
            raise ScanError("; ".join(faults))

        # SHIFT SIMULATION
        if not args.simulate:
            raise ScanError("no simulator command given")
        cycles = max(length for length, _ in chains) + args.extra
        generator = random.Random(1)
        patterns = [[generator.randint(0, 1) for _ in range(cycles + 1)] for _ in chains]
        (work / "lap_scan_tb.sv").write_text(bench(design, chains, scan["clocks"], cycles, patterns))
        files = [(work / "cells.v").resolve()] + [pathlib.Path(f).resolve() for f in args.files + [args.netlist]]
        files.append((work / "lap_scan_tb.sv").resolve())
        missing = [str(f) for f in files if not f.is_file()]
        if missing:
            raise ScanError(f"missing simulation input {' '.join(missing)}")
        (work / "files.f").write_text("\n".join(map(str, files)) + "\n")
        command = args.simulate.format(files=work / "files.f", top="lap_scan_tb")
        print(f"simulating {cycles} shift cycles: {command}")
        try:
            run = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"the simulation ran past {args.timeout} s")
        (work / "sim.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            tail = "\n".join((run.stdout + run.stderr).strip().splitlines()[-5:])
            raise ScanError(f"the simulator exited with {run.returncode}; see {work / 'sim.log'}\n{tail}")
        faults = compare(run.stdout, chains, cycles, patterns)
        if faults:
            raise ScanError("; ".join(faults))
    except (ScanError, liberty.LibertyError, netlist_module.NetlistError) as error:
        result.fail(str(error))

    lengths = [length for length, _ in chains]
    domains = ", ".join(f"{clocks.count(c)} on {c}" for c in sorted(set(clocks)))
    result.passed(f"{len(chains)} chains ({domains}) of {min(lengths)} to {max(lengths)} flops shifted "
                  f"{cycles} cycles with their traced lengths and inversions")


if __name__ == "__main__":
    main()
