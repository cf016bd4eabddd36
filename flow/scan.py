# Scan flop swap and chain stitching

import fnmatch
import sys

import odb

from session import Session

FLOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL")


def split_master(name):
    """('DFFHQNx1', 'ASAP7_75t_L') for 'DFFHQNx1_ASAP7_75t_L'."""
    base, _, flavor = name.partition("_")
    return base, flavor


def find_port(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise RuntimeError(f"port {name} not found")
    return bterm


def replace_flops(session):
    """Swap every plain flop for its scan twin, with SE on scan_en and SI open."""
    block = session.block
    swap = session.get_dict("scan_swap")
    exempt = set(session.get_list("scan_exempt"))
    enable = find_port(block, "scan_en").getNet()
    swapped = 0
    kept = 0
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        base, flavor = split_master(master.getName())
        if base in exempt:
            kept += 1
            continue
        if base not in swap:
            if base.startswith(FLOP_PREFIXES) and not base.startswith("SDF"):
                raise RuntimeError(f"{inst.getName()} is a {master.getName()}, which has no scan twin")
            continue
        twin = session.db.findMaster(f"{swap[base]}_{flavor}")
        name = inst.getName()
        scan = odb.dbInst.create(block, twin, f"{name}_scan_swap")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None:
                scan.findITerm(iterm.getMTerm().getName()).connect(net)
        scan.findITerm("SE").connect(enable)
        if inst.isPlaced():
            scan.setOrient(inst.getOrient())
            scan.setLocation(*inst.getLocation())
            scan.setPlacementStatus(inst.getPlacementStatus())
        odb.dbInst.destroy(inst)
        scan.rename(name)
        swapped += 1
    print(f"scan: swapped {swapped} flops for scan flops, kept {kept} synchronizer flops out of the chains")
    return swapped


def clock_source(iterm):
    """The clock port that reaches a clock pin through clock gates and buffers."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        base, _ = split_master(inst.getMaster().getName())
        if base.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif base.startswith(("BUF", "INV", "CKINV", "HB")):
            inputs = [it for it in inst.getITerms() if it.isInputSignal()]
            net = inputs[0].getNet()
        else:
            return None
    return None


def gated(flop):
    """Whether a flop's clock comes through a clock gate."""
    net = flop.findITerm("CLK").getNet()
    drivers = [it for it in net.getITerms() if it.isOutputSignal()] if net else []
    return bool(drivers) and split_master(drivers[0].getInst().getMaster().getName())[0].startswith("ICG")


def order_by_location(flops):
    """Walk a group of flops out along its long side and back, so both chain ends sit at one end."""
    xs = [flop.getLocation()[0] for flop in flops]
    ys = [flop.getLocation()[1] for flop in flops]
    tall = (max(ys) - min(ys)) >= (max(xs) - min(xs))
    if tall:
        across = sorted(flops, key=lambda f: f.getLocation()[0])
        half = len(across) // 2
        out = sorted(across[:half], key=lambda f: -f.getLocation()[1])
        back = sorted(across[half:], key=lambda f: f.getLocation()[1])
    else:
        across = sorted(flops, key=lambda f: -f.getLocation()[1])
        half = len(across) // 2
        out = sorted(across[:half], key=lambda f: f.getLocation()[0])
        back = sorted(across[half:], key=lambda f: -f.getLocation()[0])
    return out + back


def loops(flops, count, east):
    """Deal flops sorted along x into chains that run out from the port edge and back, interleaved."""
    ordered = sorted(flops, key=lambda f: (-f.getLocation()[0] if east else f.getLocation()[0], f.getLocation()[1]))
    groups = []
    for number in range(count):
        out = [flop for k, flop in enumerate(ordered) if k % (2 * count) == number]
        back = [flop for k, flop in enumerate(ordered) if k % (2 * count) == 2 * count - 1 - number]
        groups.append(out + back[::-1])
    return groups


def stitch(session):
    """Link the scan flops into each clock's chains by location."""
    block = session.block
    chains = session.get_dict("scan_chains")
    avoid_end = session.get_list("scan_end_avoid")
    style = session.get("scan_order")

    # Group the scan flops by clock
    domains = {clock: [] for clock in chains}
    for inst in block.getInsts():
        base, _ = split_master(inst.getMaster().getName())
        if not base.startswith("SDF"):
            continue
        clock = clock_source(inst.findITerm("CLK"))
        if clock not in domains:
            raise RuntimeError(f"{inst.getName()} is clocked from {clock}, which has no chain")
        domains[clock].append(inst)

    report = []
    for clock, text in chains.items():
        indexes = [int(index) for index in text.split()]
        flops = sorted(domains[clock], key=lambda f: (f.getLocation()[0], f.getLocation()[1], f.getName()))
        if len(flops) < len(indexes):
            raise RuntimeError(f"{clock} has {len(flops)} scan flops for {len(indexes)} chains")

        # Cut the domain into strips from west to east, or loop each chain out from the ports' edge and back
        count = len(indexes)
        if style == "strips":
            groups = [order_by_location(flops[k * len(flops) // count:(k + 1) * len(flops) // count])
                      for k in range(count)]
        else:
            port = find_port(block, f"scan_in[{indexes[0]}]").getBBox()
            groups = loops(flops, count, port.xMax() == block.getDieArea().xMax())
        for number, index in enumerate(indexes):
            chain = list(groups[number])

            # End on flops clocked straight from the port, never a synchronizer's first stage
            # OpenSTA passes no edge through a clock gate held open in shift, so a gated flop next to a scan port
            # would leave that port's path untimed in the flow.
            def free_end(flop):
                return not gated(flop) and not any(fnmatch.fnmatch(flop.getName(), p) for p in avoid_end)

            first = next((k for k, flop in enumerate(chain) if not gated(flop)), 0)
            chain.insert(0, chain.pop(first))
            last = next((k for k in range(len(chain) - 1, 0, -1) if free_end(chain[k])), None)
            if last is None:
                raise RuntimeError(f"chain {index} has no flop to end on")
            chain.append(chain.pop(last))

            # Connect scan_in, the flops and scan_out
            previous = find_port(block, f"scan_in[{index}]").getNet()
            for position, flop in enumerate(chain):
                flop.findITerm("SI").connect(previous)
                output = flop.findITerm("QN")
                previous = output.getNet()
                if previous is None:
                    previous = odb.dbNet.create(block, f"scan_chain_{index}_{position}")
                    output.connect(previous)
            scan_out = find_port(block, f"scan_out[{index}]")
            stale = scan_out.getNet()
            scan_out.connect(previous)
            if stale is not None and stale.getName() != previous.getName():
                drop_constant(block, stale)
            report.append((index, clock, len(chain), plain(chain[0].getName()), plain(chain[-1].getName())))
    return report


def plain(name):
    return name.replace("\\", "")


def drop_constant(block, net):
    """Remove a tie cell that only fed a scan output."""
    if net.getBTerms():
        return
    loads = [it for it in net.getITerms() if not it.isOutputSignal()]
    drivers = [it for it in net.getITerms() if it.isOutputSignal()]
    if loads:
        return
    for driver in drivers:
        if split_master(driver.getInst().getMaster().getName())[0].startswith("TIE"):
            odb.dbInst.destroy(driver.getInst())
    odb.dbNet.destroy(net)


def write_report(path, report):
    with open(path, "w") as out:
        out.write(f"{'chain':>5}  {'clock':<6} {'length':>6}  first / last\n")
        for index, clock, length, first, last in report:
            out.write(f"{index:>5}  {clock:<6} {length:>6}  {first} / {last}\n")
        lengths = [row[2] for row in report]
        out.write(f"total {sum(lengths)} flops in {len(lengths)} chains, {min(lengths)} to {max(lengths)} long\n")


def main():
    source, target = sys.argv[1], sys.argv[2]
    session = Session()
    session.read_database(source)
    print("scan: stitching chains by location")
    report = stitch(session)
    write_report(f"{session.out}/scan_chains.txt", report)
    for index, clock, length, first, last in report:
        print(f"scan: chain {index} on {clock}: {length} flops")
    session.tcl(f"write_db {target}")


if __name__ == "__main__":
    main()
