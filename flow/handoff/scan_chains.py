#!/usr/bin/env python3
import argparse
import pathlib
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "signoff/scripts"))

import liberty
import netlist as netlist_module
from scan_shift import Design, ScanError


def walk(design, index):
    """The flops of one chain from scan_in to scan_out, each with the inversions ahead of its SI pin."""
    start, end = f"scan_in[{index}]", f"scan_out[{index}]"
    net, inversions, flops = start, 0, []
    while True:
        stops = design.next_stops(net)
        ends = [stop for stop in stops if stop[0] == "PORT" and stop[1] == end]
        following = [stop for stop in stops if stop[1] == "SI"]
        if ends and not following:
            return flops, inversions + ends[0][2]
        if len(following) != 1:
            raise ScanError(f"chain {index} reaches {len(following)} scan inputs after {len(flops)} flops")
        inst, _, path_inversions = following[0]
        if any(flop[0] == inst for flop in flops):
            raise ScanError(f"chain {index} loops at {inst}")
        inversions += path_inversions
        master = design.master(inst)
        clock, clock_inversions = design.source(design.graph.pin_net.get((inst, "CLK")))
        flops.append((inst, master, inversions, clock, clock_inversions % 2))
        output, flop_inversion = design.scan[master]
        inversions += flop_inversion
        net = design.graph.pin_net.get((inst, output))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--settings", required=True, help="floorplan settings with the [scan] table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = tomllib.loads(pathlib.Path(args.settings).read_text())["scan"]["chains"]
    design_netlist = netlist_module.Netlist(args.netlist)
    cells = liberty.read_cells(args.liberty, design_netlist.masters())
    design = Design(netlist_module.Graph(design_netlist, cells, args.black_box))

    # CHAINS
    summary = ["chain  scan in       scan out      flops  clock           inversions  scan_out against scan_in"]
    orders = []
    total = 0
    for index in range(chains):
        flops, inversions = walk(design, index)
        clock = " and ".join(sorted({f"{port} {'falling' if inverted else 'rising'}" for *_, port, inverted in flops}))
        total += len(flops)
        summary.append(f"{index:5}  {f'scan_in[{index}]':12}  {f'scan_out[{index}]':12}  {len(flops):5}  "
                       f"{clock:14}  {inversions:10}  {'inverted' if inversions % 2 else 'same'}")
        orders.append("")
        orders.append(f"chain {index}: scan_in[{index}] to scan_out[{index}], {len(flops)} flops on {clock}")
        orders.append("position  SI inverted  cell                  instance")
        for position, (inst, master, before, _, _) in enumerate(flops, 1):
            orders.append(f"{position:8}  {'yes' if before % 2 else 'no':11}  {master:20}  {inst}")

    scan_flops = sum(1 for master, _ in design_netlist.instances.values() if master in design.scan)
    notes = [
        "",
        f"{total} of {scan_flops} scan flops in {chains} chains, shifted with scan_en high. Positions count from scan_in.",
        "A flop whose SI is inverted sees scan_in through an odd number of inversions, so it holds",
        "the complement of the bit shifted in.",
    ]
    text = "\n".join(summary + notes + orders) + "\n"
    pathlib.Path(args.out).write_text(text)
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except (ScanError, liberty.LibertyError, netlist_module.NetlistError) as error:
        sys.exit(f"scan_chains: {error}")
